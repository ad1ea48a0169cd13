Santol-TXP release 1.1
======================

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

Contents
--------

Everything below is rebuilt by ``make views`` (which runs ``make finish`` first) into ``build/txp/views/``. No
view is committed, since the flow rebuilds each one from the committed files.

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
   * - IHP reference netlist and constraints
     - ``ihp/txp_ihp.v``, ``ihp/txp_ihp.sdc``
     - flow/ihp/ (synthesis), flow/views_ihp.tcl (constraints written standalone)

``make views`` then reads every view back in a fresh session (flow/views_abstract.tcl, flow/views_timing.tcl,
flow/views_ihp.tcl) and fails on any that does not read back. How to place, connect and time the block is in the
Santol-TXP integration notes.

Rebuilding
----------

.. code-block:: text

    make views         # the layout from synthesis to GDS, then every view and its read-back
    make signoff       # the same, then sign-off at both levels and the own checks
    make clock-latency # insertion delay and skew at ss, tt and ff on the final layout

The stages up to placement run at 8 threads and the later ones at a fixed 6. The databases of route 11 equal those
of run route 10 (commit 397fbc2, with the same flow) at every stage (runs/route_eleventh.rst), so a rebuild of
c04becf gives the released layout. Later commits that change the flow give another layout.

Known limits
------------

- The SRAMs have a typical timing view only, so timing through them at ss and ff, their power and the IR drop are
  estimates.
- Density rules are not checked by the sign-off deck, and the block has no metal fill.
- LVS compares the block with the SRAMs as black boxes.
- The IHP reference has no layout.
- The ring_clk insertion delay is 4.57 ns at ss (mean), which the chip tree must match (integration notes,
  Clocks).
