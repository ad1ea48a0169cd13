Santol-TXP plan
===============

Santol-TXP is the transit path of the 10G RPR (IEEE 802.17) ring MAC, one block per ringlet. It is ported from IHP
SG13G2 to sky130 (sky130_fd_sc_hd) at 80 MHz and laid out flat with nine SRAM macros. The IHP build stays as a
synthesized reference. What the block does at its ports is in the interface note. This plan gives the structure,
the memories, the clocking, the floorplan and the budgets behind it.

Data flow
---------

Ring words enter on the west edge and are checked and classified by the ingress. A forwarded frame takes the
cut-through bypass when the transit path is empty, and otherwise goes to the primary queue (classes A0 and A1) or
the secondary queue (B and C). The egress at the east end chooses at every frame boundary among the primary queue,
the secondary queue and the two add staging groups, and drives ring-out. Strip and copy frames go to the drop port
in the southwest with a fixed delay and a frame check.

One word is 16 bytes, and every port moves one word per cycle. At 80 MHz that is 10.24 Gb/s of raw word rate. An
N-byte frame takes ceil(N/16) cycles with no idle cycle between frames, so the payload rate of OC-192c (9.6 Gb/s) is
carried for frames of 225 bytes and up.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - txp_ingress
     - ring-in register, parity, TTL, station match, HEC check and rewrite, verdict, close rule, bypass-open bit,
       route to bypass, queue or drop
   * - txp_group_table
     - GROUP_ENTRIES x 48-bit table in flip-flops, parallel match over two stages, written over APB
   * - txp_crc32
     - 128-bit parallel CRC-32 with byte enables at both ends of the covered bytes
   * - txp_drop_port
     - drop stream with a fixed delay that aligns ``drop_fcs_err`` with the end word
   * - txp_queue
     - write stage, pointers, occupancy, admission, read pipeline, read capture, staging buffer with write
       forwarding (two instances)
   * - txp_desc_queue
     - descriptor rings in the descriptor macro, three head slots for each queue
   * - txp_add_port
     - add input register, class A and class B/C staging buffers, ready bits
   * - txp_egress
     - arbiter, bypass staging, 144-bit egress mux, ring-out register
   * - txp_regs
     - ring-domain registers and counters
   * - txp_apb
     - APB slave in the ``apb_clk`` domain and the request/acknowledge crossing
   * - wrappers
     - txp_sram_256x32, txp_sram_512x32, txp_clock_gate, txp_clock_inv (one file per kit), txp_sync,
       txp_reset_sync

Cut-through pipeline
--------------------

Cycle 0 is the edge at which ``rin_start`` is sampled.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - ring-in register at the west edge
   * - 1
     - parity, TTL, da and sa against the station address, first half of the group match, word 1 in the ring-in
       register
   * - 2
     - group match reduced, HEC checked, new HEC for the decremented TTL, bypass-open bit read
   * - 3
     - verdict register, bypass or queue committed
   * - 4
     - bypass transport register near the middle of the die
   * - 5
     - egress mux
   * - 6
     - ring-out register at the east edge

The latency is 6 cycles against the bound of 8, which leaves two stages for the floorplan to add.

The close rule replaces a frame's last received word by the filler end word. When ``rin_start`` closes a frame, the
word before it is still one stage ahead in the ingress pipeline, so the ingress rewrites that word in place and the
new frame keeps its own slot. No destination has to find a spare cycle for the filler, which matters for the bypass
and the drop port because neither can stall.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - sky130
     - IHP
   * - P0 to P3
     - primary queue, 256 x 128 bits
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - RM_IHPSG13_2P_256x32_c2_bm_bist
   * - S0 to S3
     - secondary queue, 512 x 128 bits
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - RM_IHPSG13_2P_512x32_c2_bm_bist
   * - D
     - descriptors, words 0 to 255 primary, 256 to 511 secondary
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - RM_IHPSG13_2P_512x32_c2_bm_bist

Macro k of each queue holds data bits 32k+31 to 32k. Port 0 writes and port 1 reads. A descriptor holds the start
word address, the length in words, the empty-byte count and the class, and is written when the frame's last word
is written. Both queues are cut-through: a queue is eligible once its head frame's first word is written, and the
descriptor is used only to find the end of a complete frame. While the SRAM holds none of a queue's unread words,
its staging buffer is filled from the write stage, so a frame entering an empty queue reaches the egress mux as
early as through the bypass. With every path to and from D registered, a descriptor read takes 5 cycles from
request to use, while back-to-back 2-word frames need a descriptor every 2 cycles. Each queue therefore keeps three
head slots, which lets 2-word frames leave at full rate. Two were not enough in the unit simulations.

The slots are taken in queue order, as the staging entries are. A read takes the next slot when it is granted and
fills it when its data lands, and a descriptor goes straight to the next slot whenever D holds none of the queue's
unread descriptors, also with reads in flight. This matters because a frame forwarded from the write stage can pass
its last word through the egress mux one cycle after that word's write, so its descriptor cannot wait for a read.
A descriptor goes to D only behind another one there or when all three slots are taken. With all three taken, its
frame's last word leaves at least 6 cycles after the pop that frees a slot, since two frames of at least two words
lie between them. Behind another descriptor in D, its read is also granted only at the pop that frees a slot, since
a queue with descriptors in D keeps all three slots taken. Either way the frames ahead cover the 5-cycle read. The
two queues never ask for a read in the same cycle.

The staging buffer has five entries, one for each cycle of the read loop: the registered read request, the two
cycles of the SRAM wrapper, and the crossing to the egress. A word enters it either from the write stage or from the
SRAM. Entries are taken in queue order, by a read when it is requested and by a word forwarded from the write stage,
and a read fills its own entry when its data arrives. Forwarding is therefore used whenever the SRAM holds no unread
word of the queue, also with reads in flight, and a frame that arrives behind the previous frame's last reads is
eligible in its cycle 4, as one entering an empty queue is. A read and a forward can fill two entries in one cycle,
so each entry selects its own source. That costs about 1,400 cells over both queues.

Read timing
~~~~~~~~~~~

The sky130 macros register the read address at the rising edge of clk1 and drive dout1 after the falling edge, and
only while clk1 is low. The kit's model sets dout1 unknown 1 ns after every rising clk1 edge. Their only timing view
is typical at 25 C (0.4 to 0.5 ns access). The 100 C view of the same organisation in the kit reads 5.9 to 7.8 ns,
so figures that rest on the typical view are estimates.

The read port is clocked by the inverted ring clock from txp_clock_inv. A read whose address is sampled at ring
edge e goes as follows:

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - e
     - read-address register at the macro loads the address
   * - e + 0.5 (falling ring edge)
     - clk1 rises, the macro registers the address (half a period from the register)
   * - e + 1
     - clk1 falls, dout1 follows after the access time
   * - e + 1 to e + 1.5
     - ring_clk is high and the read latches (sky130_fd_sc_hd__dlxtp_1) are open
   * - e + 1.5
     - ring_clk falls and the latches close just before clk1 rises and dout1 is lost
   * - e + 2
     - the capture register at the macro's read-data edge loads from the latches

Read data therefore has half a period from clk1's falling edge to the latch, as the macro allows, and the latch
output has the other half to reach the capture register beside it. The data then crosses into the spine and east to
the egress in the next full cycle. The latch hold check is against the falling ring edge, which comes an inverter
delay before the rising clk1 edge. Static timing sees only the falling-edge arc to dout1, so the loss of dout1 after
the rising edge is covered by the testbench on the kit's model, not by timing.

The IHP macros hold read data for a full cycle. The IHP wrapper has the same read-address register and one
register after the macro, so both kits read in two cycles and their netlists behave alike cycle for cycle. A word is
read at the earliest two cycles after its write, so the ports never meet on one address.

Arbiter
-------

The grant is computed in the cycle that carries a frame's last word, from registered state, and is loaded into
one-hot select registers, one copy for each 32-bit slice of the 144-bit egress mux. The next frame's first word
passes the mux in the next cycle. The end of a queued frame is known from its descriptor or from the write side, the
end of a bypass frame several stages ahead in the pipeline, and the end of an add frame from its staging buffer.

The order table is in the interface note. It is built so that each threshold has an effect:

- Below low, adds of every class go before the secondary queue, which is short.
- From low to high, class A and class B adds still go before the secondary queue, and class C only after it.
- From high to full, only class A adds go before the secondary queue.
- From full, no add starts.

An add that wins at an occupancy just below full can run for 101 cycles while transit frames keep filling the
secondary queue at line rate. The queue must then still admit a 101-word frame, so full is clamped to
512 - 101 - 101 - 6 = 304 words, with 6 words for the admission pipeline. High and low are clamped below it, so every
register setting gives one band order.

Bypass-open bit
---------------

The ingress keeps one registered bypass-open bit. It is cleared when the ingress sends any frame to a queue and when
an add becomes eligible. It is set again only when both queues, the words in flight to and from them, and the add
groups are empty. While bypass_disable in CONTROL is 1 the bit is held cleared, also on an idle ring. A frame that
reads the bit as open in cycle 2 is committed to the bypass in cycle 3. An add starts
only after the egress has seen the last word of every committed bypass frame, and transit frames that arrive
meanwhile go to their queue. Without the bit, a transit frame could read the arbiter before it showed a new add
grant and meet the add's third word at the mux.

CONTROL register
----------------

Release 1.2 adds CONTROL at 0x00C in the ring-domain register file, with bypass_disable in bit 0, and ID becomes
0x54585002. The bit is a plain flip-flop with a write enable, reset by the ring reset, and it clears the
bypass-open bit in the ingress at every edge while it is 1. A write is applied at the ring edge E that samples the
request, as for the other registers. The bypass-open bit reads closed from E+1. The header in the verdict stage at
E+1 read it open and is committed to the bypass, and the headers from E+2 on go to their queue. E comes at least three
ring edges after the access starts, and the access ends at least three ring periods after E, which gives the
interface its window at the ports.
A read of CONTROL goes through the registered read decode, which gains one select bit. The change adds two
flip-flops (the bit and its read select) and no clock gate.

Release 1.2 made the change as an ECO on release 1.1's routed database, with the RTL as frozen and the change as
a patch that the build applied to a copy. Release 2.0 is a full-layer build, so the patch is written back into the
RTL and the ECO's scripts leave the flow, with its sign-off configuration and make targets, so release 1.2
rebuilds only at its own commit. That is the only RTL change after the first freeze, and commit d58bc4f is the RTL
freeze of release 2.0. The outline stays the one frozen at the first RTL freeze. Function, register map and ID are
release 1.2's: the ID names the register interface, which does not change. The synthesized netlist of release 2.0
equals that of release 1.2's patched RTL byte for byte (run eco 2's build/eco1/txp/synth.v).

Release 2.1: add_disable
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds ``add_disable`` in CONTROL bit 1 and reads ID 0x54585003. It is deferred and not built at the head.
It was laid out as a metal-only ECO on release 2.0's final database with spare cells alone, and its patches, edit
list and scripts stay in the tree outside the build and CI. They run at commit 8ffdec4, on release 2.0's database
(run route 15). The cell names, islands and slacks below are that database's and do not hold for the head's
layout. The RTL and the bench stay as frozen for release 2.0 and the change is a
pair of patches (eco/eco2_rtl.patch, eco/eco2_bench.patch) that make applies to copies. In the RTL, the bit is a
second flip-flop in the CONTROL process, loaded with bit 0, and the egress clears both the add terms of the arbiter
(``add_allowed``) and the eligible term of ``add_active`` while it is 1. An add frame already on ring-out keeps its
source to its end, and ``add_active`` then falls one edge later, so the bypass-open bit can set again under its
usual rule. Nothing else in the pipeline moves.

The gates are written by hand in eco/eco2_edits.txt as spare cells and pin moves, and flow/eco2.tcl applies the
list by name to release 2.0's final.odb. Each insertion point was chosen from the setup slack through that pin at
ss on release 2.0's sign-off extraction (run route 15, flow/eco2_slack.tcl), and each has more than the 1.2 ns
that a spare and2_1, or2_1 or mux2_1 on about 25 fF needs there with derate. The thin endpoints of release 2.0
(``u_add.add_ready[0]_reg/D`` at +0.707 ns) and of release 1.2 (``u_regs.rsp_rdata[1]_reg/D``) are not on these
paths. ``u_egress.add_active_reg/D`` has 0.949 ns, but the gate on its eligible term sits on a side input with 4.337
ns.

.. list-table::
   :header-rows: 1

   * - function
     - pin moved (cell)
     - slack through the pin at ss
     - spare cell
   * - no add start while the bit is 1
     - ``_39311_/C`` (nor3_4 that forms add_allowed from the inverted add_active)
     - 6.070 ns
     - or2, island 16
   * - add_active's eligible term
     - ``_39459_/A`` (nor2 on the OR of the three eligible bits)
     - 4.337 ns
     - mux2 with A1 tied low, island 16
   * - CONTROL bit 1 read
     - ``_56495_/B1`` (a21oi_4 of read_data[1])
     - 5.423 ns
     - and2 and or2, island 34
   * - ID bit 0 read
     - ``_57086_/C1`` (a2111oi_4 of read_data[0])
     - 6.025 ns
     - or2, island 25
   * - load of the bit
     - S of the mux from ``_26777_``, the complement of bypass_disable's write enable
     - 6.860 ns (bypass_disable's D)
     - mux2, island 34

The flip-flop is the sdfrtp_1 of island 34, 40 um from bypass_disable's. It takes that flop's reset net and clock
leaf (``clock_cluster_121_clk``), so that no hold buffer is needed, and enters chain 6 between bypass_disable and
grp_wr_en, which share that leaf. Chain 6 grows to 996 flops against 995. From the registers to the arbiter the bit
crosses about 1.5 mm around the south side of the middle macro, so it is driven by the buffers of islands 34, 12 and
14, about 600, 460 and 520 um apart. Ten spares are used in all: one flop, two mux2, one and2, three or2 and three
buffers.

Clocking and reset
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - reaches
   * - ``ring_clk``
     - 12.5 ns
     - 40 ns
     - every ring-domain register, SRAM port 0, and inverted through txp_clock_inv to SRAM port 1
   * - ``apb_clk``
     - 20 ns
     - 40 ns, in phase with ``ring_clk``
     - the APB slave and the APB half of the crossing

APB accesses cross to the ring domain by a request toggle and an acknowledge toggle with held data. Station address,
group table, thresholds and counters live in the ring domain. A read is answered from a holding register that the
ring domain fills and an ``apb_clk`` register samples when the synchronized acknowledge arrives, so ``apb_prdata``
comes from an ``apb_clk`` register.

Each half of the crossing is reset asynchronously only by its own domain's reset. The other domain's reset reaches
it as a ready flag, cleared by that reset and set after its release, which passes a two-flop synchronizer and then
clears the half's handshake state synchronously. A reset of one domain then never changes a register of the other
domain near its clock edge, so an APB reset cannot leave a threshold or address half written. The toggles are
detected at the end of a four-stage chain, two stages behind the ready flag's synchronizer, so the clear always
arrives before a toggle that the reset changed. Each reset must last 80 ns, four ``apb_clk`` periods, so that the
other domain's synchronizer sees the ready flag low in every case.

Clock gates are sky130_fd_sc_hd__sdlclkp behind txp_clock_gate, with the test enable on ``scan_en``. They gate the
group table, the registers, the counters and idle pipeline banks.

Clock tree
~~~~~~~~~~

Every register sits one cell below the tree: a clock gate copy for each cluster of its registers (at most 16 within
a half perimeter of 400 um, each copy followed by a clkbuf_16), or a clkbuf_16 cluster cell for the ungated ones.
A cluster cell whose pins span more than 200 um of half perimeter is split by position, each further part with a
twin on the same input net (a clock gate with a copy of the gate), since routed leaf nets up to 200 um stay under
0.18 ns of slew at ss and 150 ps at tt. Each SRAM's clk0 gets a cluster cell of its own at the pin. Each SRAM
wrapper's read latches and clk1 inverter hang from a read root of their own, with a delay cell ahead of the
inverter so that the latches close before clk1 rises, by 0.15 ns at the tree stage and 0.10 ns after global
routing at least. Where the delay cell would stretch the latches' net beyond 200 um, a feed buffer beside the root,
on the root's input net, drives it alone, so the clk1 path keeps the same number of stages.

The tree above the cluster cells is drawn by the tree stage itself, and the tool's tree builder is not used. The
root and the sector drivers are clkbuf_16 cells; the branch drivers, the taps and the free cluster buffers start as
clkbuf_16 and are then sized to their slack (see Sizes below).

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - drives
   * - root
     - at the clock pin on the north edge, x = 1,327 um for ``ring_clk``
     - the trunk, 540 um south through the 66 um channel between P0 and P1, and the sector drivers
   * - sector driver
     - at the hub, 30 um below the north row's lowest edge, or beside the root for a sector nearer the pin
     - one wire to the centre of its sector's taps, where the sector's branch drivers sit
   * - branch driver
     - at the sector's centre
     - one wire to its tap
   * - tap
     - at the centre of its cluster cells
     - up to 16 cluster cells within 400 um of half perimeter
   * - cluster cell
     - gate copy and drive buffer, cluster buffer, read root or clk0 buffer
     - the registers, latches or macro pin

The taps come from halving the cluster cells across the longer side of their box, as the registers are clustered,
until a part holds 16 cells or fewer within 400 um. The sectors come from halving the taps the same way until a
part holds ten or fewer. Hub, taps and sectors are all found by query of the placed database, so the tree follows
the floorplan. No buffer drives more than one long wire, since the builder's forks of two to four branches of
several hundred microns took 0.5 to 0.85 ns a stage in run clock 2.

A stage's delay at ss follows from its load. For a clkbuf_16 at 100 C and 1.60 V the kit's Liberty gives about

    d = 0.21 ns + 1.0 ns/pF x C + 0.35 x (input slew - 0.05 ns),  output slew about 1.5 ns/pF x C

up to an input slew of about 0.5 ns, and more than that above it. The clock layers met3 and met4 carry 0.23 and 0.19
fF/um at ss by the extraction rules, so we use 0.21 fF/um, and 0.21 ohm/um. A clkbuf_16 input is 7.9 fF and a
sdlclkp_4 clock input 4.2 fF. A 2.2 mm sector wire adds 0.10 to 0.14 ns of its own (462 ohm, 0.46 pF), less than a
repeater's 0.21 ns, so each sector wire is driven in one stage.

.. list-table::
   :header-rows: 1

   * - stage, latest path
     - load
     - expected at ss
   * - clock port and pin wire
     - clkbuf_8 driver of the constraints
     - 0.03 to 0.10 ns
   * - root and trunk
     - trunk 0.11 pF, 16 sector drivers 0.13 pF
     - 0.48 ns, slew 0.38 ns, and 0.02 ns of wire
   * - sector driver, hub to the southeast sector
     - 2.2 mm of wire 0.46 pF, up to 12 branch drivers 0.09 pF
     - 0.89 ns and 0.10 to 0.14 ns of wire, slew 0.8 ns
   * - branch driver
     - 100 to 300 um of wire, one tap
     - 0.55 to 0.65 ns, mostly from the slew of the sector wire
   * - tap
     - up to 16 cluster cells within 400 um, 0.15 to 0.21 pF
     - 0.38 to 0.47 ns
   * - gate copy and drive buffer
     - run route 10's mean
     - 0.67 ns
   * - latest register
     -
     - 3.3 to 3.4 ns from the clock edge

The taps nearest the hub reach their registers about 1.5 ns earlier, so the tree stage puts a chain of delay cells
ahead of each early tap, one cell a round, until it is within 0.08 ns of the latest, and then balances the cluster
cells below each tap the same way. At the tree stage the mean then lies just below the latest path, about 3.3 ns,
with a spread of about 0.3 ns (placement estimates). Run route 12 came out 0.18 ns lower once routed than at its
tree stage, which gives about 3.1 to 3.2 ns at sign-off against the 3.50 ns target. Every figure here is a late
arrival with the constraints' 5% derate, as sign-off and the own clock latency check measure it.

Sizes. With a clkbuf_16 in every place, run route 13 spent 24.2 mW of clock power at sign-off against release
1.1's 20.5 mW: the taps, branch drivers and sector drivers 11.0 mW, the cluster buffers 5.2 mW, balance cells 3.3
mW, clock gates and their drive buffers 3.8 mW. A clkbuf_16 spends about 13 uW of its own at tt and 80 MHz, a
clkbuf_8 6.7 and a clkbuf_4 3.5, and most taps have room: before balancing their latest registers lay 1.87 to 3.30
ns at ss, median 2.73. So the tree stage first makes each free cluster buffer a clkbuf_8 where its registers'
clock-pin slew stays within 0.16 ns at ss and its latest register at least 0.05 ns below its clock's latest cluster,
and then steps the branch driver and tap of each region with room up from (clkbuf_4, clkbuf_4) through (4, 8),
(8, 8) and (8, 16) to (16, 16), until the slew at the tap and its cluster cells is within 0.35 ns at ss and its
latest register at least 0.05 ns below the clock's latest. The latest path keeps its clkbuf_16 cells, so the
insertion delay does not grow. The cluster cells below each tap are then balanced to within 0.25 ns (0.08 ns in run
route 13), since the ECO stage balances them again on the extraction (below). On release 2.0's placement this gave,
at the tree stage with wires estimated from placement, 47 regions at (4, 4), 69 at (4, 8), 27 at (8, 8), 11 at (8,
16) and 9 at (16, 16), 115 clkbuf_8 cluster buffers, 190 cluster balance cells against 759, and clock power at ss
of 16.2 mW against 20.3 mW for run route 13's tree stage in the same estimate (run route 13's record).

Routed arrivals part from the placement estimates by branch: in run route 12 by 0.47 ns from one branch to
another (standard deviation 0.103 ns), which took the register skew from 0.30 ns at the tree stage to 0.64 ns.
The route stage therefore balances the taps again on the global routes' parasitics, before its timing repair.
Raising every tap to the latest would raise the mean with it, so the target of each clock is set once, at the
latest tap that has no delay cell in front, since only those cannot come down. In each of at most four rounds the
delay cell next to each tap that is off by more than 0.04 ns is swapped for one of nine sizes (clkbuf_1 to
dlygate4sd3_1), added or removed, where the delays measured in place say that this brings the tap closer. Only
those nets are routed again, so the routes that the arrivals were measured on stay. The spare flops' clock pins are
tied, so the tree's queries and the latency check, which take the registers on each clock, never see them.

The global routes' estimates were not close enough. In run route 13 the taps balanced on them gave registers at
3.111 to 3.651 ns at ss, but the extraction of the same routed layout gave 2.759 to 3.507 ns, a skew of 0.748 ns,
and the final layout after the ECO stood within -0.039 to +0.022 ns of that extraction register by register
(standard deviation 0.006 ns), at 2.760 to 3.500 ns. The ECO stage therefore balances the clusters once more on the
routed layout's extraction at ss, before its repair, so that no ring_clk cluster lies more than 0.38 ns below the
latest. Each delay cell (clkbuf_1 to dlygate4sd3_1) is chosen by its nominal delay and then swapped along that
ladder where the registers below it, measured in place, leave the window. The nets that a cell joins lose their
extracted parasitics, so each gets a lumped wire estimate of 0.15 fF/um over its pins' box, and each cluster is
measured from the cell's input down, which leaves the wires above as the routes have them and counts the slower
input slew that a delay cell gives the buffers below it. First each SRAM wrapper's read group (its read root, the
root's twins and the feed buffer on their shared input net) that holds a low latch gets one delay cell in front of
the whole group, or in front of its tap where the tap drives nothing else, so the latches and clk1 move together
and keep their relation. A twin on an input net of its own, without the feed buffer, moves its latches alone, and
only within its wrapper's read latch margin as measured before: by at most the margin at ss less 0.10 ns and twice
the margin at ff less 0.05 ns. Then each tap whose clusters can all move and has a low one gets one delay cell in
front of it, as far as its latest cluster allows, and each cluster still low gets a cell of its own. Only delay is
added, so the latest cluster and the mean barely move; the SRAM write clocks and the taps above them are left as
they are. The 0.12 ns left of the 0.50 ns target covers the spread within a cluster (0.013 ns at most in run route
13) and the error of the measure against the routed result, -0.077 to +0.092 ns on run route 14's routed layout.

In run route 14 a cell for each low cluster took 509 cells and, with the read roots left alone, their latches
stayed the earliest registers, at a skew of 0.609 ns. The next form moved the read groups too but measured each
cell alone on bare pins: on route 14's routed layout a dlymetal6s2s_1 in front of one read group, on a 202 um net,
read 0.407 ns in place and moved the latches by 0.90 ns once routed, so the skew came out at 0.793 ns. With the
measure above, the same layout took 7 read group cells, 101 tap cells and 132 cluster cells, and run route 15,
whose route stage printed the same figures as route 14's, came out at 3.113 to 3.557 ns, mean 3.312, skew 0.444 ns
(runs/route_fifteenth.rst).

The read latch relation is set within each wrapper. The latches hang from the read root and its twins, and clk1
from the root's delay cell, fed from the root's net or by a feed buffer on the root's input net, so the two part
below the tap, where a cluster balance cell can sit on one side only. The tree stage therefore sizes the delay cell
from the margin that it measures after balancing, at ss and ff with the derates, the route stage enlarges it where
the global routes took the margin, and the own latch check measures it at ss, tt and ff on the extracted layout. A
tap delay cell sits above all of them and moves both alike. ``apb_clk`` gets a tree of its own by the same rules,
with a root at its own pin.

The port budgets are taken against the mean register arrival at each corner, so a shorter tree moves them with
it. Hold at an input port register still carries the 5% late derate on its clock path, which at ff falls from
0.084 ns at release 1.1's 1.67 ns mean to about 0.061 ns at 1.22 ns, so the hold buffers on the inputs should fall
a little. The block's insertion delay drops by about 1.3 ns at ss and 0.45 ns at ff against release 1.2, which
the chip's clock balancing must take from the new views. The clock nets are routed on met3 and met4
with the global router's resistance-aware mode. Without that mode the router detoured the tree round the crowded
band below the north row on met1 and met2.

Crossings carry a set_max_delay of one ring period (12.5 ns).

Scan
----

Full scan in eight chains within 5% of each other in length, stitched by location from west to east. The
``apb_clk`` flip-flops share one chain with ``ring_clk`` flip-flops through a lockup latch (sky130_fd_sc_hd__dlxtn_1).
No chain ends on a synchronizer's first stage. The last flop of each chain drives ``scan_out`` in functional
mode too, so it must hold a known value after reset: it has a reset, and its fan-in, searched back through logic and
up to two flops deep (one where its band has no such flop), reaches no flop without a reset and no SRAM. In run route
13 chain 5 ended on a flop with a reset whose data follows the group table's unreset address registers, and
``scan_out[5]`` was unknown from the fourth cycle after reset in the x-propagation check. In ``scan_mode`` the reset synchronizers are bypassed so that the
reset ports control every flip-flop. The read latches beside the SRAMs are not scanned, and are transparent for half
of every shift cycle.

Spare cells
-----------

Spare cells serve later metal-only ECOs. The spare stage runs between scan stitching and the clock tree. It cuts
the core into 250 um squares and puts an island at the centroid of the registers of each square that holds any,
20 um clear of the macros, and adds an island for any register still more than 250 um from every island. Each
island holds two sky130_fd_sc_hd__sdfrtp_1, so that a used one can join a scan chain, and one each of nand2_2,
nor2_2, inv_2, buf_2, mux2_1, and2_1, or2_1 and xor2_1. On release 2.0's placement that is 50 islands and 500
spare cells, 1.1% of the logic cells, with every register within 239 um of an island.

Every spare input is tied low through a conb_1, except the flops' RESET_B, which is tied high. A tie output drives
two pins at most, since the repair stage splits every longer tie net. The flops' CLK, SCE, SCD and D are tied, so a
spare is on no clock tree and in no chain, and its outputs are open. Spare cells are named ``spare_*``, placed FIRM
and set dont_touch with their tie nets. The chain checks count the spare flops apart, and fail on any spare flop
that is on a chain or has an untied pin. The stage that removes cells without loads passes over them.

Floorplan
---------

Sizes
~~~~~

The macros are 479.78 x 397.5 um (256 x 32) and 683.1 x 416.54 um (512 x 32), 2.186 mm2 in all. The outline is
the block's boundary, the die: a rectangle at 1.6:1, long side east-west, with a keep-out square of a quarter of
the die height at its northeast corner. At RTL freeze, cells and macros fill 46% of the core less the keep-out.
With the core margins small against the die, that is close to

    0.46 x (1.6 H^2 - H^2 / 16) = 2.186 mm2 + A_cells

With A_cells = 0.45 mm2 this gives H = 1,930 um, W = 3,090 um and a keep-out of 483 x 483 um. The final figure follows
from the cell area at freeze.

At the RTL freeze (commit 55d8f72) the routed layout of run route 1 holds 0.5227 mm2 of standard cells with taps,
repair buffers, the clock tree and antenna diodes, and no fill. The floorplan script takes the smallest die at
1.6:1 on the site and row grid whose core, 10.12 um inside the die east and west and 10.88 um north and south,
less the keep-out holds that area with the macros at 46% or just under. The keep-out side is a quarter of the die
height rounded up to a row of 2.72 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,159.74 x 1,974.72 um, 6,239,602 um2, 1.6001:1
   * - core
     - 3,139.50 x 1,952.96 um
   * - keep-out
     - 495.04 x 495.04 um from the die's northeast corner (a quarter of the die height is 493.68 um)
   * - utilization at freeze
     - 45.93% of the core less the keep-out, one row under the target
   * - room west of the keep-out
     - 2,654.6 um against 2,525.8 um for the north row

This outline is set in the floorplan script (flow/plan.tcl takes the cell area of 522,662.5 um2) and is the
layout's from run route 4 on. Run route 3 had the core at 1.6:1 and a die of 3,153.76 x 1,980.16 um (1.593:1),
with a keep-out of 489.60 um from the core's corner. Runs route 1 and 2 were on the outline for 0.45 mm2 of cells
(3,110.52 x 1,952.96 um), where the same cells filled 47.2%.

Rows
~~~~

.. code-block:: text

    north edge: APB, clock and scan-control pins
    north channel 100 um: write bus slices 0-1
    +--------+ +------+ +------+ +--------+ +-----------+
    |  S0 MX | | P0 MX| | P1 MX| |  S1 MX | | keep-out  |
    +--------+ +------+ +------+ +--------+ |  495 um   |
     read ports face south (capture registers) +--------+
    ring-in -> ingress, group table -> bypass ------> egress -> ring-out
                 +-------+                                      (east edge)
                 |  D R0 |    queue control, registers
                 +-------+
     read ports face north (capture registers)
    drop   +--------+ +------+ +------+ +--------+   add
    field  |  S2 R0 | | P2 R0| | P3 R0| |  S3 R0 |   field
           +--------+ +------+ +------+ +--------+
    south channel 60 um: write bus slices 2-3

- Macros are R0 or MX only. By the kit's LEFs (read by script), the write port's pins (din0, wmask0, web0, csb0,
  addr0, clk0) and port 0's unused dout0 lie on the bottom and left edges, and the read port's dout1, clk1 and csb1
  on the top and right edges. The read address is split: addr1[0] (and addr1[1] of the 2 KB macro) on the top edge, addr1[2] to [6] (2 KB) or
  addr1[1] to [3] (1 KB) on the right, and the high bits on the bottom edge, addr1[7] and [8] of the 2 KB macro and
  addr1[4] to [7] of the 1 KB macro. Each macro therefore needs channels on all four sides, 40 um at least.
- The north row holds slices 0 and 1 (S0, P0, P1, S1, 2,326 um of macros), MX, so that read data faces the spine.
  With 40 um channels at both ends and between the macros it needs 2,526 um. The room west of the keep-out,
  W - H/4, is 2,606 um at 0.45 mm2 of cells and 2,531 um at 0.30 mm2. The floorplan script tests this at freeze and
  moves S1 into the spine beside D if it fails.
- The south row holds slices 2 and 3, R0, centred, leaving a field of about 320 um at each end of the south edge for
  the drop and add pins.
- D lies in the spine west of centre, R0, write side toward the ingress and read side toward the egress. Its centre
  is at 0.46 of the core width from the west edge (0.33 in the first cut; see Placement below).
- Write data runs along the edge channels from the ingress in one full cycle. Read data leaves the capture
  registers into the spine and runs east to the egress in one full cycle.
- The keep-out is a placement blockage and a routing obstruction on met1 to met4. Only met5 straps cross it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ring-in, ``scan_in``
   * - east, below the keep-out
     - ring-out, ``scan_out``
   * - south, west field
     - drop, bits ascending west to east, control signals at the east (inner) end
   * - south, east field
     - add, control signals at the west (inner) end, bits ascending west to east
   * - north
     - APB, clocks, resets, ``scan_en``, ``scan_mode``

Power grid
~~~~~~~~~~

Nets VDD and VSS. Met1 follow-pin rails, met4 vertical straps and met5 horizontal straps on the chip's pitch: VDD and
VSS alternate 90 um apart, so each rail repeats every 180 um, with the first VDD strap 45 um above the die's lower
edge. Met4 straps stop at the keep-out, and met5 straps join the macros' met4 supply pins.

The straps are 10 um wide because the chip feeds a met5 strap only where it enters the block. A 3.2 um strap across
the die is 27.5 ohm end to end, and two south-row macros on it would alone drop about 43 mV at its middle. At 10 um
the same strap is 8.8 ohm, and the drop of those two macros falls to about 14 mV. The limit is 3% of the supply per
rail, counted with 8 mW for each SRAM macro (72 mW in all). The IR analysis feeds each strap only at its west and east
ends.

Placement
~~~~~~~~~

The standard cells with their taps cover about 15% of the core between the macros and the keep-out. Global
placement runs at a target density of 0.40. At 0.55 the cells packed west of and above the descriptor macro, met1
and met3 filled there, and the global router detoured 70 nets round the macro, the worst by 4.5 mm for a span of
0.55 mm. At 0.30 the cells spread into the channels round the macros and the global route overflowed (run route 6).

With D's centre at 0.33 of the core width, the group table (1,705 registers and its address compare) sat in the band
between D and the north row, 1,140 um wide and 400 um high. Met1 and met3, the only horizontal signal layers, filled
there, the global router still detoured 41 nets round D, the worst 3.5 mm for a span of 0.69 mm, and after the ECO 51
pins on those nets stayed over the 1.5 ns slew limit at ss (run route 7). With D's centre at 0.46 the band west of D
is 408 um wider, and the global route of the same netlist detoured one net, with 5,054,719 um of wire against
5,199,336 um. Before the route stage's repairs the worst setup slack was -0.53 ns with -0.68 ns in total, against
-0.45 ns and -3.45 ns (run route 8).

Timing budgets
--------------

At ss, 100 C, 1.60 V, with 375 ps of setup uncertainty on ``ring_clk``, 600 ps on ``apb_clk`` and 5% derates:

.. list-table::
   :header-rows: 1

   * - path
     - room
   * - ring-in pin to the ring-in register
     - 12.5 - 5.0 - 0.375 = 7.1 ns
   * - ring-out register to the pin
     - 12.5 - 6.25 - 0.375 = 5.9 ns
   * - add and drop to or from their registers
     - 12.5 - 5.6 - 0.375 = 6.5 ns
   * - SRAM read address register to clk1
     - 6.25 - 0.375 less clock-to-output and setup, about 5 ns
   * - dout1 to the read latch closing
     - 6.25 - 0.375 less the macro's access and the latch setup
   * - latch to the capture register
     - 6.25 - 0.375 less the latch delay, placed beside the macro
   * - APB to or from its registers
     - 20 - 9.0 - 0.6 = 10.4 ns
   * - internal register to register
     - 12.1 ns less scan mux and OCV

Long paths are cut in the RTL until placed timing at the slow corner, with scan flip-flops, clock gates, OCV and
uncertainty in, is within 5% of the period.

IHP reference
-------------

The same RTL is synthesized with the IHP wrappers under its own 80 MHz constraints. It must leave no unmapped cell
and meet setup after synthesis at slow_1p08V_125C. The sky130 final netlist and the IHP netlist must give identical
ring-out and drop traces, cycle for cycle, on the throughput run.
