Descriptor macro moved east, slew rounds in the ECO
===================================================

Run "route 8" is commit c4b789d. It follows from run route 7, where 51 pins stayed over the 1.5 ns slew limit at ss
after the ECO, all on nets that the global router detoured west of and above the descriptor macro D.

Diagnosis on route 7
--------------------

The 51 pins lie on 14 nets, read from route 7's final database with its extracted ss parasitics. Every driver is a
repeater of the placement repair (buf_6 to buf_12) between x = 230 and 930 um and y = 1,040 and 1,440 um, and the
nets span 410 to 715 um but were routed 1,940 to 3,030 um. The driver's own output slew was already 0.52 to 1.33 ns;
the rest came from the wire. Most loads are xnor2 and a21oi cells of the group table's address compare.

The registers of each unit, read from route 7's placement, put the group table (1,705 registers) in the band
between D and the north row: x = 12 to 1,149 um, y = 1,034 to 1,433 um, 1,140 um wide and 400 um high. Met1 and met3
are the only horizontal signal layers, and they were full there. The east half of the spine, under S1 and below
the keep-out, was nearly empty.

The ECO's repair_design does not see these nets as long: it buffers a net along its Steiner tree, which knows no
detour, and the extra repair rounds of run route 7 changed no cell on them.

Two changes followed, both in commit c4b789d:

- flow/plan.tcl: D's centre at 0.46 of the core width from the west edge (0.33 before), still west of the core's
  centre. D moves 408 um east, to x = 1,112.74 to 1,795.84 um, and the room west of it grows by as much.
- flow/eco.tcl: after the repair and the antenna rounds, the layout is saved, extracted again at ss and ff and read
  back. Each net with a pin still over the slew limit gets a buf_8 halfway between its driver and the centre of its
  loads, which then drives all of them. At most two rounds, each followed by the antenna rounds.

Global routing with D at 0.46
-----------------------------

A clean clone of 3aab94c with only the fraction changed was built with ``make global-route`` at 8 threads up to
placement and 6 after it (the same counts as ``make signoff``). A second clone with the fraction at 0.40, at 4
threads, was stopped during global placement to free its cores for the record run below, so 0.40 has no result.

.. list-table::
   :header-rows: 1

   * - figure (global routing estimates)
     - route 7 (0.33)
     - 0.46
   * - overflow
     - 0
     - 0
   * - extra router rounds to clear overflow
     - 25
     - 19
   * - global route wirelength (um)
     - 5,199,336
     - 5,054,719
   * - worst and total setup slack before the route stage's repairs (ns)
     - -0.45, -3.45
     - -0.53, -0.68
   * - hold at ff before the repairs (ns)
     - +0.16
     - +0.17
   * - nets routed longer than twice their span and 500 um
     - 41
     - 1 (net8150, 1,608 um for 442 um)
   * - slew, capacitance and fanout pins over, after the repairs and diodes
     - 1,481, 152, 51
     - 676, 91, 36
   * - worst read latch margin (ns)
     - 0.155
     - 0.136
   * - ring_clk arrival at ss after the repairs (ns)
     - 5.261 to 5.812
     - 5.621 to 6.053

The group table moved down into the room that D left (registers at x = 200 to 1,138 um, y = 963 to 1,371 um). The
global router's capacity map still shows met1 and met3 full in parts of that band, but it no longer had to detour
round D to clear it.

The ECO's slew rounds on route 7
--------------------------------

The ECO of c4b789d's slew rounds (an earlier form that found each net by name; the committed one takes the net from
the timer) was run on route 7's routed database outside make, at 3 threads (4,988 s):

.. code-block:: text

    eco: routed layout: setup 0.000 ns (0 endpoints), hold 0.101 ns (0 endpoints), 798 slew, 82 capacitance, 0 antenna nets
    eco: repair: 421 cells new, resized or moved, 2478 beside them, 2980 nets to route again
    eco: antenna buffers: 1 cells new, resized or moved, 7 beside them, 4 nets to route again
    eco: slew round 1: 51 pins on 14 nets over the slew limit
    eco: slew round 1: 14 cells new, resized or moved, 140 beside them, 224 nets to route again
    eco: slew round 2: 0 pins on 0 nets over the slew limit
    eco: 0 detailed routing violations after 4 antenna rounds, 1 antenna buffers, 14 slew buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.099 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets

On route 7's layout the 14 buffers cleared every slew pin at ss and ff, and the antenna buffer of commit 8b918b8
cleared net14206. The committed net lookup was run on route 7's final database in a short script that made the same
14 insertions without routing them.

Record of route 7
-----------------

``signoff run signoff/txp.toml --record`` on route 7's layout (build F2, commit f7ba90f, 2,132 s) wrote its 19
figures to runs/signoff.csv, and its verdict was SIGNOFF FAIL on antenna and electrical as in run route 7, and on
record because tb/pending still held the record row (``nothing fails under the pending row txp:record``). Commit
c4b789d carries that file, so that run route 8 is held to route 7's figures, and keeps the record row: the move of D
cut the global route's wire by 2.8%, more than the record's 2% band.

``make signoff`` at c4b789d
---------------------------

A clean clone of c4b789d was built by ``make signoff`` in one command, at 8 threads up to placement and 6 after it
(11,730 s, exit 2 for the txp verdict). Its stages up to global routing gave the same lines as the experiment above.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, scan, macros, pins, grid
     - about 1 minute
   * - global placement (8 threads)
     - 1,513 s
   * - placement, scan stitching, clock tree
     - 497 s
   * - route (global routing, repairs, diodes, detailed routing, three antenna rounds, fill)
     - 3,468 s
   * - ECO, two attempts (the first stopped on a pin without an access point, DRT-1231, and the make rule ran it
       again with that pin's nets routed afresh)
     - about 5 minutes and 2,709 s
   * - finish and views
     - about 10 minutes

.. code-block:: text

    route: global overflow 0
    route: worst read latch margin 0.136 ns
    route: 1 nets routed longer than twice their span and 500 um
    route: 0 detailed routing violations, 2 antenna nets after 3 repair rounds
    eco: routed layout: setup 0.000 ns (0 endpoints), hold 0.141 ns (0 endpoints), 210 slew, 31 capacitance, 2 antenna nets
    eco: 0 tie nets split, 0 left
    eco: 2 clock leaf buffers given a twin
    eco: repair: 340 cells new, resized or moved, 2166 beside them, 2526 nets to route again
    eco: slew round 1: 0 pins on 0 nets over the slew limit
    eco: 0 detailed routing violations after 5 antenna rounds, 9 antenna buffers, 0 slew buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.143 ns (0 endpoints), 0 slew, 0 capacitance, 1 antenna nets

On the extracted routed layout 210 slew and 31 capacitance pins were over (798 and 82 on route 7), and the ECO's
repair cleared all of them, so its slew rounds had nothing to do. The ECO gave two clock leaf buffers a twin (none
on route 7). Its antenna buffers were buf_2: nine of them in three rounds, and net13415 ended over the ratio on the
input of one of them.

Sign-off:

.. code-block:: text

    FAIL  antenna      0 of 1 items passed, 270 s
            fail nets: 1 nets break an antenna rule: net13415 on met2 at antenna_buffer16518/A (ratio 641.25, at most 400.00)
    PASS  electrical   19 of 19 items passed, 351 s
    PASS  lvs          11 of 11 items passed, 1220 s
    PASS  drc          3 of 3 items passed, 2141 s
    OPEN  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 6906, recorded as 6850 (within 0.02)
    SIGNOFF FAIL txp (not signed off): 28 passed; failed: antenna; open: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed. Both txp_ihp runs gave SIGNOFF PARTIAL with every check they run passing, and every own
check passed inside the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - route 7
     - route 8
   * - setup at ss (ns)
     - 0.000 (read latches)
     - 0.000 (read latches)
   * - hold at ff (ns)
     - +0.107
     - +0.123
   * - slew pins over at ss
     - 51, worst 2.289 ns
     - 0, worst 1.411 ns
   * - antenna nets
     - 1 (ratio 1,188.9)
     - 1 (ratio 641.3)
   * - clock-pin slew at tt, worst (ps)
     - 124.0
     - 131.5
   * - port registers from the mean arrival at ss (ns)
     - 0.373
     - 0.190
   * - IR drop, VDD and VSS
     - 0.79%, 0.78%
     - 0.80%, 0.77%
   * - power (estimate)
     - 158.4 mW
     - 156.0 mW
   * - cell area (um2)
     - 526,580
     - 516,850
   * - wirelength (um)
     - 4,167,220
     - 4,092,200
   * - excepted endpoints of timed endpoints
     - 6,850 of 42,032
     - 6,906 of 41,928

Own checks: traces 9,611 cycles, 0 differ; SRAM latch margin 0.420, 0.233 and 0.152 ns at slow, typical and fast;
scan shift through 8 chains of 994 and 995 flops; layout targets met (utilization 46.9%); IHP setup +4.873 ns;
clock latency:

.. code-block:: text

    clock     pins        count    ss min   mean    max   skew    tt min   mean    max   skew    ff min   mean    max   skew
    ring_clk  registers    8138     4.944  5.201  5.438  0.494     2.757  2.902  3.076  0.319     1.792  1.892  2.011  0.219
    apb_clk   registers      89     1.624  1.754  1.883  0.260     0.911  0.974  1.027  0.115     0.608  0.647  0.673  0.065

The ring_clk register skew at ss fell from 0.862 to 0.494 ns; the mean arrival rose from 5.070 to 5.201 ns.

The record check failed on the excepted endpoints only (6,906 against 6,850); the wirelength moved 1.8% and stayed
within the band. The row of tb/pending kept the record open.

Antenna buffers of buf_8
------------------------

Commit 2aa8622 makes the antenna buffers buf_8, whose input gate (0.7425 um2 in the kit's LEF) is larger than the
gates they shield (buf_2: 0.159 um2). Its ECO was run on route 8's routed database outside make, with the make
rule's command at 6 threads and the pin list of its second attempt (2,174 s):

.. code-block:: text

    eco: antenna buffers: 3 cells new, resized or moved, 33 beside them, 45 nets to route again
    eco: slew round 1: 0 pins on 0 nets over the slew limit
    eco: 0 detailed routing violations after 3 antenna rounds, 3 antenna buffers, 0 slew buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.143 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets

No ``make signoff`` has built commit 2aa8622.

Build B: route 8 with the buf_8 antenna buffers
-----------------------------------------------

A copy of route 8's clone and build (its databases up to route.odb byte for byte) was moved to commit 2aa8622,
which changes only flow/eco.tcl. The ECO outputs of the run above (final.odb, final.def and the ECO's reports) were
put into its build folder, so ``make signoff`` went on from the finish stage there: the ECO stage was not run by
make, but by the make rule's command on the same inputs. Its sign-off:

.. code-block:: text

    PASS  antenna      1 of 1 items passed, 275 s
    PASS  electrical   19 of 19 items passed, 320 s
    PASS  lvs          11 of 11 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1933 s
    OPEN  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 6906, recorded as 6850 (within 0.02)
    SIGNOFF OPEN txp (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but the record, which tb/pending held open: 0 antenna nets, 0 slew pins over (worst 1.411 ns at
ss), hold +0.123 ns at ff, clock-pin slew 131.45 ps at tt, port registers within 0.190 ns of the mean at ss, IR
drop 0.80% and 0.77%, power 156.0 mW (estimate), cell area 516,853 um2, wirelength 4,092,238 um. Both txp_ihp runs
gave SIGNOFF PARTIAL with every check they run passing.

This is not the closure run: no clean clone of one commit was built by ``make signoff`` in one command, and the
record was not renewed. The next run is ``make signoff`` from a clean clone of the head, then a whole run with
``--record`` on its layout, then the release run.
