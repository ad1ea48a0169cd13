Route 15: release 2.0, with the ECO's clock balance measured in place
=====================================================================

Run "route 15" was one ``make signoff`` in a clean clone of commit dd4490a, in a new build folder, with the backend
at 6 threads. While its route stage ran, the clone was brought to commit ada795a, which changes only
flow/eco.tcl, so the same make run took the ECO stage and everything after it from ada795a: the inputs of every
earlier stage are the same at both commits. The clone's route stage printed the same figures as run route 14's,
and its routed layout (route.def) is byte for byte route 14's, so the trials below, made on route 14's routed
database, were made on this run's routed layout. Figures are at ss unless a corner is named.

Trial before the run
--------------------

The ECO stage of commit 2d707e6 (read groups, then taps, then clusters, each cell measured alone on bare pins) ran
on run route 14's routed database in its build folder, with the finish stage and ``make clock-latency`` after it.
The ring_clk registers came out at 3.085 to 3.878 ns, skew 0.793 ns. The latest were the 32 latches of one wrapper
(``read_clock_root_6`` and its twin): the delay cell in front of their read group, a dlymetal6s2s_1 on a 202 um
net, read 0.407 ns in place but moved them from 2.98 to 3.88 ns once routed, since the net had lost its extracted
parasitics and the cell's slow output slew also slowed the clkbuf_16 roots below it. Without that wrapper the
registers lay at 3.085 to 3.562 ns.

The same database, loaded as the ECO stage loads it, gave these checks of a measure with a lumped wire estimate on
each changed net (the ECO's script up to its clock step, outside make, 3 threads):

- The trial's cells put back one read group at a time: with 0.15 fF/um of the pins' box, the latches read 3.914,
  3.529, 3.511 and 3.303 ns against 3.878, 3.515, 3.526 and 3.305 ns in the routed trial; with bare pins 3.483,
  3.503, 3.486 and 3.290. The extraction gives the first group's net 25.6 fF on a 202 um box (0.127 fF/um).
- Measuring each cluster from the cell's input down, so that the lumped net above the cell does not read early:
  the 685 clusters behind the same cells as in the trial read within -0.077 to +0.092 ns of their routed and
  extracted arrivals (mean -0.016, standard deviation 0.027).
- A read group that is all its tap drives gets its cell in front of the tap, which then drives one input; twins on
  nets of their own, without the feed buffer, move within their wrapper's read latch margin. With the window at
  0.42 ns one twin (``read_clock_root_2_twin1``, 3.138 ns) stayed below it; with 0.38 ns and the twins moved, the
  clusters read 3.203 to 3.582 ns after 7 read group, 101 tap and 132 cluster cells.

These are in flow/eco.tcl from commit ada795a.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis, floorplan, global placement, placement
     - 46, 3, 1,602, 307
     - 38,866 cells synthesized
   * - scan stitch
     - 52
     - 8 chains of 995 flops
   * - spare cells
     - 8
     - 50 islands, 1,100 cells (100 flops, 400 gates, 600 tie cells), 1.14% of the 43,795 logic cells; worst
       register 239 um from its nearest island
   * - clock tree
     - 359
     - as route 14: 163 tap regions sized, 115 clkbuf_8 cluster buffers, 231 tap delay cells, 190 balance cells;
       ring_clk registers 2.990 to 3.391 ns, mean 3.174 (ff 1.087 to 1.288)
   * - route
     - 4,561
     - as route 14: overflow 0; tap rebalance rounds of 124, 85, 45 and 35 taps; 3.076 to 3.682 ns, mean 3.424 on
       the global routes; read latch margin 0.134 ns; 0 DRC, 0 antenna nets
   * - ECO
     - 3,114
     - one attempt; routed layout: hold +0.079, 356 slew and 62 capacitance pins, 643 clusters more than 0.38 ns
       below the latest (3.582 ns); 7 read group, 101 tap and 132 cluster delay cells, clusters 3.203 to 3.582 ns
       as measured; 635 cells new, resized or moved, 5,728 nets routed again, overflow 0; 1 antenna buffer; after:
       setup 0.000, hold +0.064, 0 slew, 0 capacitance, 0 antenna nets
   * - finish and views
     - 122
     - 12 view read-back checks passed; 1,100 spares in the spare list

Sign-off
--------

The run's own sign-off (``signoff run signoff/txp.toml``) gave SIGNOFF PASS, 30 checks passing, the record among
them (against run route 14's figures in runs/signoff.csv, each within its 2%), DRC in 2,321 s and LVS in 1,165 s:

.. code-block:: text

    PASS  goals        5 of 5 items passed, 0 s
            note: power_mw = 156.84, with no bound
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off figures: clock power 19.988 mW (at most 20.5; route 14: 20.786), power 156.84 mW, setup 0.000 ns (read
latch borrowing), hold +0.090 ns at ff, clock-pin slew 112.0 ps at tt with none of 8,229 pins over 150, port
registers within 0.163 ns (ring_clk) and 0.112 ns (apb_clk) of the mean arrival at ss, IR drop 0.79% on VDD (14.3
mV) and 0.77% on VSS (13.9 mV), wire length 4,279,304 um, cell area 539,830 um2, 37,094 logic cells by its count,
42,205 timed and 6,930 excepted endpoints, 0 DRC markers, LVS clean with the SRAMs as black boxes. The IHP netlist
runs (lock, design, bench, size; early) passed every check that they ran.

Own checks
----------

In the same make run: four-state on the RTL and on the final netlist PASS (0 unknown), traces 9,611 cycles with
none different, SRAM latch PASS (worst margin 0.352, 0.280 and 0.182 ns at slow, typical and fast), scan shift
PASS (8 chains of 995 flops, 100 spare flops off them and tied), layout targets PASS (utilization 47.3%), IHP
timing PASS (+4.873 ns), antenna diodes PASS (7,524), clock latency PASS:

.. code-block:: text

    clock     pins        count    ss min   mean    max   skew    tt min   mean    max   skew    ff min   mean    max   skew
    ring_clk  registers    8140     3.113  3.312  3.557  0.444     1.716  1.843  1.992  0.276     1.126  1.217  1.320  0.194
    ring_clk  sram clk0       9     3.088  3.218  3.372  0.285     1.746  1.824  1.930  0.184     1.144  1.215  1.280  0.136
    ring_clk  sram clk1       9     3.905  4.114  4.309  0.404     2.220  2.311  2.397  0.177     1.486  1.544  1.592  0.106
    apb_clk   registers      89     1.523  1.640  1.687  0.163     0.851  0.916  0.944  0.093     0.577  0.618  0.641  0.064
    clock_latency: ring_clk registers at ss: mean 3.312 ns (target 3.50), skew 0.444 ns (target 0.50)

The earliest register is ``u_primary.g_entry[3].data[66]_reg`` and the latest
``u_ingress.u_group_table.g_entry[17].g_used.addr[46]_reg``; no read latch is at either end.

``make timing-figures`` on the views: worst edge-triggered setup at ss +0.707 ns in func (``u_add.add_ready[0]_reg/D``) and +5.989 ns in shift (``u_regs.g_count[18].u_gate.u_cell_copy1/GATE``, a clock gate's enable; the report names the end point only); largest read latch borrow 2.241 ns at ss (5.662 allowed), 1.627 at tt (5.948), 1.344 at ff (6.081), all at ``u_secondary.g_memory.g_slice[2].u_sram.g_latch[13].u_latch``.

Cells (own count of the final database): 363 tree cells (4,720 um2), 688 balance and delay cells (4,409 um2), 2,076
cluster cells (48,243 um2), 3,142 hold buffers (31,450 um2), 1,100 spares, 51,342 cells in all.

Release run
-----------

``signoff run signoff/txp.toml --release --out build/signoff/txp.release`` on the same layout, started once the
views existed: SIGNOFF PASS with nothing open, 30 checks passing (LVS in 1,283 s, DRC in 2,253 s), the record among
them. It read ``build/txp/final.gds`` with the SHA-256 sum
38bfe100914237196590612e6a20dd995421564f6ddaf577a14d670056be9b3a.

What this record does not show
------------------------------

The stages up to routing ran from commit dd4490a and the rest from ada795a in one make run, as said above; no
make run went through every stage at ada795a alone. The ECO's clock step was judged on run route 14's routed
layout before this run; its trial at 2d707e6 is the only full ECO run of the earlier form. The SRAMs' timing and
power rest on their typical view.
