Santol-TXP integration notes
============================

The chip holds two Santol-TXP blocks, one for each ringlet. Each is a flat hard block on sky130 (sky130_fd_sc_hd)
with nine SRAM macros inside, handed to chip integration as release 2.0.1. These notes give what the chip team needs
to place, connect, time and verify both instances from the views alone. What the block does at its ports and
registers is specified in the Santol-TXP interface.

Every figure measured on the layout comes from run route 16, the sign-off of release 2.0.1's layout, and the own
checks in the same ``make signoff`` run (runs/route_sixteenth.rst). Release 2.0.1 is release 2.0 with a mend inside
the descriptor queue and a new layout. Its ports, pin order, outline, constraints and register map are release
2.0's, which are release 1.2's. Against release 1.2, the clock insertion delay is about 1.3 ns shorter at ss (see
Clocks), and the spare cells for metal-only ECOs are listed in one more view (see Spare cells). Against release 2.0
only the measured figures and the spare cells' places change. Figures that rest on the SRAM macros' typical view
or on the specification's count of 8 mW a macro are marked as estimates.

Views
-----

``make views`` writes release 2.0.1's views into ``build/txp/views/`` and then reads each one back in a fresh
session of the
tool that integration will use. A view passes only if the session reads it without a warning or an error and finds
what the table says.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - files
     - read back by ``make views``
   * - layout
     - ``txp.gds``
     - not read again by ``make views``. It is the same file that sign-off's DRC and LVS judged.
   * - abstract
     - ``txp.lef``
     - OpenROAD with the kit's LEFs. Outline, obstructions on met1 to met4, keep-out free of every shape below
       met5, signal pins on met1 to met4 and supply pins on met5 only.
   * - netlist
     - ``txp.v``
     - OpenROAD. Links against the kit and has the ports of ``txp.lef`` less the supply pins. Taps, fill and decap
       cells are left out.
   * - netlist with supply pins
     - ``txp_supply.v``
     - OpenROAD. Links, and every supply pin of every cell is joined to a supply port. This is the netlist for LVS
       against the GDS, so it keeps every cell.
   * - parasitics
     - ``txp_ss_100C_1v60.spef``, ``txp_tt_025C_1v80.spef``, ``txp_ff_n40C_1v95.spef``
     - OpenSTA with ``txp.v``. Every net that has a load is annotated.
   * - constraints
     - ``txp.sdc`` (func), ``txp_shift.sdc`` (shift)
     - OpenSTA with ``txp.v`` and each corner's SPEF. Standalone, and both setup and hold find paths from the
       inputs and to the outputs.
   * - timing models
     - ``txp_ss_100C_1v60.lib``, ``txp_tt_025C_1v80.lib``, ``txp_ff_n40C_1v95.lib``
     - OpenSTA. Each model is instantiated in a wrapper and timed against the functional constraints, with paths
       into and out of the model on both clocks.
   * - spare cells
     - ``txp_spares.txt``
     - not read back. Written by the finish stage from the final database, with each spare and tie cell's kit cell
       and centre in um.
   * - IHP reference
     - ``ihp/txp_ihp.v``, ``ihp/txp_ihp.sdc``
     - OpenSTA at slow_1p08V_125C. The constraints are standalone, check_setup is clean, and both clocks time
       paths from the inputs and to the outputs.

The twelve read-back checks are the abstract with ``txp.v``, ``txp_supply.v``, the IHP reference, and at each of
the three corners the flat netlist in both modes and the timing model. Each prints its result as its last line, and
``make views`` fails on any check that does not.

The timing models are written in functional mode only, one corner to a session, from the functional constraints
without driving cells, so that the clock port's driver is not counted into every arc. The constraint files name a
register inside the block as the reference pin of each port delay (see Port budgets), so they are meant for the
flat netlist. Against a timing model the chip writes its own port constraints.

The IHP reference is a synthesized netlist that is never laid out. Its constraints are written out whole from
an OpenSTA session on that netlist, and since its clocks are ideal, every port delay counts from the clock port.

Outline and keep-out
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - size and position
   * - die
     - 3,159.74 x 1,974.72 um (1.6:1), origin at the southwest corner
   * - core
     - 10.12 um in from the west and east edges and 10.88 um from the north and south edges, 3,139.50 x
       1,952.96 um
   * - keep-out
     - 495.04 um square at the die's northeast corner, from x = 2,664.70 um and y = 1,479.68 um to the corner
   * - utilization
     - 47.3% of the core less the keep-out (layout targets check)

The keep-out side is a quarter of the die height (493.68 um) rounded up to a whole row of 2.72 um. The block has
nothing inside it below met5. Six of the block's met5 supply straps cross it (see Power grid). The chip places the
process monitor there and must bring its wiring in across the keep-out's north or east side, which are the die's
edges, since the block's own wiring lies beyond its west and south sides.

The abstract is a rectangle of the whole die, so a chip placer sees the keep-out as part of the block. The
obstructions of the abstract leave met1 to met4 free inside the keep-out, and the monitor must be placed there as
a fixed instance. If the monitor takes its supply from the straps above it, its current is not in the block's IR
figure below.

Pins
----

Signal pins are on met2 along the north and south edges (0.92 um pitch) and on met3 along the west and east edges
(1.36 um pitch). Their exact positions are in the abstract. The orders below are as the pins lie, from south to north
on the west and east edges and from west to east on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - pins in order
   * - west
     - ``rin_valid``, ``rin_start``, ``rin_end``, ``rin_empty[0:3]``, ``rin_data[0:127]``, ``scan_in[0:7]``,
       centred on the spine between the two macro rows
   * - east
     - ``rout_valid``, ``rout_start``, ``rout_end``, ``rout_empty[0:3]``, ``rout_data[0:127]``,
       ``scan_out[0:7]``, centred on the spine and at least 20 um below the keep-out
   * - south, west field
     - ``drop_data[0:127]``, ``drop_empty[0:3]``, ``drop_valid``, ``drop_start``, ``drop_end``,
       ``drop_fcs_err``, between the die's west edge and the south macro row
   * - south, east field
     - ``add_valid``, ``add_start``, ``add_end``, ``add_empty[0:3]``, ``add_class[0:1]``, ``add_grant[0:2]``,
       ``add_ready[0:1]``, ``add_data[0:127]``, between the south macro row and the die's east edge
   * - north
     - ``apb_pwdata[0:31]`` above the channel between S0 and P0, then ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``scan_mode``, ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0:11]``, ``apb_pready``, ``apb_pslverr`` above the channel between P0 and P1, then
       ``apb_prdata[0:31]`` above the channel between P1 and S1

On the south edge the drop port lies west of the add port, as the client block orders its pins. Each bus ascends
from west to east, and the control signals of each port sit at the inner end of its field.

Orientation of the second block
-------------------------------

Both blocks are the same layout, and the pin rules decide how the second one may be placed.

- Mirrored about the vertical axis (MY), ring-in would move to the east edge and ring-out to the west, which is what
  a ringlet running the other way might suggest. But the south edge would then read add before drop from west to
  east, with every bus descending, so the client order breaks. MY is not allowed.
- Rotated by 180 degrees (R180), the client pins would face north in the reversed order, ring-in would face east and
  the keep-out would be at the southwest corner. R180 is not allowed.
- Rotated by 90 or 270 degrees, the met5 straps would run north to south across the chip's east-west met5 grid,
  and the met2 pins would sit on the east and west edges. These are not allowed.
- Mirrored about the horizontal axis (MX), ring-in stays west, ring-out stays east, and the client pins move to the
  north edge in the same west-to-east order with drop west of add. The keep-out moves to the southeast corner and
  APB, clocks and scan controls to the south edge. The SRAMs inside stay R0 or MX. MX is allowed.

The second ringlet's line framer must therefore reach the second block's west edge and its egress framer the east
edge, like the first. The block has no orientation that swaps them. Two placements fit the rules: both blocks R0,
side by side or stacked, with the client below each, or the first block R0 above the client and the second MX below
it, so that the client sits between the two add and drop rows.

The abstract carries no SYMMETRY statement. Where the chip's tools read that as R0 only, an MX instance needs
``SYMMETRY X`` added to the abstract. No mirrored instance has been placed and checked in this project.

Power grid
----------

The supplies are VDD and VSS at 1.80 V nominal. The block's supply pins are its met5 straps, which run the whole
width of the die, 10 um wide. VDD and VSS alternate 90 um apart, so each net repeats every 180 um, on the chip's
met5 pitch. The first VDD strap is centred 45 um above the die's lower edge, which gives these centres above the
lower edge:

.. list-table::
   :header-rows: 1

   * - net
     - strap centres
   * - VDD
     - 45 + 180 k um for k = 0 to 10 (45 to 1,845 um), 11 straps
   * - VSS
     - 135 + 180 k um for k = 0 to 10 (135 to 1,935 um), 11 straps

The six straps from 1,485 um up (VDD at 1,485, 1,665 and 1,845 um, VSS at 1,575, 1,755 and 1,935 um) cross the
keep-out. Inside the block, met4 straps (1.6 um wide, each net every 90 um) join the met5 straps to the met1 rails
and stop at the keep-out. The met5 straps also join the SRAMs' met4 supply pins.

The chip feeds every strap at both of its ends, where it enters the block. The block's IR analysis takes ideal
sources at x = 15.00 um and x = 3,144.74 um on each strap (15 um in from the west and east edges), 44 points in all.
To line up with the chip grid, a block placed R0 goes at a height where its lower edge plus 45 um falls on a chip VDD
strap. For an MX instance the lowest strap is VSS at 39.72 um above its lower edge and the lowest VDD is at
129.72 um. Two R0 blocks stacked on one grid are therefore a multiple of 180 um apart in y. The abstract has no
obstruction on met5, but the chip must keep met5 over the block for the straps alone, because the block was
extracted and checked with nothing else there.

The static IR drop of the block alone was analysed at the typical corner (1.80 V) with the power of the workload
run below. It is an estimate, because that power rests on the SRAMs' typical Liberty view and on 8 mW for each
SRAM that sign-off adds (see Power).

.. list-table::
   :header-rows: 1

   * - net
     - block drop
     - share of the 3% left to the chip grid
   * - VDD
     - 14.3 mV (0.79%)
     - 39.7 mV (2.21%)
   * - VSS
     - 13.9 mV (0.77%)
     - 40.1 mV (2.23%)

The specification's limit of 3% per rail (54 mV at 1.80 V) counts from the chip's supply to the farthest cell, and
the drop of the chip grid to the feed points adds to the block's own drop. The chip grid must therefore hold every
feed point of both blocks within the share in the last column, with both blocks drawing their power at once.

Power
-----

The table gives the power of one block on the workload run of the top-level testbench, which is the sustained
throughput run. It was analysed at the typical corner with that run's switching activity and the extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - part
     - power per block
   * - total
     - 156.3 mW, an estimate
   * - SRAM macros
     - 106.5 mW, an estimate: 34.5 mW from the macros' own Liberty views on the workload (3.08 mW for each
       1 kB macro, 4.44 mW for each 2 kB one, almost all of it internal power at the clock pins), and 72 mW that
       sign-off adds, the specification's 8 mW for each of the nine macros
   * - clock tree
     - 19.6 mW
   * - leakage
     - 0.13 mW

The total is the 84.3 mW that the Liberty views give for every cell and macro on the workload, plus the 72 mW.
It is an estimate because it contains the SRAM figure. The chip budgets twice the total for its two blocks.

Clocks
------

``ring_clk`` (12.5 ns) and ``apb_clk`` (20 ns) enter on the north edge and are asynchronous to each other. In scan
shift both run at 40 ns, in phase from the tester. Each block has its own clock trees. The two blocks share no
signal, so no skew between them is needed.

The tables give the clock arrival at the register clock pins of each clock, from ``make clock-latency``
(signoff/checks/clock_latency.tcl) on the final layout with each corner's parasitics. Arrivals count from the ideal
clock edge, with the clock port driven by sky130_fd_sc_hd__clkbuf_8 as the constraints assume, and skew is the
latest less the earliest arrival.

.. list-table:: ``ring_clk`` at the registers, ns
   :header-rows: 1

   * - corner
     - earliest
     - mean
     - latest
     - skew
   * - ss, 100 C, 1.60 V
     - 3.083
     - 3.320
     - 3.557
     - 0.474
   * - tt, 25 C, 1.80 V
     - 1.712
     - 1.847
     - 2.034
     - 0.322
   * - ff, -40 C, 1.95 V
     - 1.124
     - 1.217
     - 1.346
     - 0.222

.. list-table:: ``apb_clk`` at the registers, ns
   :header-rows: 1

   * - corner
     - earliest
     - mean
     - latest
     - skew
   * - ss, 100 C, 1.60 V
     - 1.501
     - 1.588
     - 1.694
     - 0.193
   * - tt, 25 C, 1.80 V
     - 0.849
     - 0.882
     - 0.926
     - 0.077
   * - ff, -40 C, 1.95 V
     - 0.574
     - 0.593
     - 0.618
     - 0.044

The same report lists the SRAM clock pins separately. They are internal to the block and the chip needs nothing
from them. The ``ring_clk`` registers on port paths lie within 0.23 ns of the mean at ss, 0.18 ns at tt and
0.13 ns at ff, and the ``apb_clk`` ones within 0.11, 0.05 and 0.03 ns (sign-off's clocks check). The block has
already absorbed these offsets in its port timing.

The port budgets below count from the mean arrival, not from the clock pin. The chip tree must therefore treat each
block clock pin as a sink that already carries the block's mean insertion delay, and deliver the clock to that pin
earlier than to its own registers on the other side of the ports by that amount, so that both sides see the same
edge. The block's insertion delay changes from ss to ff by its own ratio, which the chip tree's delay need not
follow, so the chip must time the ports at every corner. What the two trees differ by at a corner comes out of the
port budget for setup and out of the 0 ns minimum for hold. In scan shift the chip must deliver ``ring_clk`` and
``apb_clk`` to the block's pins in phase. The block's lockup latches take the offset between its own two trees.

Port budgets
------------

The budgets are the specification's, at ss, 100 C, 1.60 V. Each delay is the time outside the block, taken against
the mean clock arrival at the block's registers of the port's clock. In ``txp.sdc`` each port delay names as its
reference pin the register nearest that mean at both ss and ff. Minimum delays are 0 ns in and out.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - ring-in
     - ``ring_clk``
     - 5.0 ns
     -
   * - ring-out
     - ``ring_clk``
     -
     - 6.25 ns
   * - add
     - ``ring_clk``
     - 5.6 ns
     - 5.6 ns (``add_ready``)
   * - drop
     - ``ring_clk``
     -
     - 5.6 ns
   * - APB
     - ``apb_clk``
     - 9.0 ns
     - 9.0 ns
   * - scan ports in func
     - ``ring_clk``
     - 5.0 ns (40% of the period)
     - 5.0 ns
   * - every port in shift
     - its own clock
     - 16 ns (40% of 40 ns)
     - 16 ns

Every input is taken as driven by sky130_fd_sc_hd__buf_4, each clock by sky130_fd_sc_hd__clkbuf_8, and every output
as loaded by 20 fF. A weaker driver or a larger load outside must be timed again with the timing model. The reset
ports have no port delay, since their assertion is asynchronous. Inside the block they are bounded to 12.5 ns from
the pin. How the budgets and exceptions were derived is in the Santol-TXP constraints, section Port budgets.

Registers
---------

Software reaches the block through its APB3 slave (``apb_*``, 32-bit words, the two low address bits ignored).
The register map is in the Santol-TXP interface, section Registers. Release 1.2 adds one register and changes
the ID; every other register is as in release 1.1. Release 2.0's registers and ID are release 1.2's.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - release 1.1
     - release 1.2
   * - 0x000
     - ID
     - RO
     - the release's value
     - 0x54585001
     - 0x54585002
   * - 0x00C
     - CONTROL
     - RW
     - 0 (ring reset)
     - unused: reads 0, a write has no effect
     - bit 0 bypass_disable; bits 31:1 read 0

Software tells the releases apart by ID. While bypass_disable is 1, no transit frame takes the cut-through bypass
and each goes through its queue by its class, and bypass_frames stays still. A frame that enters an empty queue
while ring-out is idle and no add is eligible at that boundary still leaves 6 cycles after it entered; otherwise it
waits in the band order, as any queued frame does (interface, section Ring-out). A ring reset clears the bit and an
APB reset alone keeps it. When a write takes effect, relative to the access and to a frame in progress, is in the
interface, section Registers.

Resets
------

``ring_rst_n`` and ``apb_rst_n`` are active low. Assertion takes effect at once, and each reset is released through
a two-stage synchronizer in its own domain, so the chip need not synchronize them.

- Each reset must be held low for at least 80 ns (four ``apb_clk`` periods) with both clocks running, so that the
  other domain's half of the APB crossing sees it.
- The two resets may be asserted and released in any order, alone or together. At power-up the simplest order is
  to hold both low while the clocks start and release them once both clocks have run for 80 ns.
- ``rin_start`` at the first or second rising edge of ``ring_clk`` after ``ring_rst_n`` rises is ignored. Frames are
  received from the third edge on, and ``add_ready`` may rise from then.
- An APB access ends with ``apb_pslverr`` and no effect during a ring reset and for at most five ``apb_clk`` cycles
  after ``ring_rst_n`` rises.
- A ring reset clears the station address, the group table and the thresholds, and software must write them again
  before traffic is expected to be classified. An APB reset alone leaves the ring domain running with its
  configuration.

The full rules, including what happens to a frame or an access in progress, are in the Santol-TXP interface, section
Resets.

Scan
----

The block is full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``. ``scan_in[7:0]`` lie on the west edge
above ring-in, ``scan_out[7:0]`` on the east edge above ring-out, and ``scan_en`` and ``scan_mode`` on the north edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - scan flip-flops
     - 7,960 (the two of the CONTROL register in chain 0)
   * - chain length
     - 994 to 997 flops
   * - ``apb_clk`` flops
     - 88, all in chain 7, between two lockup latches
   * - shift
     - ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 40 ns in phase, resets held high
   * - functional operation
     - ``scan_en`` = 0, ``scan_mode`` = 0

The chip must hold ``scan_en`` and ``scan_mode`` low in functional operation and must not leave them or
``scan_in`` floating. ``scan_out`` follows the last flop of each chain in functional operation too, so it toggles
and should be left unloaded or taken to the chip's test multiplexer. In ``scan_mode`` the reset synchronizers are
bypassed, so the reset ports reach every flop directly. The order of each chain is written by the scan stage to
``scan_chains.txt`` in the build folder, beside the views but not one of them.

Spare cells
-----------

The block carries spare cells for metal-only ECOs, in small islands over the standard-cell area. They are placed
after the scan chains are stitched and before the clock tree, and no later stage moves, resizes or removes them.

The islands lie where the registers are. The spare stage cuts the core into 250 um squares and puts an island at the
centroid of the registers of every square that holds any, kept 20 um clear of the macros. A register that is then
still more than 250 um from every island centre gets an island of its own. Every island holds the same cells.

.. list-table::
   :header-rows: 1

   * - function
     - kit cells
     - in each island
   * - scan flip-flop with reset
     - sky130_fd_sc_hd__sdfrtp_1
     - 2
   * - nand2, nor2, inverter, buffer
     - nand2_2, nor2_2, inv_2, buf_2
     - 1 each
   * - mux2, and2, or2, xor2
     - mux2_1, and2_1, or2_1, xor2_1
     - 1 each
   * - tie cell
     - sky130_fd_sc_hd__conb_1
     - 12

On release 2.0.1's placement the spare stage gives the figures below. The islands follow the placement, so their
names and places differ from release 2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0.1, spare stage
   * - islands
     - 54, all from the squares
   * - spare cells
     - 540 (108 flops and 432 gates), 1.23% of the 43,854 logic cells
   * - tie cells
     - 648
   * - register farthest from an island centre
     - 247 um (Manhattan)
   * - cell farthest from its island centre
     - 20.7 um

- Every spare input is tied low from a tie cell's LO output, except RESET_B of the flops, which is tied high from
  HI. A spare flop has CLK, SCE, SCD and D tied low, so it is on no clock tree and in no scan chain, and is not
  among the scan flip-flops counted above. Outputs are open.
- A tie output drives two spare pins at most. The ECO stage splits every longer tie net, and would then repair a
  layout that needs nothing.
- A spare is named ``spare_ISLAND_ROLE`` (``spare_12_nand2``, ``spare_12_flop_0``), its tie cells
  ``spare_ISLAND_tie_N`` and their nets ``spare_ISLAND_tie_N_low`` and ``spare_ISLAND_tie_N_high``.
- The spares are FIRM, and every spare cell and tie net is dont_touch, so that the tree builder and the resizer
  leave them alone.
- The chain checks of ``make check-scan-shift`` and ``make check-layout-targets`` count the spare flops apart. A
  spare flop on no chain, with SCE, SCD and D tied low, RESET_B tied high and CLK tied, passes. Any other state of a
  spare flop fails.

The finish stage writes ``txp_spares.txt`` with the views. It lists every spare and tie cell with its kit cell and
the centre of its outline in um. The list is handed over with the views and must stay with them, because an ECO on
the chip's copy of the block starts from it.

A metal-only ECO changes wires and vias only, so every cell keeps its place. For each cell that the ECO needs:

#. Take a free cell of that function from the nearest island in ``txp_spares.txt``.
#. Clear dont_touch on the spare and on the tie nets of the pins to be used (``setDoNotTouch 0`` in OpenDB). While
   either is set, OpenDB refuses to disconnect the pin (ODB-0370 for the cell, ODB-0372 for the net).
#. Unhook those pins from their tie nets and connect them to the ECO's nets. Unused inputs stay tied, and so does any
   other spare pin on the same tie net.
#. For a flop, connect CLK to the nearest leaf of its clock (a ``clock_cluster_*`` buffer or a clock gate's
   ``*_drive`` buffer of ``ring_clk``, or of ``apb_clk`` for an APB register), RESET_B to the reset net of its
   domain (or leave it tied high for a register without reset) and SCE to the scan enable net of the flops beside
   it. Stitch it into the nearest chain, with SCD from the
   flop before it and Q to the SCD of the flop after it, and write the chain list and order again.
#. Rename every used cell out of ``spare_``, so that the spare list and the chain checks count it as logic.
#. Route the changed nets alone: ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each changed net,
   ``global_route -end_incremental``, then ``detailed_route``.
#. Run sign-off and the own checks again, and write ``txp_spares.txt`` again with the views, so that it lists only
   what is still spare.

Not checked
-----------

- Density rules. The sign-off DRC deck reports them as not checked, and the block has filler cells but no metal
  fill. The chip must fill over the block and run the density rules on the chip's GDS.
- SRAM timing at the slow and fast corners. The macros have one timing view, typical at 25 C, so every path through
  an SRAM at ss and ff is timed on that view with a 10% derate and is an estimate. The kit's 100 C view of a macro of
  the same organisation gives 5.9 to 7.8 ns of access (Santol-TXP plan, section Read timing), against the half
  period that the read has, so the ss margins on the read paths may be optimistic.
- LVS compares the block with the SRAMs as black boxes, so the macros' insides are not compared.
- Capture cycles (``scan_en`` low, ``scan_mode`` high) are not a timed mode. Sign-off times func and shift only.
- The IR analysis covers the block alone with ideal feed points. Current density in the straps is not judged.
- A mirrored instance and the chip-level grid with two blocks have not been built or analysed by us.
