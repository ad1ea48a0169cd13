Model 1: release 2.0.1 judged with the one-cycle occupancy window
==================================================================

Run "model 1" judges release 2.0.1 again after the bench model's change at commit 6ce4709: the arbiter's
secondary occupancy is now bounded over the one cycle before the decision state (``OCCUPANCY_AGE`` 1 in
tb/txp_model.sv), as the interface note's section Ring-out states. The model is the locked text byte for byte.
No RTL, design file, constraint or flow script changed, so the layout is run route 16's (runs/route_sixteenth.rst)
and no stage ran again.

How the run ran
---------------

Run route 16's clone, with its build folder, was brought to commit 6ce4709. The checkout changed the bench model
and documents only; make found every stage and view up to date. ``make signoff`` (00:06 to 00:42 UTC, exit 0)
read the views back, ran the sign-off of txp, the IHP netlist checks and the IHP early run, and ran the own checks.
The release run, ``signoff run signoff/txp.toml --release --out build/signoff/txp.release3``, ran on the same
layout at the same commit.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  gatesim      24 of 24 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 204 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock (txp and txp_ihp)
     - 3 of 3 locked files unchanged; no pending rows
   * - bench, sky130 RTL
     - 12 of 12 runs pass, 16 of 16 items
   * - gatesim, synthesized and final netlists
     - 24 of 24 items, each run from four start states (seed1, seed2, seed3, ones)
   * - coverage
     - 797 of 799 lines, 249 of 251 branches; uncovered: rtl/txp_desc_queue.sv lines 145-146 (the turn between
       the queues' descriptor reads) and the scan branch of rtl/txp_reset_sync.sv line 23
   * - mutants
     - 30 of 30; 17 of 20 in control logic, the same three survivors as in run route 16
   * - IHP level: lock, design, bench, size
     - pass; bench 12 of 12 runs on the IHP RTL, 28,881 cells
   * - txp, whole sign-off
     - SIGNOFF PASS, 30 checks; every figure equal to run route 16's
   * - own checks
     - all pass; traces 0 of 9,611 cycles differ, SRAM latch margins 0.473/0.321/0.208 ns, ring_clk at ss mean
       3.320 ns and skew 0.474 ns
   * - release run
     - SIGNOFF PASS with nothing open, 30 checks (LVS in 767 s, DRC in 1,464 s); ``build/txp/final.gds``
       unchanged, SHA-256 29335aa73fed5b13692c04b566492ed3794df463d13a07814b76f07c60c6dde6

What this record does not show
------------------------------

The layout was not built again; its stages ran at cbc3c94 in run route 16, and the commits since change no stage
input. The IHP level's bench runs on its RTL; its netlist is judged by the size check, the early run and the own
check of its setup timing, with no gate-level simulation.
