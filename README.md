# Santol-TXP

Santol-TXP is the transit path of our 10G RPR (IEEE 802.17) ring MAC: a dual-queue transit buffer with a
cut-through bypass, an add port and a drop port, one block per ringlet. It is ported from IHP SG13G2 to sky130
(sky130_fd_sc_hd) at 80 MHz and laid out flat with nine SRAM macros. The IHP build is kept as a synthesized
reference.

![Routed block, SRAM rows north and south of the spine, keep-out at the northeast corner](doc/route.png)

The picture is the final layout of run "route 8" (runs/route_eighth.rst), drawn by flow/backend_layout.py in
`make finish`: the SRAM rows north and south, the descriptor SRAM in the spine and the empty keep-out at the
northeast corner.

## Status

The block is **not signed off**. The last `make signoff`, run route 8 from a clean clone of commit c4b789d
(11,730 s), gave `SIGNOFF FAIL` on txp with 28 checks passed, one failed and the record open:

- antenna: one net, net13415 on met2 at the input of an antenna buffer that the ECO had put in,
  antenna_buffer16518/A, ratio 641.25 against 400. The ECO's antenna buffers were buf_2, whose input gate is smaller
  than the gates they shield. Commit 2aa8622 makes them buf_8. Its ECO, run on route 8's routed database outside
  make with the make rule's command, left no antenna, slew or capacitance miss, but no `make signoff` has built that
  commit.
  A copy of route 8's build moved to 2aa8622, with that ECO's outputs put in and `make signoff` run on from the
  finish stage, gave `SIGNOFF OPEN`: 29 checks passed, antenna among them, and only the record open
  (runs/route_eighth.rst, build B). That is not a clean build of one commit.
- record: runs/signoff.csv holds the figures of route 7's layout. Route 8 stayed within 2% of them on all but the
  excepted endpoints (6,906 against 6,850). tb/pending lists the record.

Every other check passed in that run: lock, design, size, bench, structure, equiv, crossings, coverage, mutants,
gatesim, placement, grid, macros, parasitics, electrical, corners, slack, power, routing, exceptions, clocks,
constrained, sdc, ir, rtl, lvs, drc and goals (frozen, rebuilt, levels and faults had nothing to judge). DRC is the
kit's KLayout deck with density not checked; LVS treats the SRAMs as black boxes. The txp_ihp runs that the
Makefile makes gave `SIGNOFF PARTIAL` with every check that they run passing, and every own check passed
(`make own-checks`, inside the same `make signoff`).

Route 8 moved the descriptor macro's centre from 0.33 to 0.46 of the core width. The group table no longer packs
into the band between that macro and the north row, and the global router detoured 1 net (41 on route 7). The slew
misses of route 7 (51 pins at ss, worst 2.289 ns) are gone: 0 pins over, worst 1.411 ns against 1.5 ns.

Release 1.0 and its integration notes still describe the layout of run route 7 (commit f7ba90f), which failed
electrical and antenna; the release run has not been made. The last layout with SIGNOFF PASS is that of run route
3 after its ECO (runs/route_third.rst), on the outline before the die was brought to 1.6:1.

## Targets and results

Figures are those of run route 8 (commit c4b789d, `make signoff` from a clean clone) unless the row names another
run.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, setup at ss 100 C 1.60 V | 80 MHz (12.5 ns), 375 ps uncertainty | met in func and shift; 0.000 ns only on the SRAM read latches, which borrow time | route 8 |
| hold at ff -40 C 1.95 V | 50 ps uncertainty | +0.123 ns, func and shift | route 8 |
| APB clock | 50 MHz, asynchronous, 600 ps uncertainty | met (sign-off's slack check, func and shift) | route 8 |
| scan shift | 25 MHz on both clocks | shift mode met at ss and ff, chain crossings timed for hold | route 8 |
| port budgets | ring-in 5.0 ns, add 5.6 ns, ring-out 6.25 ns, drop 5.6 ns, APB 9 ns | sdc and slack checks pass; port registers within 0.190 ns of the mean clock arrival at ss (at most 0.5) | route 8 |
| cut-through latency | at most 8 cycles | 6 cycles | bench workload, route 8 |
| throughput | one 16-byte word a cycle on every port | ring-out 1.0 word a cycle over the saturated windows and with 2-word frames; ring-in driven back-to-back with every word checked; drop compared in every cycle | bench, route 8 |
| scan chains | 8, within 5% | 8 chains of 994 and 995 flops (0.10%), shift simulation passes | route 8 |
| outline | 1.6:1, long side east-west, 46% at RTL freeze | die 3,159.74 x 1,974.72 um (1.6001:1, 6,239,602 um2); 45.93% at freeze, 46.9% routed | route 8 |
| keep-out | northeast square, a quarter of the block height, only met5 | 495.04 um square from the die's corner (0.2507 of the height); no cell, pin or wire below met5 in it | route 8 |
| pin sides | ring-in west, ring-out east below the keep-out, add and drop south in client order, APB and clocks north | all pins on their sides and in order | route 8 |
| layers | signals met1 to met4, grid met4 and met5 | as specified | route 8 |
| static IR drop | 3% per rail | 0.80% on VDD (14.3 mV), 0.77% on VSS (13.8 mV), an estimate (SRAM power) | route 8 |
| cells | about 36,000 | 38,466 synthesized | route 8 |
| DRC, LVS | clean | 0 markers (KLayout deck, density not checked); LVS clean with the SRAMs as black boxes | route 8 |
| clock-pin slew at tt | 150 ps | worst 131.5 ps, none of 8,227 pins over; the ECO twinned 2 clock leaf buffers | route 8 |
| slew and capacitance | Liberty and SDC limits | no pin over at ss, tt or ff (worst slew 1.411 ns at ss against 1.5) | route 8 |
| antenna | none | **1 net over the ratio** (641.25 against 400); 0 in build B (2aa8622, ECO outside make) | route 8, route 8 build B |
| power, workload run | not specified | 156.0 mW, an estimate (it counts 8 mW for each SRAM) | route 8 |
| IHP synthesis | no unmapped cell | 0 | route 8 |
| IHP post-synthesis setup at 1.08 V 125 C | met | +4.873 ns | route 8 |
| sky130 and IHP traces on the throughput run | identical | 9,611 cycles compared, 0 differ (final sky130 netlist against the IHP netlist) | route 8 |
| ring_clk insertion delay (not specified) | - | 4.944 to 5.438 ns at ss, mean 5.201 ns; 1.792 to 2.011 ns at ff (`make clock-latency`) | route 8 |

Testbench (`signoff run signoff/txp.toml --only design,bench,mutants,coverage`, commit 55d8f72): 12 runs pass on
the RTL, including the model check's ten directed tests, the add-offset sweep and the band-table case; mutants 30 of
30 and 17 of 20 in control logic; coverage 783 of 785 lines and 247 of 249 branches. RTL freeze: commit 55d8f72.

The IHP level is a synthesized reference with no layout. Its sign-off is the netlist checks (lock, design, bench
and size), the early run on its netlist and the own check of its setup timing at slow_1p08V_125C.

## Closed and open

Closed:
- specification (doc/interface.rst, doc/plan.rst), the Murphi model check (`make model`), and the review table
  (doc/design_review.rst)
- RTL of every unit, wrappers for both kits, testbench and reference model; mutants and coverage in CI; RTL freeze
- constraints by mode; in shift the clock crossings are timed for hold, the scan chain crossings through the
  lockup latches among them, and doc/constraints.rst accounts for the excepted endpoints by exception and mode
- the outline at 1.6:1 on the die, with the keep-out a quarter of the die height from its corner, held to the
  locked die-area goal and checked by the plan check (ratio, keep-out against the die, frozen utilization)
- a tie cell for every constant pin from synthesis: 61 tie nets of one load each, and the ECO split none
- clock-pin slew at tt: leaf drivers split by wire in the clock tree stage, worst 131.5 ps on route 8
- repair margins of 0.15 ns (setup) and 0.20 ns (hold) before detailed routing: setup met and hold at +0.141 ns at
  ff on route 8's extracted routed layout, before the ECO
- the slew misses of route 7: the descriptor macro moved east (0.46 of the core width), 1 detoured net at global
  routing, no slew or capacitance pin over on route 8; the ECO also buffers, on the extracted layout, any net still
  over the slew limit (14 such nets cleared on route 7's layout, outside make)
- builds repeat: two builds of f7ba90f gave byte-identical databases at every stage (runs/route_seventh.rst)
- the hand-off views with a read-back of each (`make views`, 12 checks), the integration notes and the release note
- own measurement of clock insertion delay and skew (`make clock-latency`)

Open:
- **the block is not signed off on the new outline.** Route 8 failed on one antenna net. Its fix (commit 2aa8622,
  buf_8 antenna buffers), with its ECO run on route 8's routed database outside make, gave sign-off with every
  check passing but the record (build B); the next step is one `make signoff` of the head from a clean clone, then
  `--record` and the release run.
- the ECO twinned 2 clock leaf buffers on route 8 (none on route 7); the clock tree stage should leave it none
- the ring_clk insertion delay is 5.2 ns at ss (mean) on route 8, up from 5.1 ns on route 7. The balance step pads
  every cluster to the latest clock gate, so it did not fall (runs/route_fourth.rst)
- runs/signoff.csv holds route 7's figures, recorded from its layout; the record stays open until a signed-off
  layout renews it
- release 1.0, its integration notes and release note still describe route 7's layout; the release run has not
  been made
- density rules are not checked by the sign-off deck; the SRAMs have a typical timing view only, so their timing
  and power are estimates; the IHP level has no layout

tb/pending lists the record. The antenna miss of route 8 is not listed, since build B shows the head clears it.

## Use

    make ci            # the test command: bench, mutants and coverage, IHP bench and size, flow through global
                       # placement with the plan check, early sign-off on both levels, IHP setup timing
    make place         # the flow through detailed placement, with reports and the picture
    make views         # scan chains, clock tree, routing, ECO, GDS and the hand-off views in build/txp/views,
                       # each read back
    make signoff       # every result rebuilt, the views read back, full sign-off at both levels, own checks
    make clock-latency # clock insertion delay and skew at ss, tt and ff on the final layout
    make model         # Murphi protocol models (outside CI)
    make own-checks    # four-state run, IHP traces, SRAM latch margin, scan shift, layout targets, IHP timing,
                       # clock latency

`.ci/run` installs what it needs from Debian and calls `make ci`.

## Tools

The project needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Magic,
Netgen, rumur (Debian package, for `make model`), tcllib, and the `signoff` command, with sky130A and ihp-sg13g2
in `$PDK_ROOT`. `signoff` is the project's sign-off: only its SIGNOFF PASS is signed off.

## Documents

- doc/plan.rst: the specification with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and rules, as seen from outside
- doc/design_review.rst: the review findings and what covers each
- doc/verification.rst: the testbench runs and known weaknesses
- doc/constraints.rst: clocks, modes and exceptions
- doc/integration.rst: notes for chip integration
- doc/release.rst: what release 1.0 contains, how each view is rebuilt, its known limits
- doc/model_check.rst: the Murphi models, their findings and directed tests
- runs/index.rst: the table of runs and their records
