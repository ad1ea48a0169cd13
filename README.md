# Santol-TXP

Santol-TXP is the transit path of our 10G RPR (IEEE 802.17) ring MAC: a dual-queue transit buffer with a
cut-through bypass, an add port and a drop port, one block per ringlet. It is ported from IHP SG13G2 to sky130
(sky130_fd_sc_hd) at 80 MHz and laid out flat with nine SRAM macros. The IHP build is kept as a synthesized
reference.

![Routed block, SRAM rows north and south of the spine, keep-out at the northeast corner](doc/route.png)

The picture is the final layout of run "route 7" (runs/route_seventh.rst), drawn by flow/backend_layout.py in
`make finish`: the SRAM rows north and south, the descriptor SRAM in the spine and the empty keep-out at the
northeast corner.

## Status

Release 1.0 goes out from the layout of run route 7, and it is **not signed off**. `make signoff` at commit f7ba90f
gave `SIGNOFF FAIL` on txp with 27 checks passed, two failed and the record open:

- electrical: 51 pins over the 1.5 ns slew limit at ss in both modes (worst _39409_/B at 2.289 ns) and 2 at tt
  (1.52 ns). They lie on nets that the global router detours round the descriptor macro, where met1 and met3 are full
  west of and above it. Lowering the placement density from 0.55 to 0.40 halved those detours (39 routed nets against
  63 on run route 5) and cleared every capacitance miss, but did not remove them (runs/route_sixth.rst).
- antenna: one net, net14206 on met2 at the SCE pin of a clock gate copy, ratio 1,188.9 against 400. The ECO's
  buffer rounds did not find that pin by its escaped name. Commit 8b918b8 fixes the lookup, and the ECO run again
  with it on route 7's routed database left no antenna net in the flow's own check, but that commit has not been through a make signoff.
- record: runs/signoff.csv still holds run route 3's figures (listed in tb/pending, renewed on a signed-off layout).

Every other check passed in that run: lock, design, size, bench, structure, equiv, crossings, coverage, mutants,
gatesim, placement, grid, macros, parasitics, corners, slack, power, routing, exceptions, clocks, constrained, sdc,
ir, rtl, lvs, drc and goals (frozen, rebuilt, levels and faults had nothing to judge). DRC is the kit's KLayout deck
with density not checked; LVS treats the SRAMs as black boxes. The txp_ihp runs that the Makefile makes gave
`SIGNOFF PARTIAL` with every check that they run passing, and every own check passed (`make own-checks`, inside
the same `make signoff`).

Build A of route 7 began as a clean clone of 676b6da and was moved to f7ba90f before its route stage, after that
stage had crashed. Build B is a clean clone of f7ba90f, built by `make signoff` in one command (3 h 6 min), and gave
the same verdict, the same sign-off figures and the same own-check results. The two builds gave byte-identical
databases at every stage from synthesis to the ECO, so builds of one commit repeat. The head of main differs from f7ba90f by the
ECO's antenna pin lookup (8b918b8) and by documents, so a rebuild of it would mend the antenna net and is not this
layout.

The last layout with SIGNOFF PASS is that of run route 3 after its ECO (runs/route_third.rst), on the outline
before the die was brought to 1.6:1.

## Targets and results

Figures are those of run route 7 (commit f7ba90f, `make signoff`) unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, setup at ss 100 C 1.60 V | 80 MHz (12.5 ns), 375 ps uncertainty | met in func and shift, before and after the ECO; 0.000 ns only on the SRAM read latches, which borrow time | route 7 |
| hold at ff -40 C 1.95 V and ss | 50 ps uncertainty | +0.107 ns at ff, +0.546 ns at ss, both modes | route 7 |
| APB clock | 50 MHz, asynchronous, 600 ps uncertainty | met (sign-off's slack check, func and shift) | route 7 |
| scan shift | 25 MHz on both clocks | shift mode met at ss, tt and ff, chain crossings timed for hold | route 7 |
| port budgets | ring-in 5.0 ns, add 5.6 ns, ring-out 6.25 ns, drop 5.6 ns, APB 9 ns | sdc and slack checks pass; port registers within 0.373 ns of the mean clock arrival at ss (at most 0.5) | route 7 |
| cut-through latency | at most 8 cycles | 6 cycles | bench workload, route 7 |
| throughput | one 16-byte word a cycle on every port | ring-out 1.0 word a cycle over the saturated windows and with 2-word frames; ring-in driven back-to-back with every word checked; drop compared in every cycle | bench, route 7 |
| scan chains | 8, within 5% | 8 chains of 994 and 995 flops (0.10%), shift simulation passes | route 7 |
| outline | 1.6:1, long side east-west, 46% at RTL freeze | die 3,159.74 x 1,974.72 um (1.6001:1, 6,239,602 um2); 45.93% at freeze, 47.0% routed | route 7 |
| keep-out | northeast square, a quarter of the block height, only met5 | 495.04 um square from the die's corner (0.2507 of the height); no cell, pin or wire below met5 in it | route 7 |
| pin sides | ring-in west, ring-out east below the keep-out, add and drop south in client order, APB and clocks north | all pins on their sides and in order | route 7 |
| layers | signals met1 to met4, grid met4 and met5 | as specified | route 7 |
| static IR drop | 3% per rail | 0.79% on VDD (14.2 mV), 0.78% on VSS (14.0 mV), an estimate (SRAM power) | route 7 |
| cells | about 36,000 | 38,466 synthesized (36,696 logic cells) | route 7 |
| DRC, LVS | clean | 0 markers (KLayout deck, density not checked); LVS clean with the SRAMs as black boxes | route 7 |
| clock-pin slew at tt | 150 ps | worst 124.0 ps, none of 8,227 pins over, no ECO twin | route 7 |
| slew and capacitance | Liberty and SDC limits | **51 slew pins over at ss** (worst 2.289 ns), 2 at tt; no capacitance pin over | route 7 |
| antenna | none | **1 net over the ratio** (1,188.9 against 400) | route 7 |
| power, workload run | not specified | 158.4 mW, an estimate (106.5 mW of it the SRAMs) | route 7 |
| IHP synthesis | no unmapped cell | 0 | route 7 |
| IHP post-synthesis setup at 1.08 V 125 C | met | +4.873 ns | route 7 |
| sky130 and IHP traces on the throughput run | identical | 9,611 cycles compared, 0 differ (final sky130 netlist against the IHP netlist) | route 7 |
| ring_clk insertion delay (not specified) | - | 4.513 to 5.375 ns at ss, mean 5.070 ns; 1.689 to 2.040 ns at ff (`make clock-latency`) | route 7 |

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
- clock-pin slew at tt: leaf drivers split by wire in the clock tree stage, worst 124.0 ps on the routed layout
  with no ECO twin
- repair margins of 0.15 ns (setup) and 0.20 ns (hold) before detailed routing: setup met and hold at +0.101 ns at
  ff on the extracted routed layout, before the ECO
- builds repeat: two builds of f7ba90f gave byte-identical databases at every stage (runs/route_seventh.rst)
- the hand-off views with a read-back of each (`make views`, 12 checks), the integration notes and the release note
- own measurement of clock insertion delay and skew (`make clock-latency`)

Open:
- **the block is not signed off on the new outline.** The slew misses come from nets that the global router detours
  round the descriptor macro, where met1 and met3 are full west of and above it. The route stage now lists them
  (41 on route 7). Two more ECO repair rounds on the extracted layout took the slew pins only from 51 to 49
  (runs/route_seventh.rst), so the next step is the floorplan round that macro, which has not been built.
- the antenna net of route 7. With its fix (commit 8b918b8) the ECO, run again on route 7's routed database
  outside make, left no antenna net in the flow's own check, but the fix has not been through a make signoff
- the ring_clk insertion delay is 5.1 ns at ss (mean), up from 4.9 ns on route 5 with the spread placement. The
  balance step pads every cluster to the latest clock gate, so it did not fall (runs/route_fourth.rst)
- runs/signoff.csv still holds run route 3's figures, so the record stays open until a signed-off layout renews it
- density rules are not checked by the sign-off deck; the SRAMs have a typical timing view only, so their timing
  and power are estimates; the IHP level has no layout

tb/pending lists the electrical and antenna misses with their figures, and the record.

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
