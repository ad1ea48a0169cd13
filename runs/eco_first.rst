ECO 1: the CONTROL register on release 1.1's routed database
=============================================================

Run "eco 1" made the release 1.2 change (CONTROL at 0x00C with bypass_disable, ID 0x54585002) as an ECO on the
final database of release 1.1, with the stages of flow/eco1.mk. This record gives the attempts that shaped the
stage, in the order met, and the run that release 1.2 was built with.

Method
------

- ``make eco1-source`` copies rtl/ and tb/ to build/eco1/src and applies eco/eco1_rtl.patch and
  eco/eco1_bench.patch. Nothing under rtl/ or tb/ changes.
- ``build/eco1/txp/synth.v``: the frozen synthesis script (flow/synth.tcl) on the patched copy.
- ``build/eco1/txp/compare.txt``: flow/eco1_compare.tcl proves the patched netlist against release 1.1's
  synthesized netlist with Yosys (equiv_make, equiv_induct), register names matching, and lists what it could not
  prove.
- ``build/eco1/txp/route.odb``: flow/eco1.tcl on release 1.1's final.odb. It reads both netlists, takes the
  unproven nets and the new registers, marks every net that they reach through logic as suspect, and drives each
  register, latch, clock gate and macro input on a suspect net from a copy of its cone in the new netlist. A named
  net of both netlists that is not suspect is a cut point: the copy reaches it through a tap buffer of its own. The
  two new flip-flops become scan flip-flops, take their clock, reset and scan enable from the nearest buffer of
  each tree, and go into the nearest chain between two ring_clk flops. Cells left without a load are removed, their
  antenna diodes stay in place unconnected. The new cells are placed at the centre of their pins and legalized
  with every existing cell locked (the stage stops if one moves), only the nets whose pins changed lose their
  wires, and global and detailed routing run incrementally. A detailed route that stops on a pin without an access
  point (DRT-1231) is run again with that cell's nets routed afresh, up to eight times.
- ``build/eco1/txp/final.odb``: release 1.1's own repair stage (flow/eco.tcl, unchanged) on the ECO's routed
  database, then the frozen finish stage and the views, each read back.

Attempts
--------

Attempts 1 to 5 ran on the development build of commits 08e9bf9 and ce5027c, on a release 1.1 database built by
the frozen flow. Their logs were on a machine that has since been replaced, so only the figures that the stage
printed and that were written down then are given. Attempts 6 and 7 ran on the new machine, in the build of run
eco 1 (below).

1. The first stage copied only the cones of the nets that the comparison left unproven. That is unsound: the
   induction takes each unproven net as equal where it feeds other logic, so a register whose input depends on a
   changed net through proven logic kept its old cone. The stage now marks everything that the unproven nets and
   the new registers reach as suspect and copies the cone of every register input on a suspect net.
2. Detailed routing stopped with DRT-1231 on a pin without an access point, on a cell beside a new one whose
   wires had been left alone. The make rule now adds that pin to eco1_no_access.txt and runs the stage again with
   the nets of its cell rerouted too.
3. The first routed ECO had setup at -6.524 ns, 395 slew and 86 capacitance misses and 70 antenna nets: the copied
   gates kept the sizes that synthesis gave them for no wire, and each cut point drove gates across the die. Each
   cut point now reaches the copy through a tap buffer, and repair_design sizes and buffers the new logic with
   every existing net and every existing cell without a pin on a new net marked dont_touch (a dont_touch load pin
   on a new net stopped repair_design with RSZ-3006).
4. repair_timing on placement estimates resized 202 existing cells in spite of their dont_touch flag, and
   legalization then left 38 overlaps. Timing repair is left to the frozen repair stage on extracted wires, and an
   existing cell that changed master gets its own back before legalization.
5. Removing the diodes of removed nets made the frozen repair stage's repair_antennas crash (a segmentation fault
   in its diode placement): it names a new diode by the count of those that exist (6,383, numbered densely), so
   after a removal it took a name in use. The diodes now stay in place, unconnected.

6. The machine was then replaced, so release 1.1 was built again from a clean clone (below). A trial of the
   stage of commit bd75756 on release 1.1's routed database before its repair stage (route.odb, standing in for
   final.odb while that was built), with ``signoff run signoff/txp_eco1.toml --only frozen,structure,equiv,goals``
   on the result, failed structure with 99 combinational loops, one through each tap buffer, and equiv on the
   seven changed registers. The nearest-copy step counted the tap buffers among a net's buffered copies, so each
   tap took its own output as its input. From commit 4f3c954 only release 1.1's buffers make copies.
7. With the loops gone, the taps, placed at the centre of their pins, hung long stubs on existing nets, which the
   repair of the new logic leaves alone: on release 1.1's final database the placement estimate read 336 slew and
   53 capacitance misses after that repair. From commit f5c1f3d each tap stands beside the driver of the net that
   it taps, and the same estimate reads none (release 1.1's final database alone reads none either, in a session
   of its own with estimate_parasitics -placement).

The stage of commit ce5027c gave, on the earlier build: 456 cells added (287 copied gates, 99 tap buffers, 70 repair
buffers), 127 removed, 6 diodes left unconnected, 124 nets rerouted, chains of 997, 995, 995, 995, 995, 995, 994
and 994 flops, with bypass_disable_reg and read_source[11]_reg in chain 0 at positions 557 and 558. The frozen
repair stage on it started from setup 0.000 ns (the read latches), hold +0.144 ns, no slew or capacitance miss and
54 antenna nets; it was cut off with the machine.

Run eco 1
---------

The machine was new, so nothing was built. A clean clone of commit ce5027c rebuilt release 1.1 with ``make views``
(exit 0, all 12 read-back checks passed). Its stage reports repeat route 11's: the clock tree's arrivals (ring_clk
registers at ss 4.613 to 4.936 ns, mean 4.753 ns, before routing), global overflow 0, 0 detailed routing violations
and 0 antenna nets after three rounds, and the repair stage's before and after lines. ``signoff run
signoff/txp.toml`` on that layout gave SIGNOFF PASS (30 checks, 2,241 s at 4 cores) with every figure of the
record equal to route 11's, and every own check on it passed (``make own-checks``), with the IHP netlist runs.

The clone was then brought forward to each later commit with ``git pull`` (the frozen stages stayed up to date,
since none of their inputs changed), and the ECO's stages ran in it with ``make eco1-views``: first at bd75756,
stopped by hand once the trial above showed the loops, then at 4f3c954, stopped once the taps' slew estimate was
read, and to the end at f5c1f3d. The comparison of the two netlists (783 s) proved 12,091 equivalence points and
left 271 unproven, of which four changed nets remain once the macro outputs (free in the comparison) are set
aside. The ECO stage needed two attempts: the first stopped on a pin without access
(u_ingress.u_group_table.g_entry[25].g_used.addr[0]_reg/RESET_B), and the second, with that cell's six nets
routed afresh, passed (599 s).

.. code-block:: text

    eco1: 4 changed nets, 2 new registers: u_regs.bypass_disable_reg {u_regs.read_source\[11\]_reg}
    eco1: 12 suspect nets, 5 register inputs to drive from the new netlist
    eco1: new cones 291 gates on 392 nets, old cones in release 1.1's database 271 cells
    eco1: 386 cells copied, 127 cells without loads removed, 6 of their diodes left unconnected
    eco1: u_regs.bypass_disable_reg placed in chain 0 at position 557, before u_drop.drop_data\[102\]_reg
    eco1: u_regs.read_source\[11\]_reg placed in chain 0 at position 558, before u_drop.drop_data\[102\]_reg
    eco1: 0 existing cells given their own master back
    eco1: placed estimate: setup -5.690 ns, hold -0.319 ns, 0 slew, 0 capacitance
    eco1: 181 nets with changed pins lose their wires, 490 new nets
    eco1: 490 cells added (386 copied), 127 removed, 181 nets rerouted, 490 new, chain lengths 997 995 995 995 995 995 994 994
    eco: before: setup 0.000 ns (0 endpoints), hold 0.144 ns (0 endpoints), 0 slew, 0 capacitance, 85 antenna nets
    eco: 0 detailed routing violations after 2 antenna rounds, 0 antenna buffers, 0 slew buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.144 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets

The 386 copied cells are 285 gates, the two new scan flip-flops (sdfrtp) and 99 tap buffers (buf_2); the other 104
added by the stage are repair_design's buffers on the new nets. The setup figure at the placement estimate is that
of existing paths, which the estimate reads short; once routed and extracted, the repair stage read setup 0.000 ns
(the SRAM read latches, which borrow) and hold +0.144 ns, as on release 1.1, and had only antenna nets to mend. It
took 1,742 s. The finish stage (159 s) wrote the GDS and views, and ``make eco1-views`` read all 12 back. Its
comparison of the abstract with release 1.1's then stopped on a shell error (the recipe used bash's process
substitution, which /bin/sh does not have); from commit 2a3692b it compares files written apart, and fails on a pin
moved by 0.1 um (add_class[0] in a damaged copy of the abstract) and on an abstract without pins.

Sign-off
--------

``signoff run signoff/txp_eco1.toml --record -j 8`` ran in the clone at commit 8adda74 on the layout above, beside
the read-back of the views and the own checks (2a3692b and 779563b changed only flow/eco1.mk while it ran):

.. code-block:: text

    PASS  structure    7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  gatesim      24 of 24 items passed, 580 s
    PASS  lvs          11 of 11 items passed, 1607 s
    PASS  drc          3 of 3 items passed, 2778 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen check found no change to ports, pins, pin order, outline or the placement of any start cell but the 127
removed ones, which the configuration lists; cells_added 490 (bound 1,469), cells_removed 127 (bound 271),
cells_resized 0, cells_moved 0, nets_rerouted 1,142. equiv proved all 8,227 registers' next states, 307 outputs
and 523 macro inputs equal to the patched RTL's synthesis. The worst edge-triggered setup at ss is +0.212 ns
(u_regs.rsp_rdata[1]_reg/D), hold at ff +0.144 ns, power 156.51 mW, IR drop 0.80% and 0.77%.

``make eco1-checks`` then passed every own check on the ECO'd layout:

.. code-block:: text

    xprop: PASS rtl
    xprop: PASS txp
    traces: 9611 cycles compared, 8886 ring-out words, 499 drop words, 0 cycles differ
    sram_latch: PASS at slow, typical, fast
    SCAN PASS 8 chains, 1253 shift cycles
    PASS utilization                  47.0% (target 46% +- 2), 104698 cells and taps, 9 macros, 399951 fill left out
    PASS scan_chains                  lengths [997, 995, 995, 995, 995, 995, 994, 994], longest 0.30% over shortest (5% allowed), lockup latches 2, 0 problems []
    IHP setup at slow_1p08V_125C: WNS 4.873 ns, TNS 0.000 ns, 0 unmapped, 0 unconstrained
    ring_clk  registers    8140     4.298  4.588  4.817  0.519     2.398  2.562  2.732  0.334     1.567  1.678  1.806  0.238

xprop ran the patched RTL and the ECO'd netlist, and traces compared the ECO'd netlist with the IHP netlist of the
patched RTL on the patched bench's throughput run. Its first start, before commit 779563b, went through
own-checks' recursion, which does not pass make's -o options down: make began to rebuild the frozen stages in the
ECO's folder from its synthesis, and was stopped at global placement, before any stage that the ECO's databases
come from. The IHP netlist runs of the patched RTL (txp_ihp_eco1: lock, design, bench and size; the early run)
gave SIGNOFF PARTIAL with every check passing.

The release run, ``signoff run signoff/txp_eco1.toml --release -j 12`` on the same layout, started once the
record was written:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2384 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS txp_eco1: 31 passed; not applicable: rebuilt, levels, faults

What is not done
----------------

- One ``make signoff`` of one commit from a clean clone, which would run all of the above in one command, has not
  been run for release 1.2. The runs here ran one by one in a clone brought forward from commit to commit.
- The six unconnected antenna diodes of removed nets stay in the layout. LVS and DRC pass with them.
- ``global_route -end_incremental -congestion_report_file`` in the frozen repair stage wrote its report to a file
  with a one-character control name in the clone's root, not to the path given; the stage's own results are
  unaffected. The ECO stage's congestion report did not appear either, so its global routing overflow is not known
  from a report.
