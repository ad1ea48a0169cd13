Route 16: release 2.0.1, descriptors kept in queue order
========================================================

Run "route 16" lays out release 2.0.1, which is release 2.0 with one RTL mend in the descriptor queue. It was one
clean clone, in a new build folder, with the backend at 6 threads. Figures are at ss unless a corner is named.

Cause and fix
-------------

A short queued frame could leave ring-out without ``rout_end``. A descriptor went straight to its queue's head slots
only while no descriptor read of that queue was in flight, and the slots were filled by count, so a descriptor
could not be placed behind reads in flight. A frame whose end word reached the write stage during such a read had
its descriptor written to the descriptor SRAM and read back 5 cycles later. The frame's words were forwarded from
the write stage, so its last word could pass the egress mux before its descriptor reached the head. ``head_end``
needs a valid head descriptor, so the frame did not end, ``word_index`` ran on and the egress popped past an empty
staging buffer, which resent its five words for about 120 cycles.

The mend is in rtl/txp_desc_queue.sv (commit cbc3c94). The slots are now taken in queue order, as the staging
entries are. A read takes the next slot when it is granted and carries that slot's index down its pipeline, and a
descriptor goes straight to the next slot whenever the SRAM holds none of the queue's unread descriptors, also with
reads in flight. The plan's account is in section Memories.

Test and proof
--------------

The bench's short run gained the backlog phases (Santol-TXP verification, Backlog phases) and a ring-out check that
each transit frame's last word carries ``rout_end``. With the descriptor queue of commit 8ffdec4 the short run
fails, 12 of its 36 boundary cases and the burst phase among them:

.. code-block:: text

    ERROR 149412500 ns: primary frame 1123 from edge 11952: rout_end missing on its last word (word 1) after edge 11953
    ERROR 149425000 ns: primary frame 1124 starts after edge 11954 without rout_start, inside primary frame 1123
    FAIL  bench        15 of 16 items passed, 29 s

With the mend, all twelve runs pass on the sky130 and IHP RTL, coverage is 797 of 799 lines and 249 of 251
branches, and the mutants are 30 of 30 and 17 of 20 in control logic with the three earlier survivors. The two
uncovered lines are the turn between the queues' descriptor reads. ``make prove-desc-queue`` proves by induction
that the turn is never used (k=1, about 1 s). On 8ffdec4's descriptor queue the same proof fails at step 10.

How the run ran
---------------

The clone was made at commit cbc3c94 and ``make signoff`` started there. While its route stage ran, the clone was
brought to commit ba4f8fc. That commit changes the bench, the proof and its make rules, CI's tool list and the
documents, and no input of any flow stage, so every stage ran on the same inputs at both commits. That make run
gave SIGNOFF FAIL on one item of the record:

.. code-block:: text

    FAIL  record       22 of 23 items passed, 0 s
            fail excepted_endpoints: 6884, recorded as 6930 (within 0.02)
    SIGNOFF FAIL txp (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The record compares counts exactly. The new descriptor slots changed the excepted endpoints from 6,930 to 6,884
and the timed endpoints from 42,205 to 42,241. ``signoff run signoff/txp.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions --record`` on the same layout wrote
runs/signoff.csv again (commit 0a3bc44). Every other figure lay within 2% of route 14's. The clone was then brought to
0a3bc44 and ``make signoff`` was run a second time in it. Make found every stage and view up to date, so that run
read the views back, ran the sign-off of txp and of the IHP netlist, and ran the own checks. The lock is N/A in the
first make run, since the clone had no copy of the locked limits beside it. One was placed there before the second
run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis, floorplan, global placement, placement
     - 34, 3, 1,184, 190
     - 38,947 cells synthesized (38,901 by sign-off's count; release 2.0: 38,866)
   * - scan stitch
     - 37
     - 8 chains of 996 or 997 flops
   * - spare cells
     - 8
     - 54 islands, 1,188 cells (108 flops, 432 gates, 648 tie cells), 1.23% of the 43,854 logic cells; worst
       register 247 um from its nearest island
   * - clock tree
     - 260
     - 169 taps, 122 cluster buffers clkbuf_8, 242 tap delay cells, 190 balance cells; ring_clk registers 3.060 to
       3.464 ns, mean 3.237 (ff 1.112 to 1.303)
   * - route
     - 2,348
     - overflow 0; tap rebalance rounds of 106, 67, 31 and 24 taps; read latch margin 0.159 ns; 0 DRC, 0 antenna
       nets after 2 repair rounds
   * - ECO
     - about 2,800 over four attempts (the last 1,404)
     - the first three stopped in detailed routing with no access point on
       ``u_regs.g_count[0].value[26]_reg/RESET_B``, ``u_regs.g_count[2].value[0]_reg/RESET_B`` and
       ``u_regs.g_count[7].value[15]_reg/RESET_B``, and make's loop added each pin to the nets routed again; the
       fourth passed. Routed layout: hold +0.136, 352 slew and 41 capacitance pins, 402 clusters more than 0.38 ns below the latest
       (3.571 ns); 3 read group, 66 tap and 101 cluster delay cells; 592 cells new, resized or moved, 5,054 nets
       routed again, overflow 0; after: setup 0.000, hold +0.084, 0 slew, 0 capacitance, 0 antenna nets
   * - finish and views
     - 82
     - 12 view read-back checks passed

Sign-off
--------

Both make runs gave the same figures. In the second run every check passed, the lock and the record among them
(DRC in 1,492 s, LVS in 807 s): Sign-off figures: clock power 19.599 mW
(at most 20.5), power 156.33 mW, setup 0.000 ns (read latch borrowing), hold +0.051 ns at ff
(``add_grant[2]`` to ``u_add.grant[2]_reg/D``), clock-pin slew 115.2 ps at tt with none of 8,243 pins over 150,
port registers within 0.221 ns (ring_clk) and 0.101 ns (apb_clk) of the mean arrival at ss, worst slew 1.334 ns at
ss against 1.5, IR drop 0.79% on VDD (14.3 mV) and 0.77% on VSS (13.9 mV), wire length 4,284,163 um, cell area
541,624 um2, 37,124 logic cells by its count, 42,241 timed and 6,884 excepted endpoints, 0 DRC markers, LVS clean
with the SRAMs as black boxes. Bench, coverage (797 of 799 lines, 249 of 251 branches), mutants (30 of 30, 17 of 20
in control logic) and gatesim (every run on the synthesized and final netlists from four start states) passed. The
IHP netlist runs passed every check that they ran.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
            note: power_mw = 156.33, with no bound
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

In the first make run, and again in the second: four-state on the RTL and on the final netlist PASS, traces 9,611
cycles with none different, SRAM latch PASS (worst margin 0.473, 0.321 and 0.208 ns at slow, typical and fast), scan
shift PASS (8 chains of 996 or 997 flops, 108 spare flops off them), layout targets PASS (utilization 47.3%), IHP
timing PASS (+4.872 ns), antenna diodes PASS (7,214), the descriptor queue proof PASS, and clock latency PASS:

.. code-block:: text

    clock     pins        count    ss min   mean    max   skew    tt min   mean    max   skew    ff min   mean    max   skew
    ring_clk  registers    8154     3.083  3.320  3.557  0.474     1.712  1.847  2.034  0.322     1.124  1.217  1.346  0.222
    ring_clk  sram clk0       9     3.072  3.276  3.507  0.435     1.721  1.841  1.941  0.221     1.136  1.226  1.294  0.158
    ring_clk  sram clk1       9     3.920  4.027  4.187  0.267     2.225  2.280  2.391  0.166     1.493  1.526  1.599  0.106
    apb_clk   registers      89     1.501  1.588  1.694  0.193     0.849  0.882  0.926  0.077     0.574  0.593  0.618  0.044
    clock_latency: ring_clk registers at ss: mean 3.320 ns (target 3.50), skew 0.474 ns (target 0.50)

``make timing-figures`` on the views: worst edge-triggered setup at ss +1.250 ns in func
(``u_add.add_ready[1]_reg/D`` from ``u_egress.slice_select[1]_reg/Q``) and +6.512 ns in shift
(``ring_rst_n`` to ``u_ingress.u_group_table.g_entry[10].g_used.addr[2]_reg/RESET_B``); largest read latch borrow
2.281 ns at ss (5.689 allowed), 1.601 at tt, 1.318 at ff, all at
``u_secondary.g_memory.g_slice[0].u_sram.g_latch[3].u_latch``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (route 15)
     - release 2.0.1 (route 16)
   * - setup at ss, func, edge-triggered
     - +0.707 ns
     - +1.250 ns
   * - hold at ff
     - +0.090 ns
     - +0.051 ns
   * - ring_clk registers at ss: mean, skew
     - 3.312, 0.444 ns
     - 3.320, 0.474 ns
   * - clock power
     - 19.988 mW
     - 19.599 mW
   * - power
     - 156.84 mW
     - 156.33 mW
   * - cell area, logic cells (sign-off)
     - 539,830 um2, 37,094
     - 541,624 um2, 37,124
   * - spare cells
     - 1,100 in 50 islands
     - 1,188 in 54 islands

Release run
-----------

``signoff run signoff/txp.toml --release --out build/signoff/txp.release2`` on the same layout at 0a3bc44, started
beside the second make run: SIGNOFF PASS with nothing open, 30 checks passing, the lock and the record among them
(LVS in 879 s, DRC in 1,481 s). ``build/txp/final.gds`` has the SHA-256 sum
29335aa73fed5b13692c04b566492ed3794df463d13a07814b76f07c60c6dde6. A release run at ba4f8fc, beside the first make
run, had failed on the same record item and passed every other check.

What this record does not show
------------------------------

The layout's stages ran at cbc3c94, the first sign-off at ba4f8fc and the second at 0a3bc44, in one clone; the
commits between them change no stage input, but no make run went through every stage at 0a3bc44 alone. The hold
slack at ff fell from +0.090 to +0.051 ns, and why was not analysed. The ECO's pins without access points are a
router limit met again in this run, handled by make's loop. The gate-level runs are sign-off's gatesim on the
synthesized and final netlists. The SRAMs' timing and power rest on their typical view.
