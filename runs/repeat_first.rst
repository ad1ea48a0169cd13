Repeatability of the stages
===========================

Run "repeat 1" asks where two builds of one commit part, and why. The stages after placement run at a fixed 6
threads, so two builds of the same inputs should give the same layout, but the routed layouts of two builds of
commit 2456577 differed (run route 3).

Two builds of 2456577
---------------------

The release build of run route 3 and a development build of the same flow scripts (only eco.tcl differed, which
the earlier stages do not read) were compared stage by stage, each database written as DEF in a fresh session:

.. list-table::
   :header-rows: 1

   * - stage
     - the two builds
   * - synthesis (netlist) to scan stitching
     - identical DEF, and byte-identical databases
   * - clock tree
     - identical DEF, databases differ in bytes
   * - global routing with its repairs and antenna diodes
     - differ (99,385 against 99,331 components)

The route stage logs agree, slack figures included, up to the antenna repair:

.. code-block:: text

    [INFO GRT-0015] Inserted 5355 diodes.              (both)
    [INFO GRT-0012] Found 225 antenna violations.      (development build)
    [INFO GRT-0012] Found 232 antenna violations.      (release build)

The multi-threaded antenna repair was taken for the cause and put on one thread. Two runs of the global-routing
part of the route stage from the clock tree database of run route 3 then gave the same log, the same DEF
(md5 cc73b6c3...) and the same route guides (md5 2a77a2aa...). Both runs read the same database file, which hid
the real cause.

Two clean builds of feb428e
---------------------------

Run route 5 (build A) and a second clean clone of the same commit (build B) ran side by side at the same thread
counts. B was stopped in detailed routing once it had parted from A.

.. list-table::
   :header-rows: 1

   * - stage
     - A against B
   * - synthesized netlist, placed DEF
     - identical (and identical to run route 4's)
   * - scan-stitched database
     - byte-identical
   * - clock tree database
     - DEF differs in 8 lines (the places of a few balance cells) and in the pin order of some nets
   * - route stage
     - same log up to ``Inserted 5975 diodes``, then ``Found 265`` against ``Found 276 antenna violations``

So the antenna repair on one thread was not the cure, and the clock tree stage was not repeatable.

Cause
-----

The clock tree stage was run twice from A's scan-stitched database, stopped after the balance step:

.. list-table::
   :header-rows: 1

   * - runs
     - change
     - the two databases
   * - e1, e2
     - none, 6 threads
     - differ
   * - e3, e4
     - ``clock_tree_synthesis`` on one thread
     - differ
   * - e5, e6
     - gates taken in database order
     - byte-identical

The DEF of e1 and e2 differed only in the order of the SCE pins of the gate copies on the scan-enable net, that is
in the order in which the copies were made. The gates reached that step through ``lsort [gate_cells]``, which
sorts Tcl handles, whose text holds the object's address, so every run took them in another order. Everything the
stage made after that point got another order in the database, and the later stages, which take objects in
database order, gave other results from the first step that depends on it, the antenna repair.

Commit e2b191e takes the gates in database order. The antenna repair stays on one thread.

Not run
-------

A second full build after the fix. The evidence that the flow now repeats rests on the stages before the clock
tree (byte-identical in A and B), the clock tree stage (e5 and e6) and the global routing from one database (the
two runs above). Detailed routing, the ECO and the finish stage have not been built twice from one commit with the
fix, and run route 5 was built before it, so a rebuild of a later commit gives another layout than route 5's.
