# Santol-TXP

Santol-TXP is the transit path of our 10G RPR (IEEE 802.17) ring MAC: a dual-queue transit buffer with a
cut-through bypass, an add port and a drop port, one block per ringlet. It is ported from IHP SG13G2 to sky130
(sky130_fd_sc_hd) at 80 MHz and laid out flat with nine SRAM macros. The IHP build is kept as a synthesized
reference.

![Routed block, SRAM rows north and south of the spine, keep-out at the northeast corner](doc/route.png)

The picture is the final layout of run "route 9" (runs/route_ninth.rst), drawn by flow/backend_layout.py in
`make finish`: the SRAM rows north and south, the descriptor SRAM in the spine and the empty keep-out at the
northeast corner.

## Status

Release 1.0 is signed off. `make signoff` from a clean clone of commit 98607eb (run route 9, 10,821 s) gave
`SIGNOFF PASS` on txp with 30 checks passed, the record among them (frozen, rebuilt, levels and faults had
nothing to judge). The txp_ihp
runs that the Makefile makes gave `SIGNOFF PARTIAL` with every check that they run passing, and every own check
passed (`make own-checks`, inside the same `make signoff`). `signoff run signoff/txp.toml --release` on that
layout gave `SIGNOFF PASS` as well (2,190 s), with nothing open and nothing left out.

The IHP level is a synthesized reference with no layout. Its sign-off is the netlist checks (lock, design, bench
and size), the early run on its netlist and the own check of its setup timing at slow_1p08V_125C.

DRC is the kit's KLayout deck with density not checked. LVS treats the SRAMs as black boxes. The SRAMs have a
typical timing view only, so their timing at ss and ff, the power and the IR drop are estimates.

The commits after 98607eb change the clock tree stage: each clock's root buffer is placed at its pin, and the read
clock delay cells get a feed buffer of their own (run clock 1). `make signoff` of commit 397fbc2 from a clean clone
(run route 10, 10,679 s) gave `SIGNOFF OPEN` with only the record open, since its excepted endpoints (6,912) differ
from route 9's (6,906). Its ECO twinned no clock buffer, the worst clock pin was at 113.5 ps at tt, and the mean
ring_clk insertion delay at ss fell from 5.20 to 4.57 ns. A run with `--record` on route 10's layout gave `SIGNOFF
PASS` and wrote runs/signoff.csv at the head. No `make signoff` of the head has been run yet, so the head is not
signed off, and release 1.0 stays route 9's layout.

## Targets and results

Figures are those of run route 9 (commit 98607eb, `make signoff` from a clean clone) unless the row names another
run.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, setup at ss 100 C 1.60 V | 80 MHz (12.5 ns), 375 ps uncertainty | met in func and shift; 0.000 ns only on the SRAM read latches, which borrow time | route 9 |
| hold at ff -40 C 1.95 V | 50 ps uncertainty | +0.123 ns, func and shift | route 9 |
| APB clock | 50 MHz, asynchronous, 600 ps uncertainty | met (sign-off's slack check, func and shift) | route 9 |
| scan shift | 25 MHz on both clocks | shift mode met at ss and ff, chain crossings timed for hold | route 9 |
| port budgets | ring-in 5.0 ns, add 5.6 ns, ring-out 6.25 ns, drop 5.6 ns, APB 9 ns | sdc and slack checks pass; port registers within 0.190 ns of the mean clock arrival at ss (at most 0.5) | route 9 |
| cut-through latency | at most 8 cycles | 6 cycles | bench workload, route 9 |
| throughput | one 16-byte word a cycle on every port | ring-out 1.0 word a cycle over the saturated windows and with 2-word frames; ring-in driven back-to-back with every word checked; drop compared in every cycle | bench, route 9 |
| scan chains | 8, within 5% | 8 chains of 994 and 995 flops (0.10%), shift simulation passes | route 9 |
| outline | 1.6:1, long side east-west, 46% at RTL freeze | die 3,159.74 x 1,974.72 um (1.6001:1, 6,239,602 um2); 45.93% at freeze, 46.9% routed | route 9 |
| keep-out | northeast square, a quarter of the block height, only met5 | 495.04 um square from the die's corner (0.2507 of the height); no cell, pin or wire below met5 in it | route 9 |
| pin sides | ring-in west, ring-out east below the keep-out, add and drop south in client order, APB and clocks north | all pins on their sides and in order | route 9 |
| layers | signals met1 to met4, grid met4 and met5 | as specified | route 9 |
| static IR drop | 3% per rail | 0.80% on VDD (14.3 mV), 0.77% on VSS (13.8 mV), an estimate (SRAM power) | route 9 |
| cells | about 36,000 | 38,466 synthesized; 36,696 logic cells by sign-off's count (buffers and ties aside) | route 9 |
| DRC, LVS | clean | 0 markers (KLayout deck, density not checked); LVS clean with the SRAMs as black boxes | route 9 |
| clock-pin slew at tt | 150 ps | worst 131.5 ps, none of 8,227 pins over; the ECO twinned 2 read clock roots (route 10: 113.5 ps, no twin) | route 9 |
| slew and capacitance | Liberty and SDC limits | no pin over at ss, tt or ff (worst slew 1.411 ns at ss against 1.5) | route 9 |
| antenna | none | 0 nets over the ratio | route 9 |
| power, workload run | not specified | 156.0 mW, an estimate (it counts 8 mW for each SRAM) | route 9 |
| IHP synthesis | no unmapped cell | 0 | route 9 |
| IHP post-synthesis setup at 1.08 V 125 C | met | +4.873 ns | route 9 |
| sky130 and IHP traces on the throughput run | identical | 9,611 cycles compared, 0 differ (final sky130 netlist against the IHP netlist) | route 9 |
| ring_clk insertion delay (not specified) | - | 4.946 to 5.440 ns at ss, mean 5.202 ns; 1.793 to 2.012 ns at ff (`make clock-latency`); route 10: mean 4.573 ns at ss | route 9 |

Testbench (`signoff run signoff/txp.toml --only design,bench,mutants,coverage`, commit 55d8f72): 12 runs pass on
the RTL, including the model check's ten directed tests, the add-offset sweep and the band-table case; mutants 30 of
30 and 17 of 20 in control logic; coverage 783 of 785 lines and 247 of 249 branches. RTL freeze: commit 55d8f72.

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
- repair margins of 0.15 ns (setup) and 0.20 ns (hold) before detailed routing; hold at +0.123 ns at ff signed off
- builds repeat: route 9's stage databases equal those of route 8 and its build B (runs/route_ninth.rst), and
  route 10's those of run clock 1 (runs/route_tenth.rst)
- sign-off: one `make signoff` of one commit from a clean clone gave SIGNOFF PASS (route 9), against a record
  written on the same layout (route 8's build B); runs/signoff.csv now holds route 10's figures
- the hand-off views with a read-back of each (`make views`, 12 checks), the integration notes and the release note
  (doc/integration.rst, doc/release.rst), from route 9
- own measurement of clock insertion delay and skew (`make clock-latency`)

Open:
- the head is not signed off. Route 10's layout has its record in runs/signoff.csv, and a clean `make signoff` of
  the head must now give SIGNOFF PASS before it replaces release 1.0.
- the ECO of route 9 (release 1.0) twinned 2 read clock roots, whose nets the delay cell at the SRAM's clock pin
  stretched to 323 and 418 um. The head gives that delay cell a feed buffer, and route 10's ECO twinned nothing.
- the ring_clk insertion delay is 5.20 ns at ss (mean) in release 1.0 and 4.57 ns on route 10. The rest is the
  tree's depth at ss (the root and four levels of clkbuf_16, 0.5 to 0.9 ns each on route 8), balance cells, and
  the clock gate with its drive buffer (runs/clock_first.rst); no further cut was tried.
- density rules are not checked by the sign-off deck; the SRAMs have a typical timing view only, so their timing
  and power are estimates; the IHP level has no layout

tb/pending is empty at 98607eb and at the head.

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
