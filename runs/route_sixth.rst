Detours round the descriptor macro
==================================

Run "route 6" looks for the cause of the slew misses of run route 5. The route stage was run to global routing
only (``ROUTE_GLOBAL_ONLY=1``, 6 threads), first on the clock tree database of commit c8ed04b on route 5's
placement, then from clean clones with the placement density lowered.

What route 5 left
-----------------

Every slew and capacitance miss of route 5 lies on a net whose route is several times its pins' span. On route 5's
routed database, 63 nets are routed longer than twice their half perimeter plus 500 um
(``report_wire_length -detailed_route``). The worst are repeater nets that the placement put in
(``place*``):

.. code-block:: text

    net         routed (um)   span (um)   driver
    net9085          3,457         474    place9105/X at (614, 1043)
    net11846         3,508         554    place11866/X at (526, 1132)
    _19135_          2,225         172    _48835_/Y at (675, 1140)

Almost all of the drivers sit west of the descriptor macro (x 300 to 700 um, y 1,040 to 1,450 um), which spans
x 704.7 to 1,387.8 um and y 757.3 to 1,173.8 um.

The diodes are not the cause
----------------------------

The route stage was given a count of such nets, read from the global router's own lengths, before and after the
antenna repair. A second run routed every net again after the diodes, to see whether the incremental reroute of the
repair made the detours.

.. list-table::
   :header-rows: 1

   * - run (clock tree database of c8ed04b)
     - detoured nets
   * - after the repairs, before the diodes
     - 70
   * - after the antenna repair (5 iterations)
     - 71
   * - whole global route again after the diodes
     - 68

The router clears its overflow by detouring, and needed 43 extra rounds to do so. The guides of ``net9085`` run
from its driver at (614, 1043) south along the macro's west side to y = 500 um, east to x = 1,614 um, north past the
macro and back west to its load at (906, 1217): 4,030 um of guide for a span of 474 um.

Congestion map
--------------

The capacity and usage that the router stores for each 6.9 um cell of its grid (``dbGCellGrid getCapacity`` and
``getUsage`` on the saved database) were summed over met1 and met3, the horizontal layers, and printed as the
worst ratio in each 41 um square (``#`` for full, ``5`` for half). An excerpt, west edge at the left, the
descriptor macro between the two ``5`` columns near x = 1,400 um:

.. code-block:: text

    y (um)
    1407  5778889##############99777787799999777889977766666877887766567655545555555550
    1283  5579####################86889##9###999999885656565656556555555555545555555550
    1159  #9################################9886655455555555555455555555555545555555550
    1035  6677799########97#################5566666565656565656556565656565655656565670

The horizontal layers are full west of and above the macro, while the spine east of x = 1,700 um stays at half.
The cells take about 15% of the room between the macros, and at a target density of 0.55 the placer packed them
into clumps there. Met4 carried 10% of its capacity and met3 25%.

Fix
---

Commit 8ed1000 lowers the placement density to 0.40. Two clean clones were run to global routing at 0.40 and 0.30:

.. list-table::
   :header-rows: 1

   * - density
     - extra rounds of the router
     - wirelength (um)
     - overflow
     - worst setup before the route stage's repair (ns)
   * - 0.55 (route 5's placement)
     - 43
     - 5,219,774
     - 0
     - -1.26
   * - 0.40
     - 25
     - 5,199,336
     - 0
     - -0.45
   * - 0.30
     - 61
     - 5,736,791
     - 21 (stage stops)
     - -

At 0.30 the cells spread into the channels round the macros, and the wirelength grew by a tenth. 0.40 is kept.
The router's other global router (``global_route -use_cugr``) was tried once on the clock tree database at 0.40.
It finished in 12 s with 25,623 of wire overflow and is not used.

Density 0.40 halves the detours but does not remove them. In the clean build of run route 7 the route stage counts
41 detoured nets after the diodes, and the routed layout has 39 nets over twice their span plus 500 um, with
67.5 mm of wire beyond their spans, against 63 nets and 127.2 mm on route 5. The map of that build's global route
still shows met1 and met3 full west of and above the descriptor macro:

.. code-block:: text

    y (um)
    1283  789##99###################987899999899989988876555676775555555555545555555550
    1159  999########99#####################9988898875555555555455555555555545555555550

Two faults followed from the new placement, each stopping a build:

- The clock tree stage stopped: with ``clkdlybuf4s50_1`` the read latches closed 0.146 ns ahead of clk1 at ff,
  against the stage's 0.15 ns margin, and the next cell in the list (``dlymetal6s6s_1``) is faster at ff, giving
  0.072 ns. Commit 676b6da orders the read delay cells by their falling delay at ff and adds ``clkdlybuf4s50_2``
  and ``dlygate4sd3_1``. ``clkdlybuf4s50_2`` gave 0.161 ns.
- The route stage crashed in detailed placement after repair_design had put in one repeater (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::setOrient``). The incremental route was started after
  the repair, so the router did not know the repeater's net. Commit f7ba90f starts it ahead of the repair.

The clock arrivals at global routing grew with the spread: ring_clk registers at ss 5.378 to 5.929 ns (mean 5.617)
against 5.069 to 5.483 ns (mean 5.253) in route 5.
