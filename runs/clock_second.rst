Clock tree: a driver for each branch of a fork
==============================================

Run "clock 2" read where the ring_clk insertion delay of run route 10 comes from, and tried one change to the
clock tree stage (flow/cts.tcl) on route 10's scan-stitched placement, which the clean builds of route 10 and
route 11 share byte for byte. The tree stage and global routing ran outside make with the make rules' commands at
6 threads. The change is given in full below. A ``make signoff`` from a clean clone of release 1.1's flow with the
change added is run route 12. The signed-off flow and both releases do not contain it, and the repository keeps no
other copy of it.

What sets the insertion delay
-----------------------------

The tree stage of route 10 was run again with a dump of every cluster cell's arrival just before the balance step,
and a walk from a cluster cell up to the clock pin with the arrival at each buffer's input and output (OpenSTA at
ss with the placement's wire estimates). The figures are at ss.

.. list-table::
   :header-rows: 1

   * - figure, before the balance step
     - route 10
   * - ring_clk at the 1,027 cluster cell inputs (ns)
     - 3.297 to 4.001, mean 3.644
   * - the same behind them, at the latest register of each (ns)
     - 3.635 to 4.747, mean 4.228
   * - below a clock gate copy (gate and drive buffer) and below a cluster buffer, mean (ns)
     - 0.673 (773 gates), 0.311 (230 cluster buffers)

The balance step then delays every cluster cell to the latest, 4.747 ns, so the tree above the cluster cells
carries 3.6 ns of the 4.75 ns mean. Its path to the latest cluster cell, a group table gate copy in the west:

.. code-block:: text

    buffer                   loads  span (um)  stage (ns)
    clkbuf_0_ring_clk            2      2,496       0.846   at the pin on the north edge
    clkbuf_1_0_0_ring_clk        2        924       0.765
    clkbuf_2_1_1_ring_clk        2        559       0.498
    clkbuf_3_2_0_ring_clk        4        874       0.566
    clkbuf_5_10_0_ring_clk       7      1,018       0.690
    clkbuf_leaf_65_ring_clk     14        396       0.600   cluster cell input at 3.999 ns

Every tree buffer is a clkbuf_16, the largest clock buffer of the library, and the builder's top levels fork two
to four ways, each branch a wire of several hundred microns to 1.8 mm. A fork's buffer drives all its branches
at once, and each such stage takes 0.50 to 0.85 ns at ss.

Change
------

Each buffer above the leaves that forks two to four ways keeps one branch, and every further branch gets a
clkbuf_16 of its own beside the fork, on the fork's input net. The forks are taken from the root down, so a
branch that forks again below hangs from its own driver. The leaves and the level above them (five or more loads)
keep their nets. 21 forks got 44 branch drivers, the root of each clock among them. The change was this section
of the clock tree stage, after the roots are placed and before the detailed placement that follows them:

.. code-block:: tcl

    set forks {}
    foreach name [lsort -command {apply {{a b} { expr {[dict get $::depth $b] - [dict get $::depth $a]} }}} \
            [dict keys $depth]] {
        if {$name in $removed || [string match clkbuf_leaf_* $name]} { continue }
        set inst [dict get $tree_buffers $name]
        set loads [loads_of [[$inst findITerm X] getNet]]
        if {[llength $loads] >= 2 && [llength $loads] <= 4} { lappend forks $inst [lrange $loads 1 end] }
    }
    set branch_drivers 0
    foreach {inst loads} $forks {
        lassign [location [$inst findITerm A]] x y
        set part 1
        foreach load $loads {
            set driver [drive_through [[$inst getMaster] getName] [$inst getName]_branch$part \
                [[$inst findITerm A] getNet] [list $load]]
            place_at $driver $x $y
            incr part
            incr branch_drivers
        }
    }
    puts "clock: [expr {[llength $forks] / 2}] tree forks given $branch_drivers branch drivers"

``depth``, ``tree_buffers`` and ``removed`` are the stage's own tables of the builder's buffers (level from the
root, instance, buffers taken out for having a single load), and ``drive_through`` and ``place_at`` are the flow's
helpers in flow/backend_common.tcl.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route 10
     - clock 2
   * - ring_clk at the cluster cell inputs before balancing, ss (ns)
     - 3.297 to 4.001, mean 3.644
     - 2.514 to 3.326, mean 2.905
   * - balance cells, ring_clk target at ss (ns)
     - 940, 4.747
     - 914, 4.005
   * - ring_clk registers at ss after the tree stage (ns)
     - 4.613 to 4.936, mean 4.753
     - 3.854 to 4.152, mean 4.004
   * - the same at ff (ns)
     - 1.674 to 1.831, mean 1.735
     - 1.420 to 1.584, mean 1.479
   * - read delay cell, worst latch margin at the tree stage (ns)
     - clkdlybuf4s50_1, 0.172
     - clkdlybuf4s50_1, 0.190
   * - cell area at the tree stage (um2, report_design_area)
     - 2,747,181
     - 2,748,899
   * - global routing: overflow, detoured nets
     - 0, 0
     - 0, 1 (a signal net, 1,449 um over a 441 um span)
   * - global routing: setup before repair at ss (ns)
     - -0.43 (TNS -0.57)
     - -0.50 (TNS -0.97)
   * - global routing: setup and hold after repair (ns)
     - 0.00, +0.17
     - 0.00, +0.17
   * - global routing: ring_clk registers at ss after repair (ns)
     - 4.780 to 5.239, mean 4.959
     - 3.936 to 4.332, mean 4.117
   * - global routing: ring_clk registers at ff after repair (ns)
     - 1.731 to 1.907, mean 1.809
     - 1.442 to 1.621, mean 1.520
   * - global routing: worst read latch margin (ns)
     - 0.167
     - 0.186

The same path after the change: the root's second branch driver 0.653 ns, the level-1 fork 0.557, its branch
driver at level 2 0.390, the level-3 branch driver 0.384, then the level-5 buffer and the leaf as before
(0.605, 0.600). The latest apb_clk register before balancing moved from 1.753 to 1.427 ns.

Run route 12
------------

``make signoff`` from a clean clone of release 1.1's flow with the change beside run route 11 took 9,815 s. Its databases up to scan
stitching equal route 11's, and its clock tree database equals this trial's (MD5 sums).

.. code-block:: text

    clock: 21 tree forks given 44 branch drivers
    clock: ring_clk registers at ss: 7870, arrival 3.854 to 4.152, mean 4.004 ns
    route: global overflow 0
    route: worst read latch margin 0.186 ns
    route: 1 nets routed longer than twice their span and 500 um
    route: 0 detailed routing violations, 0 antenna nets after 2 repair rounds
    eco: routed layout: setup 0.000 ns (0 endpoints), hold 0.134 ns (0 endpoints), 250 slew, 35 capacitance, 0 antenna nets
    eco: 0 clock leaf buffers given a twin
    eco: 0 detailed routing violations after 2 antenna rounds, 0 antenna buffers, 0 slew buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.134 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 6934, recorded as 6912 (within 0.02)
    SIGNOFF FAIL txp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but the record passed, and so did the txp_ihp runs and every own check; ``make signoff`` ended with
status 2 for the record alone. The record holds route 10's figures, and the new layout has 22 more excepted
endpoints and 11 more timed ones, and the excepted count must match exactly.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - route 11 (release 1.1)
     - route 12
   * - ring_clk at the registers at ss, own measurement (ns)
     - 4.303 to 4.791, mean 4.573, skew 0.489
     - 3.501 to 4.145, mean 3.827, skew 0.644
   * - ring_clk at the registers at tt and ff, mean and skew (ns)
     - 2.555 and 0.318, 1.674 and 0.230
     - 2.149 and 0.388, 1.422 and 0.257
   * - apb_clk at the registers at ss, mean (ns)
     - 1.629
     - 1.393
   * - clock-pin slew at tt (ps, limit 150)
     - 113.46
     - 118.91
   * - port registers from the mean clock arrival at ss, ring_clk and apb_clk (ns)
     - 0.197, 0.107
     - 0.292, 0.101
   * - hold at ff (ns)
     - +0.144
     - +0.149
   * - worst slew at ss (ns, limit 1.5)
     - 1.340
     - 1.350
   * - SRAM latch margin, slow, typical and fast (ns)
     - 0.440, 0.255, 0.164
     - 0.488, 0.282, 0.180
   * - IR drop, VDD and VSS
     - 0.80%, 0.77%
     - 0.80%, 0.77%
   * - power on the workload run (mW, an estimate), of it the clock tree
     - 156.3, 20.5
     - 157.1, 21.3
   * - cell area (um2)
     - 518,527
     - 520,804
   * - timed and excepted endpoints
     - 41,931 and 6,912
     - 41,942 and 6,934

The mean ring_clk insertion delay fell by 0.75 ns at ss (16%) on the extracted layout, 0.41 ns at tt and 0.25 ns
at ff, for 0.7 mW more clock power. The skew over the ring_clk registers at ss grew from 0.49 to 0.64 ns, although
the tree stage left it at 0.30 ns. The clock paths of the two extremes on route 12's final layout at ss: the
latest register (``u_regs.staging[22]_reg``, 4.145 ns) hangs behind three balance cells (0.70 ns), and the
earliest (``u_add.g_group[1].g_entry[3].data[19]_reg``, 3.501 ns) behind one (0.33 ns). The balance step judges
arrivals on the placement's wire estimates. Each ring_clk register's arrival at ss was read twice in OpenSTA
sessions of the flow's own timing setup: on the clock tree database with those estimates, and on the final
database with the extracted ss parasitics. The routed arrival less the estimate:

.. list-table::
   :header-rows: 1

   * - run
     - registers
     - estimate, at the end of the tree stage (ns)
     - routed (ns)
     - routed less estimate (ns)
   * - route 11
     - 7,870
     - 4.613 to 4.936
     - 4.303 to 4.791
     - -0.378 to -0.048, mean -0.178, standard deviation 0.065
   * - route 12
     - 7,870
     - 3.874 to 4.160
     - 3.501 to 4.145
     - -0.428 to +0.038, mean -0.177, standard deviation 0.103

Grouped by the leaf buffer above each register, the branch of ``clkbuf_leaf_111_ring_clk`` (128 registers, the
earliest one among them) came out 0.39 ns faster than estimated on route 12, while those of
``clkbuf_leaf_35``, ``_43`` and ``_51`` came out as estimated. The estimate's error varies more from branch to
branch with the branch drivers, and the balance step cannot see it. Balancing again on the global routing's
parasitics did not converge in run route 2, since each round of delay cells moved the routes that it was measured
on (flow/route.tcl), and no other way was tried here.

Why it is not in the signed-off flow
------------------------------------

Route 12 is not signed off: its record does not match, and a record written on its layout needs one more clean
``make signoff`` of the commit that holds it. ``signoff run signoff/txp.toml --record`` on route 12's layout gave
SIGNOFF PASS with 29 checks (1,999 s). Its figures (6,934 excepted and 41,942 timed endpoints, hold +0.1485 ns,
power 157.14 mW, cell area 520,804 um2) were not committed, since the record belongs with a flow that holds the
change and no ``make signoff`` has built one yet. The larger skew is not understood in full either, so the change
is kept here, in this record, and not in the flow.
