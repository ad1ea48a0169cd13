Clock tree: roots at their pins, read delay cells fed apart
===========================================================

Run "clock 1" tried two changes to the clock tree stage (flow/cts.tcl) of commit 98607eb, on the scan-stitched
placement of run route 8, which is byte-identical to that of 98607eb. The tree, route and ECO stages ran outside
make with the make rules' commands at 6 threads. The changes are in commit 397fbc2, whose ``make signoff`` is run
route 10.

What sets the insertion delay
-----------------------------

The clock path to one register of route 8's final layout, read with OpenSTA at ss with the extracted parasitics
and the clock port driven by sky130_fd_sc_hd__clkbuf_8 as the constraints assume:

.. list-table::
   :header-rows: 1

   * - stage
     - delay at ss (ns)
   * - clock pin to the root, about 1,240 um of wire driven by the chip's clkbuf_8 (slew 0.81 ns at the root)
     - 0.657
   * - root buffer (clkbuf_16, two loads 750 and 960 um away)
     - 0.868
   * - tree levels 1, 2, 3 and 5 (clkbuf_16, 3 to 7 loads)
     - 0.645, 0.495, 0.528, 0.537
   * - two balance cells (clkbuf_2)
     - 0.291, 0.217
   * - leaf buffer (clkbuf_16)
     - 0.270
   * - clock gate (sdlclkp_4) and its drive buffer (clkbuf_16)
     - 0.335, 0.309
   * - at ``u_regs.staging[16]_reg/CLK``
     - 5.154

The tree builder puts the root at the centre of its tree, so the chip's driver carried the trunk from the north
edge. The tree levels, the gate with its drive buffer and the balance cells are what the tree needs at ss with this
die and these sinks; route 4 tried wider and shallower trees and gates moved up (runs/route_fourth.rst) and gained
nothing.

The second finding is the two read clock roots that route 8's ECO gave a twin. Read from route 8's routed database:

.. code-block:: text

    read_clock_root_0   clkbuf_16  loads 12  span 417.8 um   11 latches at x = 1,364 to 1,495 um, delay cell at 1,768
    read_clock_root_3   clkbuf_16  loads 34  span 322.7 um   33 latches at x = 1,220 to 1,416 um, delay cell at 1,532

The leaf split of the tree stage clustered the latches alone and then gave the delay cell ahead of each clk1
inverter to the nearest part, however far. The delay cell sits at the macro's clk1 pin, 120 to 270 um from the
latches.

Changes
-------

- Each clock's root buffer is placed at its pin after the tree is built, and drives the trunk itself.
- A delay cell that would stretch its part beyond the 200 um span gets a feed buffer (clkbuf_16, as the root) beside
  the root, on the root's input net, that drives it alone. The part nearest to the delay cell stays with the root.
  After the balance step the feed moves onto the root's input net again, behind any balance cell that the root got.
  The clk1 path keeps its number of stages.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route 8
     - feeds only
     - clock 1 (feeds and roots)
   * - read delay cells with a feed
     - -
     - 9
     - 9
   * - balance cells, ring_clk target at ss (ns)
     - 880, 5.180
     - 872, 5.190
     - 940, 4.747
   * - ring_clk registers at ss after the tree stage (ns)
     - 5.029 to 5.382, mean 5.183
     - 5.048 to 5.379, mean 5.192
     - 4.613 to 4.936, mean 4.753
   * - the same at ff (ns)
     - 1.825 to 1.984, mean 1.883
     - 1.824 to 1.984, mean 1.887
     - 1.674 to 1.831, mean 1.735
   * - read delay cell, worst latch margin at the tree stage (ns)
     - clkdlybuf4s50_2, 0.157
     - clkdlybuf4s50_1, 0.162
     - clkdlybuf4s50_1, 0.172
   * - global routing: overflow, detoured nets
     - 0, 1
     - -
     - 0, 0
   * - global routing: setup before repair at ss (ns)
     - -0.53 (TNS -0.68)
     - -
     - -0.43 (TNS -0.57)
   * - global routing: ring_clk registers at ss after repair (ns)
     - 5.621 to 6.053, mean 5.789
     - -
     - 4.780 to 5.239, mean 4.959
   * - global routing: worst read latch margin (ns)
     - 0.136
     - -
     - 0.167
   * - detailed routing: violations, antenna nets after 3 rounds
     - 0, 2
     - -
     - 0, 0
   * - ECO on the extracted routed layout: setup, hold at ff (ns)
     - 0.000, +0.141
     - -
     - 0.000, +0.144
   * - ECO: slew, capacitance and antenna nets before its repair
     - 210, 31, 2
     - -
     - 240, 33, 0
   * - ECO: clock leaf buffers given a twin
     - 2
     - -
     - 0

With the root at the pin, the slew into the two level-1 buffers rose from 0.58 to 0.83 ns at ss (placement
estimates), within the 1.5 ns limit, and the chip's clock driver sees a net of a few microns. The feeds alone left
the insertion delay as it was.

The ECO's first attempt stopped on a pin without access point (DRT-1231), as in route 8, and the second was
stopped after its twin step to free the cores for run route 10. The rest of the ECO, the views and sign-off were not
run here; route 10 runs them on a clean build.
