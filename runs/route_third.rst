Clock tree at its loads, resistance-aware routing, frozen outline
=================================================================

Run "route 3" is commit 2456577 built by ``make signoff`` from a clean clone in one command, at 8 threads up to
placement and 6 after it. It is the first layout on the outline frozen at RTL freeze (3,153.76 x 1,980.16 um).
Its placement is run "place 6".

Cause of the clock misses of run route 2
----------------------------------------

The clock paths of run route 2's final database were read with sign-off's ss parasitics. The latest port registers
(group table entries, 6.24 ns against a mean of 4.6 ns) hang from two leaf nets of the tree builder's H-tree,
clknet_4_4 and clknet_4_5, each with 16 or 17 cluster cells:

.. code-block:: text

    16  0.776  0.830  0.557  2.883 ^ clkbuf_4_5__f_ring_clk/X (sky130_fd_sc_hd__clkbuf_16)
           2.583  1.308  4.191 ^ clock_balance_20/A (sky130_fd_sc_hd__clkbuf_2)

The loads of these nets spread over 1,454 x 509 um, and the routed nets were 4.6 mm long, with 1.1 mm on met1 and
met2 although the clock nets' layer range is met3 to met4. The worst slew pins of the electrical check
(clock_balance_20/A at 2.58 ns) and its one capacitance pin (clkbuf_4_4__f_ring_clk/X) are on these nets.

Two things caused it. With its obstruction-aware placement, the tree builder had moved the whole western half of
the tree east of the descriptor SRAM: the leaf buffers of the west stood at x = 1,360 to 1,514 um, up to 1,458 um
from the cells that each one drives. Then the global router detoured clock nets round the crowded band below the
north macro row on met1 and met2: one net of two loads from x = 520 to 1,115 um went south round the whole
descriptor SRAM, 2.8 mm in all.

Trials
------

Each trial ran the clock tree stage and the route stage's global routing on a fixed placement. Arrivals are those
of the ring_clk registers at ss, on placement estimates after the tree and on global-routing estimates after
global routing.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - tree
     - global routing
     - after the tree (ns)
     - after global routing (ns)
   * - run route 2
     - place 5
     - leaf regions of 15 sinks, obstruction-aware
     - plain
     - 4.850 to 5.186
     - 4.941 to 6.448
   * - A
     - place 5
     - regions of 6 sinks, obstruction-aware
     - plain
     - 4.659 to 5.017
     - 4.754 to 5.974
   * - B
     - place 5
     - regions of 6, buffers on the H-tree points
     - plain
     - 4.725 to 5.082
     - 4.822 to 7.451
   * - C
     - place 5
     - regions of 6, buffers at their loads, 2 um from macros
     - plain
     - 5.114 to 5.387
     - 5.554 to 8.198
   * - D
     - place 5
     - as C, 20 um from macros
     - plain
     - 4.987 to 5.291
     - overflow 39
   * - E
     - place 6
     - as D
     - plain
     - 4.813 to 5.143
     - 5.242 to 6.979
   * - E
     - place 6
     - as D
     - clock nets on met1 to met4
     - 
     - 5.230 to 7.384
   * - E
     - place 6
     - as D
     - -use_cugr
     - 
     - overflow 31,323
   * - E
     - place 6
     - as D
     - -resistance_aware
     - 
     - 5.054 to 5.489, no overflow

Every trial with the plain router kept clock nets on met1 and met2 in places, even with the layer range met3 to met4
set, and detoured them. With -resistance_aware the tree's nets stay on met3 and met4, and the spread at global
routing falls to 0.44 ns. Trial E with that mode is what commit 2456577 builds: the tree builder splits the die
down to six sinks a region without its obstruction-aware placement, every tree buffer then moves to the centre of
what it drives from the leaves up (none is left more than 127 um from that centre), a cell moved out of a macro
keeps 20 um from its edge, and every global route of the route and ECO stages is resistance-aware.

Placement 6
-----------

The frozen outline needs no other change to the floorplan: macros, channels and pins follow from the die as
before, and the plan check passes all nine items. On the global-routing estimate with ideal clocks, WNS and TNS
are 0.00 at ss, with no overflow and met1 to met4 at 26.6%, 24.7%, 21.9% and 7.1% (place 5: -0.23 ns, 28.3%,
25.5%, 21.9%, 7.1%). The placement's repair now buffers scan_en with a clkdlybuf4s25 in one place, which the scan
stitching's check of the scan enable tree took for a logic cell. That check now accepts delay buffers.

Results
-------

``make signoff`` in a clean clone of commit 2456577 took 8,077 s (2 h 15 min) with the sign-off and the own checks.
Stage times: global placement 953 s, placement 165 s, scan stitching 25 s, clock tree 141 s, route 3,384 s,
ECO 1,445 s (one pass), finish 46 s.

.. code-block:: text

    clock: 194 tree buffers, farthest 124 um from the centre of its loads (clkbuf_0_apb_clk)
    clock: ring_clk registers at ss: 7870, arrival 4.813 to 5.143, mean 4.995 ns          (placement estimates)
    clock: ring_clk registers at ss: 7870, arrival 5.075 to 5.539, mean 5.302 ns          (global routing)
    route: 0 detailed routing violations, 0 antenna nets after 3 repair rounds
    eco: routed layout: setup -0.125 ns (2 endpoints), hold -0.144 ns (11 endpoints), 93 slew, 8 capacitance, 0 antenna nets
    eco: after: setup 0.000 ns (0 endpoints), hold 0.016 ns (0 endpoints), 53 slew, 0 capacitance, 0 antenna nets
    SIGNOFF FAIL txp (not signed off): 26 passed; failed: antenna, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The verdict is FAIL for two reasons that are not in the layout: the open list still held the antenna row of run
route 2, and the layout has none left, and the figures recorded for run route 2 moved with the new outline (die and
core area 2.8% up, wire length 2.0% down, excepted endpoints 6,950 against 7,092). What is left open in the layout:

.. list-table::
   :header-rows: 1

   * - figure
     - route 2
     - route 3
   * - port registers off the mean arrival, ring_clk at ss
     - 1.21 ns, 62 of 560 over 0.5 ns
     - 0.44 ns, none over
   * - clock-pin slew at tt, pins over 150 ps
     - 178 of 8,227, worst 1,306 ps
     - 156 of 8,227, worst 163.6 ps
   * - slew pins over 1.5 ns at ss
     - 70, worst 2.58 ns (tree leaf nets)
     - 53, worst 2.30 ns (the tie net)
   * - capacitance pins over
     - 1
     - 0
   * - antenna nets
     - 1
     - 0
   * - setup, hold
     - met, +0.017 ns
     - met, +0.050 ns (ff)
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers (1,409 s), clean
   * - IR drop
     - 0.79%
     - 0.75% (13.6 mV, VSS)
   * - power, workload run
     - 152.1 mW
     - 150.5 mW
   * - utilization, core less the keep-out
     - 47.5%
     - 46.1%

The 156 slow clock pins are the 32 read latches beside each of three SRAMs (S0, S1, S2), on one read root buffer
each, and the registers behind five clock-gate copies in the group table. The 53 slew pins are the loads and
diodes of the single tie-high net that synthesis leaves (41 pins and 49 diodes across the die).

Own checks in the same run: XPROP PASS, traces PASS (9,611 cycles, 0 differ), sram_latch PASS (worst 0.189 ns at
fast), SCAN PASS (8 chains of 994 and 995 flops, 2 lockup latches), layout targets all met (utilization 46.1%),
IHP setup at slow_1p08V_125C +4.873 ns.

ECO on the routed database
--------------------------

The two misses left in the layout were fixed in the ECO stage, which was then run again on the routed database of
run route 3 (the stage whose script changed, as make would restart it), followed by the finish stage and a full
sign-off with --record, which renewed runs/signoff.csv.

- Tie nets: synthesis maps every constant to one tie cell for each value, so the tie-high net ran across the die to
  41 pins with 49 diodes. The ECO now splits tie nets with repair_tie_fanout, each load, diode or not, with its own
  tie cell beside it. A first version that removed the diodes instead (runs eco3 and eco4) crashed the router's
  antenna repair later in the session, a segmentation fault in its diode placement
  (grt::RepairAntennas::setDiodeLoc), and was dropped.
- Clock leaves: a cluster, gate drive or read root buffer that leaves a clock pin at 0.20 ns or more at ss gets a
  twin on the same input, which takes half of its pins by position. In route 3 the failing pins were at 0.231 to
  0.262 ns at ss and the worst passing one at 0.240 ns, so the limit of 0.20 ns catches all of them with a margin.
  48 buffers got a twin.

.. code-block:: text

    eco: routed layout: setup -0.125 ns (2 endpoints), hold -0.144 ns (11 endpoints), 93 slew, 8 capacitance, 0 antenna nets
    eco: 2 tie nets split, 0 left
    eco: 48 clock leaf buffers given a twin
    eco: repair: 444 cells new, resized or moved, 3124 beside them, 4461 nets to route again
    eco: 0 detailed routing violations after 3 antenna rounds, 1 antenna buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.015 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets
    SIGNOFF PASS txp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off run (``signoff run signoff/txp.toml --record -D odb=... -D gds=...``, open list empty) took 1,453 s,
most of it in the DRC deck (1,447 s beside the other checks). Record was not applicable, since --record renews
runs/signoff.csv. A repeat without --record on the same files gave SIGNOFF PASS with 30 checks passed, record
among them (21 of 21 figures within 2%).

.. list-table::
   :header-rows: 1

   * - figure
     - route 3, ECO of 2456577
     - route 3, ECO of ca1bc9a
   * - clock-pin slew at tt, pins over 150 ps
     - 156, worst 163.6 ps
     - 0, worst 126.0 ps
   * - port registers off the mean arrival, ring_clk at ss
     - 0.44 ns
     - 0.44 ns
   * - slew pins over at ss
     - 53, worst 2.30 ns
     - 0, worst 1.473 ns (wire13153/A)
   * - hold
     - +0.050 ns (ff)
     - +0.023 ns (ff)
   * - IR drop
     - 0.75%
     - 0.75% (13.6 mV, VSS)
   * - power, workload run
     - 150.5 mW
     - 150.7 mW
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - verdict
     - FAIL (a stale open row and old records)
     - PASS


Own checks on the final layout (``make own-checks`` with the final database, netlist and scan chains given on the
command line): XPROP PASS, traces PASS (9,611 cycles, 0 differ), sram_latch PASS (worst margin 0.174 ns at fast),
SCAN PASS (8 chains, 1,251 shift cycles), layout targets all met (utilization 46.1%), IHP setup +4.873 ns.

Not done: ``make signoff`` at the final commit in one command. Detailed routing did not repeat exactly between two
runs of commit 2456577 at 6 threads (the routed layouts of this record and of a trial run differed, 3 and 2
antenna rounds), so a clean rebuild may not give this layout to the cell. Density rules are not checked by the
deck. The SRAMs have a typical view only, so their timing and power are estimates.
