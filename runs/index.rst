Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 with ideal clocks unless the stage says
otherwise; hold at ff_n40C_1v95. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - 91f4ec0
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 35,991 cells, 0.319 mm2
     - synth_first.rst
   * - IHP reference
     - 0ac228e
     - synthesis and repair (IHP)
     - +4.87 (slow_1p08V_125C)
     - 0
     - -
     - -
     - -
     - 27,462 cells
     - ihp_reference.rst
   * - place 1
     - 1280446
     - detailed placement
     - -9.28
     - -24,047
     - -
     - -
     - -
     - 44% of the die
     - place_first.rst
   * - place 2
     - 1280446
     - detailed placement
     - -2.80
     - -27.25
     - -
     - -
     - -
     - 44% of the die
     - place_first.rst
   * - place 3
     - 1280446
     - placement and global route
     - -0.81
     - -3.07
     - +0.06 (ideal clocks)
     - 0
     - -
     - 44% of the die, 45.7% of the core less the keep-out
     - place_first.rst
   * - place 4
     - e1d282d
     - placement and global route
     - -0.78
     - -0.84
     - +0.06 (ideal clocks)
     - 134
     - -
     - 45% of the die
     - place_second.rst
   * - place 5
     - 55d8f72
     - placement and global route
     - -0.23
     - -0.66
     - +0.06 (ideal clocks)
     - 0
     - -
     - 45% of the die, 46.4% of the core less the keep-out
     - place_second.rst
   * - route 1
     - 55d8f72
     - routed, filled, streamed, full sign-off
     - -0.368 (extracted, propagated clocks)
     - -0.368
     - +0.044
     - 0
     - 0 (KLayout deck)
     - 47.2% of the core less the keep-out
     - route_first.rst
   * - route 2
     - b26b6e9
     - routed, ECO, filled, streamed, full sign-off
     - met (extracted, propagated clocks)
     - 0
     - +0.017
     - 0
     - 0 (KLayout deck)
     - 47.5% of the core less the keep-out
     - route_second.rst
   * - place 6
     - 2456577
     - placement and global route, frozen outline
     - 0.00
     - 0.00
     - +0.05 (ideal clocks)
     - 0
     - -
     - 43% of the die
     - route_third.rst
   * - route 3
     - 2456577
     - ``make signoff`` from a clean clone: routed, ECO, filled, streamed, full sign-off
     - met (extracted, propagated clocks)
     - 0
     - +0.050
     - 0
     - 0 (KLayout deck)
     - 46.1% of the core less the keep-out
     - route_third.rst
   * - route 3 ECO
     - ca1bc9a
     - ECO on the routed database of route 3, finish, full sign-off: SIGNOFF PASS
     - met (extracted, propagated clocks)
     - 0
     - +0.023
     - 0
     - 0 (KLayout deck)
     - 46.1% of the core less the keep-out
     - route_third.rst
   * - place 7
     - feb428e
     - placement and global route, outline at 1.6:1 on the die
     - -0.27
     - -0.27
     - +0.05 (ideal clocks)
     - 0
     - -
     - 45.2% of the core less the keep-out
     - route_fourth.rst
   * - route 4
     - cdcb86a
     - clock tree and global routing with repairs and diodes (development build)
     - -11.45 (one detoured net; -0.024 before the diodes)
     - -15.17
     - +0.16
     - 0
     - -
     - 46.6% of the core less the keep-out after the tree
     - route_fourth.rst
   * - repeat 1
     - 2456577, feb428e
     - two builds of one commit compared stage by stage; clock tree stage run twice
     - -
     - -
     - -
     - -
     - -
     - -
     - repeat_first.rst
   * - route 5
     - feb428e
     - ``make signoff`` from a clean clone, stopped in the ECO stage (DPL-0033)
     - -6.995 routed (extracted, propagated clocks)
     - -10.78
     - +0.149
     - 0
     - 0 (router)
     - 45% (report_design_area)
     - route_fifth.rst
   * - route 5 ECO
     - c8ed04b
     - ECO again on route 5's routed database, finish, views, sign-off's checks in parts, own checks
     - met (read latches at 0.000)
     - 0
     - +0.146
     - 0
     - 0 (KLayout deck)
     - 47.0% of the core less the keep-out
     - route_fifth.rst
   * - route 6
     - c8ed04b, 8ed1000
     - global routing from route 5's clock tree database, then clean clones at densities 0.40 and 0.30
     - -0.45 (0.40, before the route stage's repair)
     - -3.45
     - +0.16
     - 0 (0.55 and 0.40), 21 (0.30)
     - -
     - -
     - route_sixth.rst
   * - route 7
     - f7ba90f
     - ``make signoff`` (build A from the clock tree on, build B from a clean clone)
     - met (read latches at 0.000)
     - 0
     - +0.099
     - 0
     - 0 (router)
     - 45% (report_design_area)
     - route_seventh.rst
   * - route 8
     - c4b789d
     - ``make signoff`` from a clean clone; descriptor macro at 0.46 of the core width
     - met (read latches at 0.000)
     - 0
     - +0.123
     - 0
     - 0 (router)
     - 46.9% (plan check)
     - route_eighth.rst
   * - route 8, build B
     - 2aa8622
     - route 8's build with the ECO of 2aa8622 run outside make, then ``make signoff`` from the finish stage
     - met (read latches at 0.000)
     - 0
     - +0.123
     - 0
     - 0 (router)
     - 46.9% (plan check)
     - route_eighth.rst
   * - record on route 8, build B
     - 2aa8622
     - ``signoff run --record`` on build B's layout with the pending list empty: SIGNOFF PASS
     - met (read latches at 0.000)
     - 0
     - +0.123
     - 0
     - 0 (KLayout deck)
     - 46.9% (plan check)
     - route_ninth.rst
   * - route 9
     - 98607eb
     - ``make signoff`` from a clean clone: SIGNOFF PASS on txp, own checks pass
     - met (read latches at 0.000)
     - 0
     - +0.123
     - 0
     - 0 (KLayout deck)
     - 46.9% (plan check)
     - route_ninth.rst
   * - clock 1
     - 397fbc2 (clock tree stage)
     - clock tree, global and detailed routing and the ECO's first steps on route 8's placement, outside make
     - -0.43 at global routing, before its repair
     - -0.57
     - +0.144 (ECO, before repair)
     - 0
     - 0 (router)
     - 45% (report_design_area)
     - clock_first.rst
   * - route 10
     - 397fbc2
     - ``make signoff`` from a clean clone: SIGNOFF OPEN, only the record open (excepted endpoints)
     - met (read latches at 0.000)
     - 0
     - +0.144
     - 0
     - 0 (KLayout deck)
     - 46.9% (plan check)
     - route_tenth.rst
   * - record on route 10
     - 397fbc2
     - ``signoff run --record`` on route 10's layout with the pending list empty: SIGNOFF PASS
     - met (read latches at 0.000)
     - 0
     - +0.144
     - 0
     - 0 (KLayout deck)
     - 46.9% (plan check)
     - route_tenth.rst
   * - route 11
     - c04becf
     - ``make signoff`` from a clean clone: SIGNOFF PASS, 30 checks passed with the record; release 1.1
     - met (read latches at 0.000)
     - 0
     - +0.144
     - 0
     - 0 (KLayout deck)
     - 46.9% (plan check)
     - route_eleventh.rst
   * - release on route 11
     - c04becf
     - ``signoff run --release`` on route 11's layout: SIGNOFF PASS, nothing left out
     - met (read latches at 0.000)
     - 0
     - +0.144
     - 0
     - 0 (KLayout deck)
     - 46.9% (plan check)
     - route_eleventh.rst
   * - clock 2
     - c04becf and the change in clock_second.rst
     - clock tree and global routing on route 10's placement, outside make
     - -0.50 at global routing, before its repair
     - -0.97
     - +0.17 (global routing, after repair)
     - 0
     - -
     - 45% (report_design_area)
     - clock_second.rst
   * - route 12
     - c04becf and the change in clock_second.rst
     - ``make signoff`` from a clean clone: SIGNOFF FAIL, only the record failed (excepted endpoints)
     - met (read latches at 0.000)
     - 0
     - +0.149
     - 0
     - 0 (KLayout deck)
     - 46.9% (plan check)
     - clock_second.rst
   * - eco 1, release 1.1 rebuilt
     - ce5027c
     - ``make views`` from a clean clone on a new machine, then ``signoff run signoff/txp.toml``: SIGNOFF PASS
     - met (read latches at 0.000; edge-triggered +1.040)
     - 0
     - +0.144
     - 0
     - 0 (KLayout deck)
     - 46.9% (plan check)
     - eco_first.rst
   * - eco 1, ECO trial
     - bd75756
     - ECO stage on release 1.1's route.odb, ``--only frozen,structure,equiv,goals``: 99 loops through the tap buffers
     - -6.33 (placement estimate)
     - -
     - -0.32 (placement estimate)
     - -
     - -
     - -
     - eco_first.rst
   * - eco 1, release 1.2
     - f5c1f3d to 8adda74
     - ECO, repair, finish and views in the same clone; ``signoff run signoff/txp_eco1.toml --record``: SIGNOFF PASS, record written
     - met (read latches at 0.000; edge-triggered +0.212)
     - 0
     - +0.144
     - not reported (incremental)
     - 0 (KLayout deck)
     - 47.0% (layout targets check)
     - eco_first.rst
   * - release on eco 1
     - 8adda74
     - ``signoff run signoff/txp_eco1.toml --release`` on release 1.2's layout: SIGNOFF PASS, nothing left out
     - met (read latches at 0.000; edge-triggered +0.212)
     - 0
     - +0.144
     - -
     - 0 (KLayout deck)
     - 47.0% (layout targets check)
     - eco_first.rst
   * - eco 2
     - 6130ceb
     - ``make signoff`` from a clean clone: SIGNOFF PASS on txp and txp_eco1, every own check passing; databases equal eco 1's
     - met (read latches at 0.000; edge-triggered +0.212 in release 1.2, +1.040 in release 1.1)
     - 0
     - +0.144
     - 0 (release 1.1's global routing)
     - 0 (KLayout deck)
     - 47.0% and 46.9% (layout targets check)
     - eco_second.rst
   * - release on eco 2
     - 6130ceb
     - ``signoff run signoff/txp_eco1.toml --release`` on run eco 2's layout of release 1.2: SIGNOFF PASS, nothing left out
     - met (read latches at 0.000; edge-triggered +0.212)
     - 0
     - +0.144
     - -
     - 0 (KLayout deck)
     - 47.0% (layout targets check)
     - eco_second.rst
   * - clock 3
     - 0ea946b (last trials; earlier ones in clock_third.rst)
     - clock tree and global routing up to the route stage's repair, outside make, on release 1.1's and release 2.0's placements
     - 0.00 after the tree stage's repair
     - 0
     - +0.19 (tree stage)
     - 0
     - -
     - 45% (report_design_area)
     - clock_third.rst
   * - route 13
     - 0ea946b (synthesis and placement of d58bc4f, equal inputs)
     - ``make signoff``: SIGNOFF FAIL on goals (clock power 24.151 mW, at most 20.5) and record; own checks
       failed on x-propagation (scan_out[5]) and clock latency (skew 0.740 ns at ss); then trials of the fixes
     - met (read latches at 0.000)
     - 0
     - +0.126
     - 0
     - 0 (KLayout deck)
     - 47.4% (layout targets check)
     - route_thirteenth.rst
   * - route 14
     - 85dd516 (synthesis and placement as route 13)
     - ``make signoff`` to the views, then ``signoff run --record`` (SIGNOFF FAIL on goals only: clock power
       20.786 mW, at most 20.5) and the own checks (all pass but clock latency, skew 0.609 ns at ss); then a trial
       of the ECO's balance by read group and tap
     - met (read latches at 0.000; edge-triggered +0.665)
     - 0
     - +0.078
     - 0
     - 0 (KLayout deck)
     - 47.3% (layout targets check)
     - route_fourteenth.rst
   * - route 15
     - dd4490a up to routing, ada795a from the ECO on (one make run, flow/eco.tcl the only change)
     - ``make signoff`` in a clean clone: SIGNOFF PASS (30 checks, clock power 19.988 mW), every own check passing
       (ring_clk skew 0.444 ns and mean 3.312 ns at ss); the release run: SIGNOFF PASS, nothing open
     - met (read latches at 0.000; edge-triggered +0.707)
     - 0
     - +0.090
     - 0
     - 0 (KLayout deck)
     - 47.3% (layout targets check)
     - route_fifteenth.rst
   * - hold classes
     - (report on run route 15's and run eco 2's final databases)
     - flow/hold_classes.tcl: release 2.0's 3,142 hold buffers by path class against release 1.2's 2,881; the
       growth is 232 scan shift links and 35 drop port paths that the route stage's tap rebalance made short
     - -
     - -
     - -
     - -
     - -
     - -
     - hold_buffers.rst
   * - route 16
     - cbc3c94 (stages), 0a3bc44 (sign-off)
     - ``make signoff`` in a clean clone, twice: the first failed the record only (excepted endpoints 6,884 against
       6,930), then the record was written again and the second gave SIGNOFF PASS; every own check passing (ring_clk
       skew 0.474 ns and mean 3.320 ns at ss, clock power 19.599 mW)
     - met (read latches at 0.000; edge-triggered +1.250)
     - 0
     - +0.051
     - 0
     - 0 (KLayout deck)
     - 47.3% (layout targets check)
     - route_sixteenth.rst
   * - model 1
     - 6ce4709 (route 16's layout)
     - ``make signoff`` and the release run in route 16's clone after the bench model's one-cycle occupancy
       window: SIGNOFF PASS both, nothing open; no stage ran again
     - met (as route 16)
     - 0
     - +0.051
     - -
     - 0 (KLayout deck)
     - as route 16
     - model_first.rst
   * - route 17
     - 4663287 (stages), d9f7c0d (sign-off)
     - every stage from synthesis with the diode's true gate area, ``make signoff`` and the release run: SIGNOFF
       PASS both, every own check passing, 0 antenna violations on the GDS (release 2.0.1's rebuilt layout: 86
       nets); ring_clk skew 0.431 ns and mean 3.331 ns at ss, clock power 19.623 mW
     - met (read latches at 0.000; edge-triggered +1.355)
     - 0
     - +0.053
     - 0
     - 0 (KLayout deck)
     - 47.4% (layout targets check)
     - route_seventeenth.rst
   * - CI flow
     - 9accafa
     - global placement, not timing-driven
     - -
     - -
     - -
     - -
     - -
     - 45.5% of the core less the keep-out
     - the plan check's lines in place_first.rst
