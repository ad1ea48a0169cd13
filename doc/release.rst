Santol-TXP release 1.0
======================

Release 1.0 is the routed sky130 block of run route 9, built by ``make signoff`` from a clean clone of commit
98607eb, with its views for chip integration and the IHP reference netlist. That run gave SIGNOFF PASS on txp, and
the release run of the sign-off (``signoff run signoff/txp.toml --release``) on the same layout gave SIGNOFF PASS
with nothing open. The release run read the layout ``build/txp/final.gds`` with the SHA-256 sum
f0b0d33a356e8dfcbc16c8ce30a506b177b6646087f0a19b18ddd1965527e734. A rebuild writes the same GDS but for the
creation dates in the library and cell headers, so its sum differs. The GDS of route 8's build B differed from it
in those 2,688 bytes alone.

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

The stages up to placement run at 8 threads and the later ones at a fixed 6. The databases of route 9 equal those
of run route 8 (commit c4b789d, whose flow differs only in the ECO) at every stage up to detailed routing, and its
final database equals that of route 8's build B, which ran the ECO of 98607eb (runs/route_ninth.rst). A rebuild of
98607eb therefore gives the released layout. Later commits change the clock tree stage, so they give another
layout.

Known limits
------------

- The SRAMs have a typical timing view only, so timing through them at ss and ff, their power and the IR drop are
  estimates.
- Density rules are not checked by the sign-off deck, and the block has no metal fill.
- LVS compares the block with the SRAMs as black boxes.
- The IHP reference has no layout.
- The ring_clk insertion delay is 5.2 ns at ss (mean), which the chip tree must match (integration notes, Clocks).
- The ECO gave two read clock roots a twin, since their routed nets reached 0.20 ns of clock slew at ss. The worst
  clock pin is at 131.5 ps at tt, against 150 ps.
