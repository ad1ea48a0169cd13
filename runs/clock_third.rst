Clock tree: a tree drawn from the floorplan
===========================================

Run "clock 3" replaced the tool's tree builder in the tree stage by a tree that the stage draws itself (doc/plan.rst,
Clock tree), and added a balance of the tree's taps on the global routes' parasitics to the route stage. The tree
stage and the route stage up to global routing ran outside make with the make rules' commands at 6 threads, from
copies of the scripts in scratch folders. The first trials started from the scan-stitched database of release 1.1
(route 10's and route 11's), the later ones from that of release 2.0's RTL (commit d58bc4f), built by make. The
scripts of commit 0ea946b are those of the last trials below. Figures are at ss with wires estimated from placement
(tree stage) or from the global routes (route stage).

Tree stage
----------

The first tree had three levels below the hub: sectors of up to ten taps, taps on regions of up to 48 cluster cells
within 600 um, and leaf buffers on up to eight cluster cells within 300 um, with a repeater every 1.5 mm of sector
wire. On release 1.1's placement its taps' latest registers spread from 1.66 to 3.74 ns before balancing, and the
latest path took eight stages:

.. code-block:: text

    clock_root_ring_clk           8 loads, trunk 543 um
    clock_sector_ring_clk_5       1 load, 944 um to the repeater
    clock_repeater_ring_clk_5_1  10 loads, 938 um to the branch drivers
    clock_branch_ring_clk_5_1     1 load, 467 um to the tap
    clock_tap_ring_clk_48         5 leaf buffers within 312 um
    clock_leaf_ring_clk_48_0      8 cluster cells within 264 um
    gate copy and drive buffer

Taps that drive their cluster cells directly (16 within 400 um) take the leaf stage out, and a sector wire of up
to 2.5 mm driven in one stage takes out the repeater, since on met3 and met4 the wire's resistance adds less than a
buffer. The latest path then read:

.. code-block:: text

    stage                          loads   span (um)   stage (ns)
    clock_root_ring_clk               16         561        0.471
    clock_sector_ring_clk_11           8       2,203        0.878
    clock_branch_ring_clk_11_3         1          98        0.553   0.26 of it is the sector wire's slew
    clock_tap_ring_clk_90             16         221        0.375
    u_add.u_input_gate.u_cell          1         147        0.493
    u_add.u_input_gate.u_cell_drive    4          75        0.301   register at 3.291 ns

On release 2.0's placement the halving gave 24 sectors and the root's stage grew to 0.535 ns with 24 loads, so the
sectors take up to 12 taps (16 sectors). In that trial three registers on clock_cluster_57 stayed 0.82 ns early:
the balance step took clkdlybuf4s50_1 for 0.80 ns, it gave about 0.92 ns in place, so the next round found the
cluster late and took it out again, until the six rounds ran out. The cell's nominal delay is now 0.90 ns and the
step has ten rounds.

.. list-table::
   :header-rows: 1

   * - figure (ss unless named)
     - route 10 (builder)
     - clock 2 (branch drivers)
     - leaf trial, release 1.1
     - taps on cluster cells, release 1.1
     - release 2.0, 24 sectors
     - release 2.0, 16 sectors
   * - taps, sectors
     - -
     - -
     - 76, 8
     - 127, 16
     - 168, 24
     - 168, 16
   * - tap and cluster balance cells
     - 940
     - 914
     - 145 and 715
     - 182 and 795
     - 237 and 670
     - 241 and 755
   * - ring_clk registers after the tree stage (ns)
     - 4.613 to 4.936, mean 4.753
     - 3.854 to 4.152, mean 4.004
     - 3.523 to 3.905, mean 3.752
     - 3.176 to 3.487, mean 3.330
     - 2.600 to 3.591, mean 3.423
     - 3.164 to 3.506, mean 3.300
   * - the same at ff (ns)
     - mean 1.735
     - mean 1.479
     - mean 1.397
     - mean 1.233
     - mean 1.269
     - 1.169 to 1.337, mean 1.220
   * - read delay cell, worst latch margin (ns)
     - clkdlybuf4s50_1, 0.172
     - clkdlybuf4s50_1, 0.190
     - -
     - clkdlybuf4s50_1, 0.214
     - clkdlybuf4s50_2, 0.150
     - clkdlybuf4s50_1, 0.213

The tree stage's repair left setup at 0.00 ns and hold at +0.19 ns at ff in the last trial, as in route 10. The two
read roots with 32 latches each are over the fanout limit of 20 there, as in every run before.

Tap balance after global routing
--------------------------------

The routed arrivals part from the placement estimates by branch. On release 2.0's tree the taps' latest registers,
balanced at the tree stage to within the step's tolerance, spread by 0.575 ns on the global routes (standard
deviation 0.090 ns), against 0.47 and 0.103 ns from branch to branch in route 12. Most of the late taps lie south of
the descriptor SRAM, whose branch wires the router takes round the macro. Five attempts followed, each from the
same tree-stage database, with figures before the stage's timing repair.

.. list-table::
   :header-rows: 1

   * - attempt
     - rounds (taps changed)
     - ring_clk registers after (ns)
     - taps' latest after: spread, deviation (ns)
   * - none (the global routes as they came)
     - -
     - 3.228 to 3.803, mean 3.423
     - 0.575, 0.090
   * - new delay cells made before the incremental route started
     - stopped: signal 11 in addDirtyNet, in detailed_placement
     - -
     - -
   * - target the latest tap, taken again each round, delay added only (release 1.1's tree)
     - 102, 73, 26
     - 3.266 to 4.490, mean 4.011 (3.249 to 3.850 before)
     - 1.223, 0.326
   * - target the latest tap, fixed, delay added only
     - 152, 71, 39, 33
     - 3.228 to 4.116, mean 3.730
     - 0.893, 0.156
   * - target the latest tap with no delay cell (3.518 ns), cells swapped both ways by nominal delay
     - 61, 50, 45, 44
     - 2.862 to 3.823, mean 3.449
     - 0.667, 0.110
   * - the same, with each cell's delay measured in place
     - 53, 29, 3, 1
     - 3.111 to 3.681, mean 3.428
     - 0.453, 0.063
   * - the same, with dlymetal6s6s_1 and dlygate4sd3_1 added to the cells
     - 56, 32, 3, 1
     - 3.111 to 3.681, mean 3.428
     - 0.322, 0.060

Raising every tap to the latest raised the mean towards the latest, and a target taken again each round climbed with
every overshoot. A clkbuf_2 in front of a tap swapped for a clkdlybuf4s50_1 added 0.75 ns, where the nominal values
gave 0.68, and with the steep input slew at the end of a branch wire the nominal values were too far off for the
swaps to settle. The route stage now sets each clock's target once, at the latest tap that has no delay cell in
front (those cannot come down), measures the delay of every front cell in place, takes each kit cell's mean as its
expected delay, and changes a tap's front cell only where that brings the tap closer by more than half the 0.04 ns
tolerance. The incremental route starts before the cells change. In the last attempt 21 taps stayed early by 0.08 to
0.16 ns behind a clkdlybuf4s50_1 or s25_1 of a chain that the tree stage built, since only the cell next to the tap
changes, and six stayed late by 0.09 to 0.17 ns. The earliest register, 3.111 ns, lies below a tap within its own
cluster balance. The read latch margin after the rebalance was 0.182 ns.

What this record does not show
------------------------------

All figures are estimates before detailed routing. The skew that sign-off and ``make clock-latency`` measure on the
extracted layout comes from the first full run of these scripts (run route 13). The clock power and the hold buffers
at the ports were not measured here.
