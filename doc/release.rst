Santol-TXP releases
===================

Release 2.0.2 is release 2.0.1 laid out again with the antenna repair judged on the cells' real gate areas. Its
RTL, netlist, ports, pins, outline, register map and ID (0x54585002) are release 2.0.1's. Run route 17
(runs/route_seventeenth.rst) laid it out, and ``make signoff`` gave SIGNOFF PASS with signoff/txp.toml, with every
own check passing. The release run of the sign-off (``signoff run signoff/txp.toml --release``) on that layout gave
SIGNOFF PASS with nothing open. It read the layout ``build/txp/final.gds`` with the SHA-256 sum
37a54ca223a23ec094ae492087a4b73375160ae7ef1d7bce67a406d81078d7e3. Releases 1.0 to 2.0.1 stay signed off by their
own runs and rebuild at their own commits (README, releases table); release 2.0.1 rebuilt at commit 9241afb breaks
the antenna ratio on 86 nets measured on its GDS. Release 2.1 is deferred.

Release 2.0.2
-------------

What changed
~~~~~~~~~~~~

- The flow reads a run-time copy of the kit's cell LEF in which the diode cell's pin has no ``ANTENNAGATEAREA``
  (flow/kit.tcl). The kit's LEF gives it 0.4347 um2, though the cell draws no gate, so the antenna check and repair
  counted every diode as gate area, and release 2.0.1 kept nets whose metal over their real gates breaks the
  technology LEF's partial ratio. The SRAM LEF copies give every input pin 0.06 um2, as in release 2.0.1.
- ``make check-antenna-gds`` measures the partial ratios on the final GDS, layer by layer, with the metal and gates
  inside the SRAMs and cells, and is among the own checks.
- The route stage releases the tie cells' padding before its fill, as the ECO stage does, since the repair's
  diodes may land beside a spare island's tie cell.
- The layout is new: every stage ran again, from synthesis, on the same netlist.

Before and after
~~~~~~~~~~~~~~~~

Release 2.0.1 from run route 16 (its antenna figure from its rebuild at 9241afb), release 2.0.2 from run route 17
(sign-off, own checks and ``make timing-figures``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0.1
     - release 2.0.2
   * - antenna: nets over the ratio measured on the GDS
     - 86 (worst 5800 against 2948 on met3)
     - 0
   * - antenna diodes, jumpers, antenna buffers
     - 7,214 diodes
     - 10,175 diodes, 1,613 jumpers, 2 buffers
   * - ring_clk register arrival at ss: min, mean, max, skew
     - 3.083, 3.320, 3.557, 0.474 ns
     - 3.145, 3.331, 3.575, 0.431 ns
   * - clock power on the workload run (sign-off, tt)
     - 19.599 mW
     - 19.623 mW
   * - power on the workload run, tt (an estimate)
     - 156.33 mW
     - 156.45 mW
   * - setup, func, edge-triggered endpoints; shift
     - +1.250 ns; +6.512 ns
     - +1.355 ns; +6.515 ns
   * - SRAM read latches, largest time borrowed at ss, tt, ff
     - 2.281, 1.601, 1.318 ns
     - 2.302, 1.625, 1.325 ns
   * - hold, func and shift
     - +0.051 ns
     - +0.053 ns
   * - wire length
     - 4,284,163 um
     - 4,286,002 um
   * - cell area (sign-off)
     - 541,624 um2
     - 549,029 um2

Release 2.0.1
-------------

What changed
~~~~~~~~~~~~

- A queue's descriptors reach its three head slots in queue order. A read takes the next slot when it is granted,
  and a descriptor goes straight to the next slot whenever the descriptor SRAM holds none of the queue's unread
  descriptors, also while reads are in flight (Santol-TXP plan, section Memories). In release 2.0 such a
  descriptor went to the SRAM, and a short frame forwarded from the write stage could pass its last word through
  the egress mux before its descriptor arrived. Ring-out then sent the frame without ``rout_end`` and repeated
  the staging buffer's words, and the next frame was lost. Legal traffic with 2- or 3-word queued frames
  behind a drained backlog was enough.
- The bench's short run ends with backlog phases that fail on release 2.0's RTL and pass on this release's, and
  ``make prove-desc-queue`` proves the descriptor queue's read requests and slots.
- The layout is new: every stage ran again on the new netlist, with the same flow as release 2.0.

Before and after
~~~~~~~~~~~~~~~~

Release 2.0 from run route 15, release 2.0.1 from run route 16 (sign-off, own checks and ``make timing-figures``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.0.1
   * - ring_clk register arrival at ss: min, mean, max, skew
     - 3.113, 3.312, 3.557, 0.444 ns
     - 3.083, 3.320, 3.557, 0.474 ns
   * - the same at ff
     - 1.126, 1.217, 1.320, 0.194 ns
     - 1.124, 1.217, 1.346, 0.222 ns
   * - apb_clk register arrival at ss: min, mean, max, skew
     - 1.523, 1.640, 1.687, 0.163 ns
     - 1.501, 1.588, 1.694, 0.193 ns
   * - clock power on the workload run (sign-off, tt)
     - 19.988 mW
     - 19.599 mW
   * - power on the workload run, tt (an estimate)
     - 156.84 mW
     - 156.33 mW
   * - setup, func, edge-triggered endpoints
     - +0.707 ns
     - +1.250 ns
   * - setup, shift
     - +5.989 ns
     - +6.512 ns
   * - SRAM read latches, largest time borrowed at ss, tt, ff
     - 2.241, 1.627, 1.344 ns
     - 2.281, 1.601, 1.318 ns
   * - SRAM read latch margin at slow, typical, fast
     - 0.352, 0.280, 0.182 ns
     - 0.473, 0.321, 0.208 ns
   * - hold, func and shift
     - +0.090 ns
     - +0.051 ns
   * - wire length
     - 4,279,304 um
     - 4,284,163 um
   * - cell area, logic cells (sign-off)
     - 539,830 um2, 37,094
     - 541,624 um2, 37,124
   * - spare cells
     - 1,100 in 50 islands
     - 1,188 in 54 islands
   * - antenna diodes
     - 7,524
     - 7,214
   * - stage times, s: global placement, placement, tree, route, ECO, finish
     - 1,602, 307, 359, 4,561, 3,114, 122
     - 1,184, 190, 260, 2,348, about 2,800 (four attempts), 82

The spare islands follow the placement, so their names and places differ from release 2.0's, and the spare list
with the views gives them.

Release 2.0
-----------

What changed
~~~~~~~~~~~~

- The RTL carries release 1.2's change (RTL freeze of release 2.0: commit d58bc4f). Function, registers and ID are
  release 1.2's, and the testbench is release 1.2's. The IHP reference is synthesized from the same RTL, and its
  traces equal the sky130 netlist's on the throughput run (9,611 cycles, none different).
- The ring_clk tree is drawn by the tree stage (flow/cts.tcl) from the floorplan: a root at the pin, sector and
  branch drivers to 168 taps, cluster buffers and clock gates below them, each region sized to its slack. The route
  stage balances the taps on the global routes' parasitics, and the ECO stage balances the clusters on the routed
  layout's extraction (doc/plan.rst, Clock tree). The mean insertion delay at ss fell from 4.588 to 3.312 ns and the
  skew from 0.519 to 0.444 ns. ``apb_clk`` has a tree of its own by the same rules.
- 50 spare-cell islands, 1,100 cells in all (100 scan flip-flops with reset and 400 gates, with 600 tie cells),
  placed and fixed before the tree; listed in ``txp_spares.txt`` with the views (Santol-TXP integration notes, Spare
  cells).
- The ECO of release 1.2 is gone: the full build leaves no antenna diode without a net (7,524 diodes, each on a net
  with other pins), and every incremental global route of the repair stage writes its congestion report where the
  run record says.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2 from run eco 1's sign-off and ``make eco1-checks`` (which run eco 2 gave again), release 2.0 from run
route 15's sign-off, own checks and ``make timing-figures``. Setup is at ss_100C_1v60, hold at ff_n40C_1v95, clock
arrivals are at the registers of each clock from ``make clock-latency``, and cell counts are the own count of each
final database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - ring_clk register arrival at ss: min, mean, max, skew
     - 4.298, 4.588, 4.817, 0.519 ns
     - 3.113, 3.312, 3.557, 0.444 ns
   * - the same at tt
     - 2.398, 2.562, 2.732, 0.334 ns
     - 1.716, 1.843, 1.992, 0.276 ns
   * - the same at ff
     - 1.567, 1.678, 1.806, 0.238 ns
     - 1.126, 1.217, 1.320, 0.194 ns
   * - apb_clk register arrival at ss: min, mean, max, skew
     - 1.507, 1.627, 1.730, 0.223 ns
     - 1.523, 1.640, 1.687, 0.163 ns
   * - clock tree cells (root, sectors, branches, taps)
     - 204 (5,105 um2)
     - 363 (4,720 um2)
   * - balance and delay cells on the clock
     - 899 (4,584 um2)
     - 688 (4,409 um2), 240 of them from the ECO's balance
   * - cluster buffers, clock gates and their drivers
     - 1,834 (43,815 um2)
     - 2,076 (48,243 um2)
   * - clock power on the workload run (sign-off, tt)
     - 20.60 mW
     - 19.988 mW (goal: at most release 1.1's 20.5 mW)
   * - power on the workload run, tt (an estimate)
     - 156.51 mW
     - 156.84 mW
   * - setup, func, edge-triggered endpoints
     - +0.212 ns (u_regs.rsp_rdata[1]_reg/D)
     - +0.707 ns (u_add.add_ready[0]_reg/D)
   * - setup, shift
     - +6.142 ns
     - +5.989 ns
   * - SRAM read latches, largest time borrowed at ss, tt, ff
     - 2.158, 1.592, 1.325 ns
     - 2.241, 1.627, 1.344 ns
   * - SRAM read latch margin (latches closed before clk1) at slow, typical, fast
     - not in run eco 1's record
     - 0.352, 0.280, 0.182 ns
   * - hold, func and shift
     - +0.144 ns
     - +0.090 ns
   * - hold buffers
     - 2,881 (28,838 um2)
     - 3,142 (31,450 um2)
   * - clock-pin slew at tt
     - 113.45 ps
     - 112.0 ps
   * - static IR drop, VDD
     - 0.80% (14.3 mV)
     - 0.79% (14.3 mV)
   * - wire length
     - not in this table's sources
     - 4,279,304 um
   * - cell area (sign-off)
     - 522,641 um2
     - 539,830 um2
   * - cells in the final database (own count, fill, taps and diodes aside)
     - 49,562
     - 51,342, 1,100 of them spares
   * - stage times, s: global placement, placement, tree, route, ECO, finish
     - 1,616, 328, 293, 3,972, 3,101, 116 (release 1.1's build, on which release 1.2's ECO ran)
     - 1,602, 307, 359, 4,561, 3,114, 122

The hold buffers grew by 261. The plan expected fewer on the inputs, since the shorter tree carries less late
derate at ff: counted on each final database by tracing every hold buffer back through other hold buffers to its
driver (a query made once after run route 15, outside make), 318 of release 2.0's buffers lie on input port nets,
one on each of 318 ports, against 325 on 325 ports in release 1.2 (run eco 2's database). The other 2,824 (release
1.2: 2,556) lie on paths inside the block; why those grew was not analysed. Hold slack at ff is +0.090 ns
against +0.144 ns.

Release 1.2
-----------

Release 1.2 is release 1.1's routed block with one change to the specification, made as an ECO on release 1.1's
final database: the CONTROL register at 0x00C with bypass_disable in bit 0, and ID 0x54585002. In run eco 1
(runs/eco_first.rst) the sign-off of release 1.2's configuration gave SIGNOFF PASS on the ECO'd layout and wrote
its record. In run eco 2 (runs/eco_second.rst), one ``make signoff`` from a clean clone of commit 6130ceb built
releases 1.1 and 1.2 again, to the same databases, and gave SIGNOFF PASS on both configurations, with every own
check on both layouts passing; the release run of release 1.2's configuration gave SIGNOFF PASS with nothing open.
It read the layout with the SHA-256 sum c9ea8397465c8e60f59be35f8f7908c6273cddd3ee00e9838d2dc0cd1d0a6726. The
commands and files named in this section are those of commit 6130ceb; the head no longer has them.

What changed
~~~~~~~~~~~~

- CONTROL at 0x00C, RW, reset value 0 (ring reset). While bypass_disable (bit 0) is 1, no frame is sent through
  the cut-through bypass: every transit frame goes to its queue by its class. The other bits read as 0. When a
  write takes effect, what a frame in progress does and what each reset does to the bit are in the Santol-TXP
  interface, section Registers.
- ID reads 0x54585002 (release 1.1: 0x54585001).
- With the bit at 1, a transit frame that enters an empty queue while ring-out is idle leaves 6 cycles after it
  entered when no add is eligible at that boundary (bench figure ``queued_first_word_cycles``), and otherwise waits
  in the band order (interface, section Ring-out). With the bit at 0 the cut-through bound of at most 8 cycles
  holds, as in release 1.1.
- Ports, pins, outline, layers, clocks, constraints and the views' formats are those of release 1.1.

The RTL change is eco/eco1_rtl.patch and the testbench change eco/eco1_bench.patch, which make applies to a copy of
rtl/ and tb/ under build/eco1/src. Nothing under rtl/ or tb/ changed, so ``make views`` still rebuilds release 1.1
and signoff/txp.toml still signs it off. The ECO stage is described in runs/eco_first.rst.

Cells
~~~~~

The bounds of the ECO's goals come from the full fan-in cones of the five changed register inputs
(u_ingress.bypass_open_reg, u_ingress.byp_hold_reg, u_regs.read_error_reg, u_regs.rsp_rdata[0]_reg,
u_regs.rsp_rdata[1]_reg) and of the two new registers' data inputs, as flow/eco1.tcl reports them
(build/eco1/txp/eco1.rpt):

- In the patched netlist the cones hold G = 291 gates and R = 2 registers on N = 392 nets, up to registers, macros
  and ports. Every copied cell is one of them. Each tap buffer joins one cut point, a net of the cones, to the
  copy, so there are at most N of them. The repair of the new logic (repair_design in the ECO stage) and the frozen
  repair stage (antenna diodes and buffers, slew and hold buffers) add cells on new and rerouted nets; the goal
  allows them at most two for each net of the cones, 2N. This last part is a budget, not a property of the cones.
  cells_added is bounded by G + R + N + 2N = 1,469.
- In release 1.1's database the old cones of the same five inputs hold 271 cells, up to registers, latches, clock
  gates, macros and ports, with the flow's buffers inside them. A cell removed by the ECO has no load left once the
  five inputs are driven from the copy, so it lies in these cones: cells_removed is bounded by 271. The stage
  report counts removed cells outside the old cones (0).
- cells_moved is 0: the stage locks every existing cell around legalization and stops if one moves.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, [frozen])
     - bound
     - release 1.2
   * - cells_added
     - 1,469
     - 490
   * - cells_removed
     - 271
     - 127
   * - cells_resized
     - recorded
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - recorded
     - 1,142

The 490 added cells are 285 copied gates, the two new scan flip-flops (sdfrtp_1 and sdfrtp_4), 99 tap buffers
(buf_2) and 104 buffers that repair_design put on the new nets. That is the ECO stage's own count; the frozen
repair stage then mended the 85 antenna nets of the routed ECO with 129 diodes in two rounds (126 and 3), which
sign-off's cells_added does not count. The ECO stage itself rerouted the 181 nets whose pins changed, with the six
nets of one cell whose pin had no access point; sign-off's count of rerouted nets, 1,142, also takes in the nets
whose wires the router moved while it routed those. Six antenna diodes of removed nets stay in place, unconnected:
removing them made the repair stage's antenna repair crash (runs/eco_first.rst).

Before and after
~~~~~~~~~~~~~~~~

Both columns are from sign-off runs on the layouts: release 1.1 from route 11 (which run eco 1's rebuild of release
1.1 gave again to the last digit), release 1.2 from run eco 1. Setup is at ss_100C_1v60, hold at ff_n40C_1v95;
clock arrivals are from ``make clock-latency`` (``make eco1-checks`` for release 1.2) at ss.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, edge-triggered endpoints
     - +1.040 ns (u_egress.slice_select[4]_reg/D)
     - +0.212 ns (u_regs.rsp_rdata[1]_reg/D, from u_regs.read_count[0]_reg, through the copied read multiplexer)
   * - setup, shift
     - +6.242 ns (ring_rst_n to a clock gate's GATE, bounded by set_max_delay); clocked paths +15.198 ns
     - +6.142 ns (the same path); clocked paths +15.176 ns
   * - SRAM read latches, largest time borrowed
     - 2.158 ns at ss (5.403 ns allowed), 1.592 ns at tt, 1.325 ns at ff
     - 2.158 ns at ss (5.398 ns allowed), 1.592 ns at tt, 1.325 ns at ff
   * - hold, func and shift
     - +0.144 ns
     - +0.144 ns
   * - slew and capacitance at ss, tt and ff
     - no pin over; worst slew 1.340 ns at ss (1.5 allowed)
     - no pin over; worst slew 1.338 ns at ss
   * - clock-pin slew at tt
     - 113.455 ps, none of 8,227 pins over 150
     - 113.45 ps, none of 8,229 pins over 150
   * - static IR drop, VDD and VSS
     - 0.80% (14.3 mV), 0.77% (13.8 mV)
     - 0.80% (14.3 mV), 0.77% (13.8 mV)
   * - power on the workload run, tt (an estimate)
     - 156.32 mW (84.32 mW from the Liberty views, 72 mW added for the SRAMs)
     - 156.51 mW (84.51 mW from the Liberty views, 72 mW added for the SRAMs)
   * - ring_clk register arrival at ss: min, mean, max, skew
     - 4.303, 4.573, 4.791, 0.489 ns (8,138 registers)
     - 4.298, 4.588, 4.817, 0.519 ns (8,140 registers)
   * - apb_clk register arrival at ss: min, mean, max, skew
     - 1.506, 1.629, 1.741, 0.235 ns (run eco 1's rebuild)
     - 1.507, 1.627, 1.730, 0.223 ns
   * - timed and excepted endpoints
     - 41,931 and 6,912
     - 41,943 and 6,916
   * - cells: synthesized; logic cells by sign-off's count
     - 38,466; 36,696
     - 38,866; 37,094
   * - utilization (layout targets check)
     - 46.9%
     - 47.0%
   * - scan chains
     - 994 and 995 flops
     - 994 to 997 flops (0.30%)
   * - DRC, LVS, antenna
     - 0 markers, clean, 0 nets
     - 0 markers, clean, 0 nets

The worst edge-triggered setup path of release 1.2 ends on one of the five changed inputs: the copied logic sits
where the ECO stage found free sites, with a tap buffer at each cut point, so it is slower than what it replaced. The
frozen repair stage repairs setup only where slack is negative, so it left the path as it was.

Release 1.1
-----------

Release 1.1 is the routed sky130 block of run route 11, built by ``make signoff`` from a clean clone of commit
c04becf, with its views for chip integration and the IHP reference netlist. That run gave SIGNOFF PASS on txp, and
the release run of the sign-off (``signoff run signoff/txp.toml --release``) on the same layout gave SIGNOFF PASS
with nothing open. The release run read the layout ``build/txp/final.gds`` with the SHA-256 sum
6bf16fbd035f8f6df8acd1c26231bdb3d6de4655b4f9718d23284c64baf83365. A rebuild writes the same GDS but for the
creation dates in the library and cell headers, so its sum differs. The GDS of run route 10 differed from it in
those 2,688 bytes alone.

Release 1.1 replaces release 1.0 (run route 9, commit 98607eb). Its clock tree stage places each clock's root
buffer at its pin and gives each SRAM read clock delay cell a feed buffer of its own (runs/clock_first.rst): the
mean ring_clk insertion delay at ss fell from 5.202 to 4.573 ns, the ECO gave no clock buffer a twin, and the worst
clock pin at tt fell from 131.5 to 113.5 ps. The ports, pins, outline, views and their formats are as in
release 1.0.

Run eco 1 rebuilt release 1.1 on a new machine from a clean clone of commit ce5027c (``make views``), whose flow for
release 1.1 is that of c04becf: ``signoff run signoff/txp.toml`` on that layout gave SIGNOFF PASS, with every
figure of the record equal to route 11's, and every own check passed.

Contents
--------

At the head, ``make views`` (which runs ``make finish`` first) rebuilds release 2.0.1's views into
``build/txp/views/``. No view is committed, since the flow rebuilds each one from the committed files. Releases 1.1
and 1.2 had the same set of views less the spare list, built at their own commits:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout with the SRAMs streamed in
     - ``txp.gds``
     - flow/finish.tcl, flow/backend_layout.py (KLayout)
   * - abstract
     - ``txp.lef``
     - flow/finish.tcl (OpenROAD ``write_abstract_lef``, keep-out cut out of the obstructions)
   * - timing models, ss, tt and ff
     - ``txp_ss_100C_1v60.lib``, ``txp_tt_025C_1v80.lib``, ``txp_ff_n40C_1v95.lib``
     - flow/finish.tcl, one corner a session, from the functional constraints without driving cells
   * - netlist, and with supply pins
     - ``txp.v``, ``txp_supply.v``
     - flow/finish.tcl
   * - parasitics, ss, tt and ff
     - ``txp_ss_100C_1v60.spef``, ``txp_tt_025C_1v80.spef``, ``txp_ff_n40C_1v95.spef``
     - flow/finish.tcl (OpenRCX with the kit's rules)
   * - constraints, functional and scan shift
     - ``txp.sdc``, ``txp_shift.sdc``
     - flow/finish.tcl, port budgets resolved against this layout, standalone
   * - spare cells (release 2.0)
     - ``txp_spares.txt``
     - flow/finish.tcl, each spare and tie cell's name, kit cell and centre
   * - IHP reference netlist and constraints
     - ``ihp/txp_ihp.v``, ``ihp/txp_ihp.sdc``
     - flow/ihp/ (synthesis), flow/views_ihp.tcl (constraints written standalone)

The views are then read back in a fresh session each (flow/views_abstract.tcl, flow/views_timing.tcl,
flow/views_ihp.tcl), and the target fails on any that does not read back. Release 2.0's abstract, from its MACRO
line to its obstructions (pins and outline), is byte for byte the one that run eco 2 built for release 1.2 (a
comparison of the two files, made once after run route 15; make does not repeat it). Release 2.0.1's abstract was
not compared with release 2.0's, since release 2.0's build was not at hand; its pins, outline and layers pass the
layout targets check. How to place, connect and time
the block is in the Santol-TXP integration notes.

Rebuilding
----------

.. code-block:: text

    make views          # release 2.0.1: the layout from synthesis to GDS, then every view and its read-back
    make signoff        # the same, then sign-off of the layout and of the IHP netlist, and the own checks
    make clock-latency  # insertion delay and skew at ss, tt and ff, held to 3.50 ns mean and 0.50 ns skew
    make timing-figures # worst edge-triggered setup per mode and largest latch borrow per corner

The stages up to placement run at 8 threads and the later ones, the ECO's among them, at a fixed 6. Release 1.1
rebuilds with ``make views`` at commit c04becf, release 1.2 with ``make eco1-views`` at commit 6130ceb and release
2.0 with ``make views`` at commit ada795a.

Known limits
------------

- The SRAMs have a typical timing view only, so timing through them at ss and ff, their power and the IR drop are
  estimates.
- Density rules are not checked by the sign-off deck, and the block has no metal fill.
- LVS compares the block with the SRAMs as black boxes.
- The IHP reference has no layout.
- The ring_clk insertion delay at ss (mean) is 3.32 ns in release 2.0.1 and 3.31 ns in release 2.0, against 4.57 ns in release 1.1 and 4.59 ns in
  release 1.2; the chip tree must match the release that it places (integration notes, Clocks).
- Release 1.2 leaves six antenna diodes of removed nets in place with no connection (runs/eco_first.rst); release
  2.0 has none.
- No metal-only ECO has been made with the spare cells yet. Release 2.1's ECO was written for release 2.0's
  database and has not routed clean; it is deferred.
- A CONTROL write cut by an APB reset is tested by the patched bench's ``reset_apb`` run from commit 99639f9 on
  (Santol-TXP verification, Release 1.2 bench), on the patched RTL and on this release's netlist (gatesim). The
  full sign-off runs of release 1.2 named above ran the bench before that commit; run route 15's sign-off ran it on
  release 2.0's RTL and netlist.
