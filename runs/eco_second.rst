Sign-off of both releases from a clean clone of 6130ceb
=======================================================

Run "eco 2" is ``make signoff`` from a clean clone of commit 6130ceb: it rebuilds release 1.1's database and signs
it off, runs the ECO of release 1.2 on that database with its views and its sign-off, and runs every own check on
both layouts. As the Makefile starts it, release 1.1's sign-off ran beside the ECO's stages. It took 17,957 s and
ended with status 0. The release run of release 1.2 ran on the same layout, beside the last part of that
command.

Build
-----

Release 1.1's stages ran as in run eco 1 (synthesis 38 s, global placement 1,616 s, routing 3,972 s with three
antenna rounds, the repair stage 3,101 s with one pin without access point at its first attempt, finish 116 s),
and ``make views`` read back all 12 views. The ECO's stages followed: the patched RTL's synthesis (48 s), the
comparison of the two netlists (847 s: 12,091 points proven, 271 unproven), the ECO stage (859 s, again with one
pin without access at its first attempt, u_ingress.u_group_table.g_entry[25].g_used.addr[0]_reg/RESET_B, whose
cell's six nets the second attempt routed afresh), its repair stage (1,393 s) and finish (104 s). ``make
eco1-views`` read back all 12 views of release 1.2 and found its abstract's pins and outline equal to release
1.1's.

Every stage database of both releases equals run eco 1's (MD5 sums): the 14 of release 1.1 from floorplan.odb to
final.odb, and route.odb, eco_round.odb and final.odb of the ECO. The two GDS files have the same records as run eco 1's, and
differ only in the library header and the 447 and 446 cell headers (BGNLIB and BGNSTR), which hold the creation
dates. So the build repeats from a clean clone, and every
figure of run eco 1's sign-off runs holds for this layout.

.. code-block:: text

    route: global overflow 0
    route: 0 detailed routing violations, 0 antenna nets after 3 repair rounds
    eco: after: setup 0.000 ns (0 endpoints), hold 0.144 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets
    views: 12 read-back checks passed in build/txp/views_check
      Of those cells 12091 are proven and 271 are unproven.
    eco1: 386 cells copied, 127 cells without loads removed, 6 of their diodes left unconnected
    eco1: 490 cells added (386 copied), 127 removed, 181 nets rerouted, 490 new, chain lengths 997 995 995 995 995 995 994 994
    eco: after: setup 0.000 ns (0 endpoints), hold 0.144 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets
    views: 12 read-back checks passed in build/eco1/txp/views_check
    eco1: LEF pins and outline equal release 1.1's (653 pins)

Sign-off
--------

``signoff run signoff/txp.toml`` started once release 1.1's views were read back and ran beside the ECO's stages
(2,585 s). ``signoff run signoff/txp_eco1.toml`` started once release 1.2's views were read back (2,497 s). Neither
was given -j. The two results:

.. code-block:: text

    PASS  lvs          11 of 11 items passed, 1402 s
    PASS  drc          3 of 3 items passed, 2494 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS txp_eco1: 31 passed; not applicable: rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2583 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both records are those in runs/signoff.csv: release 1.1's was written on route 10's layout, release 1.2's on run
eco 1's, and every figure of each held within the record check's bounds. Release 1.2's run thus shows setup slack
0.000 ns at ss (the SRAM read latches, which borrow), hold +0.144 ns at ff, power 156.51 mW, 41,943 timed
endpoints of which 6,916 are excepted, and the [frozen] goals met: no start cell moved, 490 cells added and 127
removed. Its bench ran the patched bench as it stood at 6130ceb.

The four IHP netlist runs (txp_ihp and txp_ihp_eco1: lock, design, bench and size; the early run on each netlist)
gave SIGNOFF PARTIAL with every check that they run passing. Every own check passed on both layouts (``make own-checks``
on release 1.1, ``make eco1-checks`` on release 1.2), with the figures of run eco 1 and route 11:

.. code-block:: text

    release 1.1
    xprop: PASS rtl
    xprop: PASS txp
    traces: 9611 cycles compared, 8886 ring-out words, 499 drop words, 0 cycles differ
    sram_latch: PASS at slow, typical, fast
    SCAN PASS 8 chains, 1251 shift cycles
    PASS utilization                  46.9% (target 46% +- 2), 104206 cells and taps, 9 macros, 400047 fill left out
    layout_targets: all 3 targets met
    setup_wns_ns 4.873

    release 1.2
    xprop: PASS rtl
    xprop: PASS txp
    traces: 9611 cycles compared, 8886 ring-out words, 499 drop words, 0 cycles differ
    sram_latch: PASS at slow, typical, fast
    SCAN PASS 8 chains, 1253 shift cycles
    PASS utilization                  47.0% (target 46% +- 2), 104698 cells and taps, 9 macros, 399951 fill left out
    PASS scan_chains                  lengths [997, 995, 995, 995, 995, 995, 994, 994], longest 0.30% over shortest (5% allowed), lockup latches 2, 0 problems []
    setup_wns_ns 4.873

Clock arrival of release 1.2 (ns), from ``make eco1-checks``:

.. code-block:: text

    clock     pins        count    ss min   mean    max   skew    tt min   mean    max   skew    ff min   mean    max   skew
    ring_clk  registers    8140     4.298  4.588  4.817  0.519     2.398  2.562  2.732  0.334     1.567  1.678  1.806  0.238
    ring_clk  sram clk0       9     4.331  4.530  4.639  0.308     2.476  2.562  2.622  0.145     1.634  1.684  1.723  0.089
    ring_clk  sram clk1       9     5.053  5.154  5.347  0.295     2.879  2.944  3.065  0.186     1.930  1.971  2.047  0.116
    apb_clk   registers      89     1.507  1.627  1.730  0.223     0.841  0.897  0.932  0.092     0.562  0.596  0.624  0.062

Release run
-----------

``signoff run signoff/txp_eco1.toml --release -j 4 --out build/signoff/txp_eco1.release`` ran on release 1.2's
layout in the same clone. It started eight minutes after that layout's plain sign-off run and ran beside it
(2,445 s), since neither changes the layout:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2442 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS txp_eco1: 31 passed; not applicable: rebuilt, levels, faults

It read ``build/eco1/txp/final.gds`` with the SHA-256 sum
c9ea8397465c8e60f59be35f8f7908c6273cddd3ee00e9838d2dc0cd1d0a6726.

The new bench phase on the ECO'd netlist
----------------------------------------

Commit 99639f9, after this run's commit, adds a CONTROL write cut by an APB reset to the patched bench's
``reset_apb`` run (Santol-TXP verification, Release 1.2 bench). ``signoff run signoff/txp_eco1.toml --only
lock,design,bench,gatesim -j 4`` with that bench, on the ECO'd database of run eco 1, whose final.odb has the same MD5 sum as this
run's, passed:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 35 s
    PASS  gatesim      24 of 24 items passed, 213 s
    SIGNOFF PARTIAL txp_eco1 (not signed off): 4 passed

What is not done
----------------

- The six unconnected antenna diodes of removed nets stay in release 1.2's layout. LVS and DRC pass with them.
- The worst edge-triggered setup slack of release 1.2 at ss is +0.212 ns (u_regs.rsp_rdata[1]_reg/D), against
  +1.040 ns in release 1.1; the ECO's repair stage mends setup only where it is negative.
- The full sign-off run of release 1.2 ran the patched bench of 6130ceb. The phase added in 99639f9 has run on the
  patched RTL (bench, mutants and coverage) and on the ECO'd netlist (gatesim), not in a full sign-off run.
- The ring_clk insertion delay (mean 4.59 ns at ss in release 1.2) and the branch drivers of run clock 2 stay as
  they were.
