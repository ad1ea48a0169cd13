Placement with the pipelined read-back and the forwarding queue
================================================================

Runs: ``make place`` at 8 threads. Run place 4 is commit e1d282d (36,808 cells at synthesis); run place 5 is
commit 55d8f72 (38,512 cells, GROUP_ENTRIES 32) with the north pins split over three channels and soft blockages
over the macro channels, both committed with this record. The die is unchanged (3,110.52 x 1,952.96 um). Timing is
at ss_100C_1v60 with ideal clocks, 5% derates and scan flops in place, with scan_en and scan_mode relaxed as in the
later stages. Placement now repairs setup on the placement estimate; the figure held to the target is the one
on the global-routing estimate that follows, with no repair on it.

.. list-table::
   :header-rows: 1

   * - run
     - WNS, placement estimate (ns)
     - WNS / TNS, global-routing estimate (ns)
     - overflow
     - usage met1 to met4
   * - place 4
     - 0.00
     - -0.78 / -0.84
     - 134 (max 5 on one edge)
     - not kept
   * - place 5
     - 0.00
     - -0.23 / -0.66
     - 0
     - 28.3%, 25.5%, 21.9%, 7.1%

The placement-estimate WNS of 0.00 is the SRAM read latches, which borrow, so every edge-triggered path has
positive slack there.

In run place 4 all 114 north pins stood above the middle channel of the north row, and the APB nets with the
clock and scan controls overflowed vertically in that 40 um channel and at its mouth (x 1,200 to 1,400 um,
y 1,400 to 1,900 um, 136 of 143 entries of the overflow report). The placer had also put logic in the channels.
For run place 5 the write data pins stand above the channel west of the middle one and the read data pins above the
channel east of it (flow/pins.tcl), and a soft blockage covers each channel between two macros of a row
(flow/macros.tcl). Global routing then has no overflow.

The worst path of run place 5 is the group table read-back, from the registered index through six buffers of the
index fan-out to the 32-way entry mux. It is 0.23 ns short on the routed estimate and met on the placement estimate,
and is left to the repair on the routed estimate in the route stage:

.. code-block:: text

    14    0.119    0.901    0.907    1.645 ^ place11839/X (sky130_fd_sc_hd__buf_2)
    ...
    19    0.127    0.959    1.071    6.435 ^ place11818/X (sky130_fd_sc_hd__buf_2)
     1    0.053    1.551    1.298   11.414 ^ _44471_/Y (sky130_fd_sc_hd__nor2_1)
                                    12.091   data arrival time
                                    11.863   data required time

Plan check on run place 5 (build/txp/check_plan.rpt):

.. code-block:: text

    PASS utilization                  46.4% (target 46% +- 3), 89184 cells and taps, 9 macros, 0 fill left out
    PASS keepout_contents             0 intruders , 0 supply shapes below met5
    PASS pin_sides                    0 misplaced , 0 unplaced
    PASS scan_flops                   7958 scan flops, 0 plain flops

Not checked here: hold with a real clock tree, and the slew and capacitance misses that the routed estimate shows
(534 lines in build/txp/place.checks.rpt), which the route stage repairs.
