Spread placement, built twice
=============================

Run "route 7" is commit f7ba90f, the first build at placement density 0.40, built twice with 8 threads up to
placement and 6 after it:

- Build A began as a clean clone of 676b6da, whose route stage crashed (signal 11, see runs/route_sixth.rst). The
  clone was then moved to f7ba90f, which changes only flow/route.tcl, and ``make signoff`` went on from the route
  stage. Every sign-off figure below is build A's.
- Build B is a clean clone of f7ba90f, built by ``make signoff`` in one command beside A (11,164 s). Its sign-off
  gave the same verdict and the same figures as A's, all 101 but the RTL simulation time, and its own checks passed.

Stage times (build A)
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, scan, macros, pins, grid
     - 58 s
   * - global placement (8 threads, beside two other runs)
     - 1,514 s
   * - placement, scan stitching, clock tree
     - 494 s
   * - route (global routing, repairs, diodes, detailed routing, three antenna rounds, fill)
     - 3,554 s
   * - ECO
     - 2,408 s
   * - finish and views
     - about 10 minutes

The two builds
--------------

Each stage's database of A and B was written as DEF in a fresh session and compared:

.. list-table::
   :header-rows: 1

   * - stage
     - A against B
   * - synthesized netlist
     - identical
   * - floorplan, grid, global placement, placement, scan stitching
     - byte-identical databases
   * - clock tree (before and after its repair)
     - byte-identical databases
   * - global routing with its repairs and diodes
     - byte-identical databases
   * - detailed routing, antenna rounds and fill
     - byte-identical databases, identical DEF
   * - ECO (final database)
     - byte-identical databases, identical DEF, the same ECO log lines

Two builds of one commit now give the same final layout at the pinned thread counts. The fix of commit e2b191e (the
clock gates taken in database order) was the last cause of builds that differed.

Routed layout
-------------

.. code-block:: text

    route: global overflow 0
    clock: ring_clk registers at ss: 7870, arrival 5.261 to 5.812, mean 5.481 ns
    route: worst read latch margin 0.155 ns
    route: 41 nets routed longer than twice their span and 500 um
    route: 0 detailed routing violations, 0 antenna nets after 3 repair rounds
    eco: routed layout: setup 0.000 ns (0 endpoints), hold 0.101 ns (0 endpoints), 798 slew, 82 capacitance, 0 antenna nets

On the extracted routed layout setup is met at ss (0.000 ns is the read latches' time borrowing), where route 5 had
-6.995 ns, and hold keeps 0.101 ns of the 0.20 ns margin at ff. The slew and capacitance misses lie on the 39
detoured nets and the pins behind them.

ECO
---

.. code-block:: text

    eco: 0 tie nets split, 0 left
    eco: 0 clock leaf buffers given a twin
    eco: repair: 421 cells new, resized or moved, 2478 beside them, 2980 nets to route again
    eco: antenna gate u_primary.g_entry\[4\].u_gate.u_cell_copy8/SCE not found, left to the diodes
    eco: 0 detailed routing violations after 5 antenna rounds, 0 antenna buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.099 ns (0 endpoints), 51 slew, 0 capacitance, 1 antenna nets

The ECO twinned no clock leaf and split no tie net. Its repair cleared the capacitance misses and all but 51 slew
pins. One net stayed over the antenna ratio: the diode rounds could not mend it, and the buffer rounds did not find
its gate, because get_pins took the escaped name from the antenna report for a pattern. Commit 8b918b8 finds the
pin by name. It has not been through a build.

Sign-off
--------

``make signoff`` then wrote the views (12 read-back checks passed) and ran the sign-off once on the whole layout:

.. code-block:: text

    FAIL  antenna      0 of 1 items passed, 213 s
            fail nets: 1 nets break an antenna rule: net14206 on met2 at u_primary.g_entry[4].u_gate.u_cell_copy8/SCE (ratio 1188.88, at most 400.00)
    FAIL  electrical   15 of 19 items passed, 370 s
            fail slew/func/ss_100C_1v60: 51 pins over; worst _39409_/B 2.289 ns (at most 1.5), _39546_/B 2.288 ns (at most 1.5)
            fail slew/func/tt_025C_1v80: 2 pins over; worst _39409_/B 1.52 ns (at most 1.5), _39546_/B 1.52 ns (at most 1.5)
    PASS  drc          3 of 3 items passed, 2134 s
    OPEN  record       16 of 21 items passed, 0 s
    SIGNOFF FAIL txp (not signed off): 27 passed; failed: antenna, electrical; open: record; not applicable: frozen, rebuilt, levels, faults

The record's five moved figures are cell area (526,580 against 473,081 um2), wirelength, power (158.4 against
150.7 mW), exceptions (14 against 16) and excepted endpoints (6,850 against 6,948), all against run route 3. Both
txp_ihp runs gave SIGNOFF PARTIAL with every check they run passing. ``make signoff`` took 9,115 s from the route
stage on and ended with exit 2 for the txp verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - route 5 after its ECO
     - route 7
   * - setup at ss (ns)
     - 0.000 (read latches)
     - 0.000 (read latches)
   * - hold at ff (ns)
     - +0.146
     - +0.107
   * - slew pins over at ss
     - 104, worst 4.827 ns
     - 51, worst 2.289 ns
   * - capacitance pins over at ss
     - 2
     - 0
   * - antenna nets
     - 0
     - 1
   * - clock-pin slew at tt, worst (ps)
     - 126.4 (one ECO twin)
     - 124.0 (no twin)
   * - port registers from the mean arrival at ss (ns)
     - 0.253
     - 0.373
   * - IR drop, VDD and VSS
     - 0.79%, 0.77%
     - 0.79%, 0.78%
   * - power (estimate)
     - 156.7 mW
     - 158.4 mW
   * - cell area (um2)
     - 522,590
     - 526,580

Own checks
----------

Every own check passed inside the same ``make signoff``: XPROP on the RTL and the final netlist, traces (9,611
cycles, 0 differ), SRAM latch margin (0.455, 0.252 and 0.165 ns at slow, typical and fast), scan shift (8 chains of
994 and 995 flops), layout targets (utilization 47.0%), IHP setup timing (+4.873 ns) and clock latency:

.. code-block:: text

    clock     pins        count    ss min   mean    max   skew    tt min   mean    max   skew    ff min   mean    max   skew
    ring_clk  registers    8138     4.513  5.070  5.375  0.862     2.557  2.838  3.084  0.527     1.689  1.866  2.040  0.351
    apb_clk   registers      89     1.690  1.800  1.919  0.229     0.953  1.000  1.074  0.122     0.638  0.664  0.718  0.080

The spread placement raised the ring_clk mean arrival at ss from 4.865 to 5.070 ns and cut its skew from 0.915 to
0.862 ns.

Next
----

The ECO of commit 8b918b8 was run once more on build A's routed database, outside make and at 3 threads, with two
further rounds of repair on the extracted layout after the antenna rounds:

.. code-block:: text

    eco: antenna buffers: 1 cells new, resized or moved, 7 beside them, 4 nets to route again
    eco: repair round 1: setup 0.000 ns (0 endpoints), hold 0.099 ns (0 endpoints), 51 slew, 0 capacitance, 0 antenna nets
    eco: repair round 1: 14 cells new, resized or moved, 95 beside them, 136 nets to route again
    eco: repair round 2: setup 0.000 ns (0 endpoints), hold 0.100 ns (0 endpoints), 49 slew, 0 capacitance, 0 antenna nets
    eco: repair round 2: 0 cells new, resized or moved, 0 beside them, 0 nets to route again

The antenna buffer mended net14206, and check_antennas counted no net over the ratio after it. The extra rounds took the slew pins from 51 to 49, and the second changed no
cell, so they were not committed. The run was stopped there, before its fill and final extraction.

The slew misses need horizontal room west of and above the descriptor macro, in the floorplan round that macro
and its channels. That is the next step.
