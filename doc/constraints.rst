Santol-TXP constraints
======================

The block has two clocks from its north edge, ``ring_clk`` for the data path and ``apb_clk`` for the register
slave, which are asynchronous to each other. Every port except APB, scan control and the resets is timed against
``ring_clk``. The constraints are written for sky130 at the slow corner (ss, 100 C, 1.60 V), where the budgets
below bind, and are read unchanged at the typical and fast corners.

Files and modes
---------------

.. list-table::
   :header-rows: 1

   * - mode
     - files
     - ``ring_clk``
     - ``apb_clk``
     - ``scan_en``, ``scan_mode``
   * - flow
     - constraints/txp_func.sdc
     - 12.5 ns
     - 20 ns
     - free
   * - func
     - constraints/txp_scan_off.sdc, constraints/txp_func.sdc
     - 12.5 ns
     - 20 ns
     - 0
   * - shift
     - constraints/txp_shift.sdc
     - 40 ns
     - 40 ns, in phase
     - 1

The layout flow reads the functional file alone. With the scan controls free, it times and repairs the shift
paths and the reset bypass of scan mode in the same run as the functional paths. Sign-off times two modes, func
and shift, each at the slow, typical and fast corners.

The same files serve before and after clock tree synthesis. Before the tree the clocks are ideal and every port
delay is taken against the clock itself. Once ``::clock_tree_built`` is set, the clocks are propagated and each
port delay is taken against the register nearest the mean clock arrival (``at_mean_arrival`` of the sign-off
Tcl), so the tree's insertion delay is not charged to the port. The flow must read the file again after the tree
and before timing repair.

Clocks
------

Setup uncertainty is 375 ps on ``ring_clk`` and 600 ps on ``apb_clk``, and hold uncertainty is 50 ps on both, in
every mode. Cell and net delays carry a 5% derate early and late.

The SRAM read port (clk1) runs on ``ring_clk`` inverted by the clock inverter cell in txp_clock_inv. The timer
follows the inversion through that cell, so the read clock has no clock of its own and no exception. The read
address register (rising edge) meets clk1 on its rising edge half a period later, dout1 is launched by the falling
edge of clk1, which is the next rising edge of ``ring_clk``, and the read latches are checked against their
closing edge, the falling edge of ``ring_clk``. On the synthesized netlist, with ideal clocks and no wires, the
read address has 5.1 ns of slack at ss, an estimate since it rests on the typical view.

The SRAMs have only a typical view at 25 C. Their delays carry a 10% derate early and late, set on their library
cells, and every figure that rests on them is an estimate.

Port budgets
------------

Every input is driven by sky130_fd_sc_hd__buf_4 and each clock by sky130_fd_sc_hd__clkbuf_8. Every output drives
20 fF. Minimum delays are 0 ns in and out.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - delay outside
     - room inside at ss
   * - ring-in
     - ``ring_clk``
     - 5.0 ns in
     - 12.5 - 5.0 - 0.375 = 7.125 ns
   * - ring-out
     - ``ring_clk``
     - 6.25 ns out
     - 12.5 - 6.25 - 0.375 = 5.875 ns
   * - add
     - ``ring_clk``
     - 5.6 ns in and out
     - 12.5 - 5.6 - 0.375 = 6.525 ns
   * - drop
     - ``ring_clk``
     - 5.6 ns out
     - 6.525 ns
   * - APB
     - ``apb_clk``
     - 9.0 ns in and out
     - 20 - 9.0 - 0.6 = 10.4 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - ``ring_clk``
     - 40% of the period (5.0 ns in func)
     - 7.125 ns
   * - every port in shift
     - its own clock
     - 16.0 ns (40% of 40 ns)
     - 40 - 16 - 0.6 = 23.4 ns at worst

The derates and the scan multiplexer of the port register (about 0.18 ns at ss) come out of the room inside.

The scan ports are timed against ``ring_clk``, because the chains are stitched from west to east and begin and end
on ``ring_clk`` flip-flops. The reset ports have no port delay: they are asynchronous and are bounded as below.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - func
     - functional operation
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - shift
     - every flop on its scan input, every clock gate open, the reset ports past the synchronizers
   * - ``set_max_delay 12.5 -ignore_clock_latency`` and ``set_false_path -hold`` between ``ring_clk`` and
       ``apb_clk``, both directions
     - func
     - the clocks are asynchronous, and every path between them ends on a synchronizer or on a register loaded
       under a synchronized toggle
   * - ``set_false_path -hold`` from each clock to the D pins of the other clock's flip-flops
     - shift
     - ``scan_en`` selects the scan input, so D is not sampled in shift, but the scan flops keep their D checks
   * - ``set_max_delay 12.5 -ignore_clock_latency`` and ``set_false_path -hold`` from ``ring_rst_n`` and
       ``apb_rst_n``
     - all
     - asynchronous assertion, with the release handled by the two-stage reset synchronizers

The bound of one ring period on the crossings keeps the skew between bits of the held request and of the
holding register well inside the handshake. A toggle reaches its far side in two synchronizer stages and is
detected after a third stage, so the held data has at least three cycles of the receiving clock to settle
(37.5 ns on ``ring_clk``), three times the bound. There are no clock groups and no full false paths, so every
crossing and every reset path keeps a setup bound in sign-off. In shift the crossings are ordinary synchronous
paths with their own setup check.

The crossings themselves are listed with their schemes in the sign-off configuration:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - request toggle (``apb_clk``)
     - two-flop synchronizer in the ring half
     - synchronizer
   * - acknowledge toggle (``ring_clk``)
     - two-flop synchronizer in the APB half
     - synchronizer
   * - ready flag of each half
     - two-flop synchronizer in the other half
     - synchronizer
   * - held request (write, address, write data)
     - ring-side request registers behind a clock gate enabled by the synchronized toggle
     - qualified
   * - holding register (read data, error)
     - ``apb_prdata`` and ``apb_pslverr`` registers, loaded on the synchronized acknowledge
     - qualified
   * - ``ring_rst_n``, ``apb_rst_n``
     - reset synchronizers (func), every flop (shift)
     - reset in func, test bypass in shift

Slew
----

Data paths are held to 1.5 ns of slew, the standard cells' own limit, by ``set_max_transition -data_path`` on both
clocks. The SRAM Liberty view is characterised only up to 0.04 ns of input slew on the address and mask pins,
which no driven net meets, and its tables are flat across that range. The flow therefore uses a copy of the view
without that pin limit, and sign-off holds those pins to the SDC's data limit instead. Clock paths carry no slew
limit of their own in the SDC.

Shift mode
----------

In shift both clocks come from the tester at 40 ns, in phase, and both scan controls are high. Every port has 16 ns
outside the block. The resets keep their bound as in func. The two clocks share one source in shift, so the paths
between them are synchronous and are timed for setup and hold like any path inside one clock. Two kinds of path
cross between the clocks:

- The scan chain crossings. Chain 7 holds all 88 ``apb_clk`` flops as one run between ``ring_clk`` flops, so it
  changes clock twice. Each change passes a lockup latch (sky130_fd_sc_hd__dlxtn) on the launching flop's clock
  net. The latch opens on the falling edge, so the next flop sees the bit half a shift period after the launching
  edge. These paths keep both checks.
- The functional crossings into the D pins of the synchronizer first stages and of the qualified registers, 35
  pins on ``apb_clk`` and 45 on ``ring_clk``. ``scan_en`` selects SCD in every flop, so D is not sampled in shift.

The setup and hold checks on D of the kit's scan flops carry no ``when`` condition in the Liberty, so OpenSTA keeps
them with SCE held at 1 by case analysis. A run on the layout shows it: with no hold exception between the
clocks, the 45 D pins on ``ring_clk`` miss hold by up to 2.71 ns at ss and 1.08 ns at ff (``u_apb.req_addr[10]``),
because the ``ring_clk`` tree reaches the request registers 3.5 ns after the ``apb_clk`` tree reaches the held
request at ss. The 35 D pins on ``apb_clk`` meet hold by 3.73 ns at ss and 1.26 ns at ff. The shift constraints
therefore leave hold out on the D pins of each clock's flops for paths from the other clock, and on nothing else.
The pins are found by query (``lib_pin_name`` D of the edge-triggered registers of each clock), so the exception
follows the netlist. Their setup stays timed at the shift period, and every path into D from the flop's own clock
keeps both checks.

In scan mode the reset ports reach every flop past the synchronizers. Sign-off judges that path as a test bypass
in shift, and the tester holds both resets inactive while it shifts.

The layout of run route 3 after its ECO was timed in shift with OpenSTA, one corner per session, with the sign-off
parasitics. "Before" is the shift file that run route 3 signed off with, which kept the functional bound and no
hold check between the clocks, and "after" is the present file. Each crossing is timed in two parts, from the
launching flop to the latch on one clock, and from the latch's opening edge to the next flop across the clocks.

.. list-table::
   :header-rows: 1

   * - crossing
     - part
     - hold at ss
     - hold at ff
     - setup at ss
   * - ``ring_clk`` to ``apb_clk`` through ``scan_lockup_7_0``
     - ``u_ingress.u_group_table.g_entry[27].g_used.addr[23]_reg`` to the latch
     - 0.982 ns
     - 0.269 ns
     - 18.364 ns
   * -
     - latch to ``u_apb.held_wdata[2]_reg`` SCD
     - 23.901 ns
     - 21.414 ns
     - 14.100 ns
   * - ``apb_clk`` to ``ring_clk`` through ``scan_lockup_7_1``
     - ``u_apb.apb_prdata[15]_reg`` to the latch
     - 0.894 ns
     - 0.244 ns
     - 18.516 ns
   * -
     - latch to ``u_apb.req_wdata[7]_reg`` SCD
     - 17.650 ns
     - 19.131 ns
     - 20.827 ns

Before, the latch-to-flop parts had no hold check, and their setup was held only to the 12.5 ns bound
(10.474 and 10.821 ns of slack at ss). The launch-to-latch parts were timed in both versions with the same result.

.. list-table::
   :header-rows: 1

   * - shift, run route 3 after its ECO
     - before
     - after
   * - worst hold at ss
     - 0.266 ns (``u_ingress.qw_data[39]_reg`` SCD)
     - 0.266 ns, same path
   * - worst hold at ff
     - 0.023 ns (``u_secondary.g_entry[3].data[63]_reg`` SCD)
     - 0.023 ns, same path
   * - worst hold at tt
     - 0.069 ns
     - 0.069 ns, same path
   * - hold endpoints
     - 17,354
     - 17,356
   * - hold misses at ss, ff and tt
     - 0
     - 0
   * - worst setup at ss, read latches aside
     - 6.810 ns (reset bound to a RESET_B pin)
     - 6.810 ns, same path
   * - worst setup at ss between the clocks
     - 9.409 ns under the bound (``u_apb.u_apb_ready_sync.first_stage_reg``)
     - 14.100 ns (latch to ``u_apb.held_wdata[2]_reg``)

The SRAM read latches borrow time, so their setup slack is 0 ns in both versions. The two new hold endpoints are the
latch-to-flop parts, and no new hold miss appears, so the flow needs no shift-mode hold repair for this layout.
Note that the layout flow reads only the functional file, where the clocks are asynchronous and the chain
crossings have no hold check, so it never repairs them. They have over 17 ns of margin. Only a tree offset of that
size would call for repair, and the flow would then have to read the shift file as a second mode in its hold
repair.

Exception coverage
------------------

Sign-off reports 6,948 excepted endpoints of 41,259 timed endpoints for run route 3 after its ECO, with the
constraints it was signed off with. For each path exception on its own, in each mode and at the slow corner,
sign-off counts the endpoints that have a setup or hold path matching the exception's ``-from``, ``-through`` and
``-to``, with the delay bounds applied and the false paths not yet. It then adds the counts over exceptions and
modes. An endpoint that carries both a ``set_max_delay`` and its ``set_false_path -hold`` therefore counts twice,
and case analysis does not count. The timed endpoints are the distinct setup endpoints of each mode, 20,599 in func and 20,660 in
shift, added over the two modes.

The endpoints were counted in the same way with OpenSTA on that layout at ss, each exception alone in a session
that held the false paths back, and the counts equal the sign-off figures. The early sign-off run on the same layout
with the present constraints reports 6,864 excepted endpoints and 14 exceptions, as in the column "now". On the
signed-off layout of run route 9 the full sign-off reports 6,906 excepted endpoints of 41,928 timed endpoints with
the same 14 exceptions, and on that of run route 11 (release 1.1) 6,912 of 41,931. The count by exception was not
taken again on those layouts.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - before
     - now
     - endpoints reached
   * - ``set_max_delay`` and ``set_false_path -hold``, ``ring_clk`` to ``apb_clk``
     - func
     - 36 + 36
     - 36 + 36
     - D of ``apb_prdata[31:0]``, ``apb_pslverr`` and the first stages of the acknowledge and ring ready
       synchronizers, and SCD of ``u_apb.held_wdata[2]_reg`` behind ``scan_lockup_7_0``
   * - ``set_max_delay`` and ``set_false_path -hold``, ``apb_clk`` to ``ring_clk``
     - func
     - 46 + 46
     - 46 + 46
     - D of ``req_wdata[31:0]``, ``req_addr[11:2]``, ``req_write`` and the first stages of the request and APB
       ready synchronizers, and SCD of ``u_apb.req_wdata[7]_reg`` behind ``scan_lockup_7_1``
   * - ``set_max_delay`` and ``set_false_path -hold`` from the reset ports
     - func
     - 6 + 6
     - 6 + 6
     - RESET_B of the four reset synchronizer flops, and the A pins of the two NAND gates of the reset bypass,
       where ``scan_mode`` at 0 stops the path
   * - ``set_max_delay`` and ``set_false_path -hold`` between the clocks
     - shift
     - 82 + 82
     - none
     - the func crossing endpoints above
   * - ``set_false_path -hold`` to the D pins of the other clock's flops
     - shift
     - none
     - 35 + 45
     - the D pins of the func crossing endpoints above
   * - ``set_max_delay`` and ``set_false_path -hold`` from the reset ports
     - shift
     - 3,304 + 3,304
     - 3,304 + 3,304
     - RESET_B or SET_B of 3,194 flops, GATE of 47 clock gates in ``u_regs``, and 63 antenna diodes on the
       reset nets
   * - total
     -
     - 6,948
     - 6,864
     -

Counted once each, the endpoints under an exception are 88 in func and 3,384 in shift (3,386 before). Every
endpoint under a bound has the bounded path as its worst setup path (88 in func, 3,304 in shift), so counting by
worst path gives the same sets. The 80 D pins of the shift hold exception keep their clocked setup check. No
functional path hides under a bound:

- A crossing exception runs from one clock to the other, so it covers only paths launched on the other clock. Of
  its 82 endpoints, 80 are the D pins of the crossing registers in the table of crossings, and the other two are
  the SCD pins behind the lockup latches, which carry only scan data. Paths into those registers from their own
  clock keep both checks.
- In func the reset ports reach only the two reset synchronizers and the bypass gates. The synchronized resets
  leave those registers on their own clock and are timed as recovery and removal paths, outside every exception.
- In shift ``scan_mode`` hands the reset ports to every flop, so the bound covers every asynchronous reset and set
  pin. Through the enable logic of the counters and registers it also reaches 47 clock gate enables, which do not
  matter in shift because SCE holds every gate open. The diodes have no check, and their pins count as endpoints
  only because the bound has no ``-to``.

Checks run
----------

The early sign-off run (constraints, exceptions and lock, in both modes at all three corners) passes on the
synthesized netlist and on the floorplanned database with its taps. It also passes on the layout of run route 3
after its ECO with the present shift constraints (lock was not compared there). The crossing and structure checks
pass on the synthesized netlist in both modes, apart from the scan ports, which are stitched only in the layout.
The shift figures above come from the project's own OpenSTA sessions on that layout. The full sign-off runs of
run route 9 and run route 11 timed both modes with the present shift constraints at every corner, and setup and
hold passed in shift as in func (hold +0.144 ns at ff on route 11).
