Santol-TXP release 1.0
======================

Release 1.0 is the routed sky130 block of run route 7, built by ``make signoff`` at commit f7ba90f, with its views
for chip integration and the IHP reference netlist. It is not signed off. That run gave SIGNOFF FAIL on two
checks, electrical and antenna, and left the record open (see Known limits). The release run of the sign-off
(``--release``) was not made, since nothing may be open for it.

A later layout, run route 8 at commit c4b789d (runs/route_eighth.rst), failed sign-off on one antenna net only and
cleared route 7's slew misses. This release and its notes have not been rebuilt from it; they will be rebuilt from
the first signed-off layout.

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

The stages up to placement run at 8 threads and the later ones at a fixed 6. Two builds of commit f7ba90f gave
byte-identical databases at every stage from synthesis to the ECO (runs/route_seventh.rst), so a rebuild of that
commit gives the released layout.

Known limits
------------

- 51 pins over the 1.5 ns slew limit at ss in both modes (worst _39409_/B at 2.289 ns) and 2 at tt (1.52 ns).
  They lie on nets that the global router detours round the descriptor macro, where met1 and met3 are full west of
  and above it. Setup and hold are met at every corner with these slews.
- One net over the antenna ratio: net14206 on met2 at ``u_primary.g_entry[4].u_gate.u_cell_copy8/SCE``, ratio
  1,188.9 against 400. With the ECO's fix (commit 8b918b8), a run of the ECO outside make left no antenna
  net in the flow's own check, but the fix has not been through a make signoff.
- runs/signoff.csv holds run route 3's figures, so the record check is open.
- The SRAMs have a typical timing view only, so timing through them at ss and ff, their power and the IR drop are
  estimates.
- Density rules are not checked by the sign-off deck, and the block has no metal fill.
- The IHP reference has no layout.
- The ring_clk insertion delay is 5.1 ns at ss (mean), which the chip tree must match (integration notes, Clocks).
