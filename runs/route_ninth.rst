Sign-off of one clean build, record and release
===============================================

Run "route 9" is ``make signoff`` from a clean clone of commit 98607eb. It is the first clean build of one commit
on the 1.6:1 outline that gave SIGNOFF PASS, and release 1.0 is its layout.

Record on route 8's build B
---------------------------

Run route 8's build B (runs/route_eighth.rst) had the ECO of commit 2aa8622 on route 8's routed database and gave
SIGNOFF OPEN with only the record open: runs/signoff.csv then held route 7's figures, and the excepted endpoints
(6,906 against 6,850) must match exactly. With tb/pending emptied in that build's checkout, ``signoff run
signoff/txp.toml --record`` ran on its layout (2,094 s):

.. code-block:: text

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Commit 98607eb holds that runs/signoff.csv and an empty tb/pending. Its flow is that of 2aa8622, so a clean build
of it should give build B's layout again. Route 9 is that build.

Route 9
-------

A clean clone of 98607eb with ``make signoff`` (10,821 s in all). The stages took:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, scan, macros, pins, grid
     - 53 s
   * - global placement (8 threads)
     - 1,582 s
   * - placement, scan stitching, clock tree
     - 465 s
   * - route (global routing, repairs, diodes, detailed routing, three antenna rounds, fill)
     - 3,346 s
   * - ECO (second attempt; the first stopped on a pin without access point)
     - 1,940 s
   * - finish, views, sign-off and own checks
     - 3,435 s, with the first ECO attempt, IHP synthesis, finish, the views and their read-back, both sign-off levels and the own checks

.. code-block:: text

    route: global overflow 0
    route: worst read latch margin 0.136 ns
    route: 1 nets routed longer than twice their span and 500 um
    route: 0 detailed routing violations, 2 antenna nets after 3 repair rounds
    eco: no access point on u_ingress.u_group_table.g_entry\[17\].g_used.addr\[19\]_reg/RESET_B, attempt 1
    eco: routed layout: setup 0.000 ns (0 endpoints), hold 0.141 ns (0 endpoints), 210 slew, 31 capacitance, 2 antenna nets
    eco: 2 clock leaf buffers given a twin
    eco: 0 detailed routing violations after 3 antenna rounds, 3 antenna buffers, 0 slew buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.143 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets

Sign-off of txp (the whole run, 1,984 s of it in DRC), then the IHP level and the own checks, from make.log:

.. code-block:: text

    PASS  antenna      1 of 1 items passed, 188 s
    PASS  electrical   19 of 19 items passed, 297 s
    PASS  slack        45 of 45 items passed, 298 s
    PASS  clocks       16 of 16 items passed, 489 s
    PASS  ir           2 of 2 items passed, 498 s
    PASS  lvs          11 of 11 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1984 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL txp_ihp (not signed off): 4 passed; not run: coverage, mutants, ...
    SIGNOFF PARTIAL txp_ihp (not signed off): 4 passed; not applicable: placement; not run: design, bench, ...
    traces: 9611 cycles compared, 8886 ring-out words, 499 drop words, 0 cycles differ
    sram_latch: PASS at slow, typical, fast
    SCAN PASS 8 chains, 1251 shift cycles
    PASS utilization                  46.9% (target 46% +- 2), 103794 cells and taps, 9 macros, 400192 fill left out
    setup_wns_ns 4.873
    views: 12 read-back checks passed in build/txp/views_check

The two txp_ihp lines are the IHP level's netlist checks and its early run; PARTIAL is their verdict when every
check that they run passes. ``make signoff`` ended with status 0.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - route 8
     - route 9
   * - verdict on txp
     - FAIL (antenna), record open
     - PASS
   * - antenna nets over the ratio
     - 1 (641.25 against 400)
     - 0
   * - hold at ff (ns)
     - +0.123
     - +0.123
   * - worst slew at ss (ns, limit 1.5)
     - 1.411
     - 1.411
   * - clock-pin slew at tt (ps, limit 150)
     - 131.45
     - 131.45
   * - port registers from the mean clock arrival at ss, ring_clk and apb_clk (ns)
     - 0.190, 0.123
     - 0.190, 0.123
   * - IR drop, VDD and VSS
     - 0.80%, 0.77%
     - 0.80%, 0.77%
   * - power on the workload run (mW, an estimate)
     - 156.0
     - 156.0
   * - cell area (um2)
     - 516,853
     - 516,853
   * - excepted and timed endpoints
     - 6,906 of 41,928
     - 6,906 of 41,928
   * - ring_clk at the registers at ss, own measurement (ns)
     - 4.944 to 5.438, mean 5.201
     - 4.946 to 5.440, mean 5.202
   * - SRAM latch margin, worst (fast, ns)
     - 0.152
     - 0.152



Repeatability
-------------

Each stage's database of route 9 was compared by MD5 sum with that of run route 8 (commit c4b789d, whose flow
files differ from 98607eb only in flow/eco.tcl) and, for the final database, with route 8's build B:

.. list-table::
   :header-rows: 1

   * - stage
     - route 9 against route 8
   * - synthesized netlist, global placement, placement, scan stitching
     - identical
   * - clock tree (before and after its repair), global routing
     - identical
   * - detailed routing with its antenna rounds and fill (database and DEF)
     - identical
   * - ECO (final database and DEF)
     - differs from route 8, whose ECO was the older one; identical to build B

So build B's layout, on which the record was written, is what a clean build of 98607eb gives, and route 9 repeats
route 8 at every stage before the ECO.


Release run
-----------

``signoff run signoff/txp.toml --release --out`` (a folder of its own) from route 9's checkout, on its layout
(2,190 s):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2179 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release run, with no check left out. It read ``build/txp/final.gds`` with the SHA-256
sum f0b0d33a356e8dfcbc16c8ce30a506b177b6646087f0a19b18ddd1965527e734. That GDS and the one of build B differ only in
the creation dates of the library and cell headers (2,688 bytes), read record by record.


What stays open
---------------

- The ECO gave two read clock roots a twin (``read_clock_root_0_twin`` and ``read_clock_root_3_twin``), as on route
  8. The delay cell ahead of each SRAM's clk1 inverter sits at the macro's clock pin, up to 270 um from the read
  latches, and it stretched those two root nets to 418 and 323 um of half perimeter, which reached 0.20 ns of
  clock slew at ss once routed. The worst clock pin stayed at 131.5 ps at tt. Run clock 1 tried the fix, and run
  route 10 built it clean with no twin (runs/route_tenth.rst).
- The ring_clk insertion delay is 5.20 ns at ss (mean). Run clock 1 breaks it down and moves the roots to their
  pins, which gave 4.57 ns on route 10.
- Density rules, SRAM timing at ss and ff, and the SRAMs' insides in LVS are not checked (README).
