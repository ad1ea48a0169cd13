# Santol-TXP

Santol-TXP is the transit path of our 10G RPR (IEEE 802.17) ring MAC: a dual-queue transit buffer with a
cut-through bypass, an add port and a drop port, one block per ringlet. It is ported from IHP SG13G2 to sky130
(sky130_fd_sc_hd) at 80 MHz and laid out flat with nine SRAM macros. The IHP build is kept as a synthesized
reference.

![Routed block, SRAM rows north and south of the spine, keep-out at the northeast corner](doc/route.png)

The picture is the final layout of run "route 11" (runs/route_eleventh.rst), drawn by flow/backend_layout.py in
`make finish`: the SRAM rows north and south, the descriptor SRAM in the spine and the empty keep-out at the
northeast corner.

## Status

Release 1.1 is signed off. `make signoff` from a clean clone of commit c04becf (run route 11, 10,711 s) gave
`SIGNOFF PASS` on txp with 30 checks passed, the record among them (frozen, rebuilt, levels and faults had
nothing to judge). The txp_ihp runs that the Makefile makes gave `SIGNOFF PARTIAL` with every check that they run
passing, and every own check passed (`make own-checks`, inside the same `make signoff`). `signoff run
signoff/txp.toml --release` on that layout gave `SIGNOFF PASS` as well (1,993 s), with nothing open and nothing
left out. Route 11's stage databases equal those of run route 10, which built the same flow from commit 397fbc2.

The IHP level is a synthesized reference with no layout. Its sign-off is the netlist checks (lock, design, bench
and size), the early run on its netlist and the own check of its setup timing at slow_1p08V_125C.

DRC is the kit's KLayout deck with density not checked. LVS treats the SRAMs as black boxes. The SRAMs have a
typical timing view only, so their timing at ss and ff, the power and the IR drop are estimates.

The commits after c04becf change documents and run records only, none of the flow's inputs, so a build of the
head gives release 1.1's layout; no `make signoff` of the head itself has been run. A trial of the clock tree
stage is kept apart on the branch tree-branches (run clock 2, below under Open).

## Targets and results

Figures are those of run route 11 (commit c04becf, `make signoff` from a clean clone, release 1.1) unless the row
names another run.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, setup at ss 100 C 1.60 V | 80 MHz (12.5 ns), 375 ps uncertainty | met in func and shift; 0.000 ns only on the SRAM read latches, which borrow time | route 11 |
| hold at ff -40 C 1.95 V | 50 ps uncertainty | +0.144 ns, func and shift | route 11 |
| APB clock | 50 MHz, asynchronous, 600 ps uncertainty | met (sign-off's slack check, func and shift) | route 11 |
| scan shift | 25 MHz on both clocks | shift mode met at ss and ff, chain crossings timed for hold | route 11 |
| port budgets | ring-in 5.0 ns, add 5.6 ns, ring-out 6.25 ns, drop 5.6 ns, APB 9 ns | sdc and slack checks pass; port registers within 0.197 ns of the mean clock arrival at ss (at most 0.5) | route 11 |
| cut-through latency | at most 8 cycles | 6 cycles | bench workload, route 11 |
| throughput | one 16-byte word a cycle on every port | ring-out 1.0 word a cycle over the saturated windows and with 2-word frames; ring-in driven back-to-back with every word checked; drop compared in every cycle | bench, route 11 |
| scan chains | 8, within 5% | 8 chains of 994 and 995 flops (0.10%), shift simulation passes | route 11 |
| outline | 1.6:1, long side east-west, 46% at RTL freeze | die 3,159.74 x 1,974.72 um (1.6001:1, 6,239,602 um2); 45.93% at freeze, 46.9% routed | route 11 |
| keep-out | northeast square, a quarter of the block height, only met5 | 495.04 um square from the die's corner (0.2507 of the height); no cell, pin or wire below met5 in it | route 11 |
| pin sides | ring-in west, ring-out east below the keep-out, add and drop south in client order, APB and clocks north | all pins on their sides and in order | route 11 |
| layers | signals met1 to met4, grid met4 and met5 | as specified | route 11 |
| static IR drop | 3% per rail | 0.80% on VDD (14.3 mV), 0.77% on VSS (13.8 mV), an estimate (SRAM power) | route 11 |
| cells | about 36,000 | 38,466 synthesized; 36,696 logic cells by sign-off's count (buffers and ties aside) | route 11 |
| DRC, LVS | clean | 0 markers (KLayout deck, density not checked); LVS clean with the SRAMs as black boxes | route 11 |
| clock-pin slew at tt | 150 ps | worst 113.5 ps, none of 8,227 pins over; the ECO twinned no clock buffer | route 11 |
| slew and capacitance | Liberty and SDC limits | no pin over at ss, tt or ff (worst slew 1.340 ns at ss against 1.5) | route 11 |
| antenna | none | 0 nets over the ratio | route 11 |
| power, workload run | not specified | 156.3 mW, an estimate (it counts 8 mW for each SRAM) | route 11 |
| IHP synthesis | no unmapped cell | 0 | route 11 |
| IHP post-synthesis setup at 1.08 V 125 C | met | +4.873 ns | route 11 |
| sky130 and IHP traces on the throughput run | identical | 9,611 cycles compared, 0 differ (final sky130 netlist against the IHP netlist) | route 11 |
| ring_clk insertion delay (not specified) | - | 4.303 to 4.791 ns at ss, mean 4.573 ns; 1.569 to 1.799 ns at ff (`make clock-latency`) | route 11 |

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
- repair margins of 0.15 ns (setup) and 0.20 ns (hold) before detailed routing; hold at +0.144 ns at ff signed off
- clock-pin slew met in the clock tree stage: the ECO of route 11 twinned no clock buffer, worst pin 113.5 ps at tt
- builds repeat: route 11's 14 stage databases equal route 10's (runs/route_eleventh.rst), as route 9's equalled
  route 8's and its build B's
- sign-off: one `make signoff` of one commit from a clean clone gave SIGNOFF PASS (route 11, c04becf), against a
  record written on the same layout (route 10's)
- release 1.1: the hand-off views with a read-back of each (`make views`, 12 checks), the integration notes and the
  release note (doc/integration.rst, doc/release.rst), from route 11
- own measurement of clock insertion delay and skew (`make clock-latency`)

Open:
- the ring_clk insertion delay of release 1.1 is 4.57 ns at ss (mean). Run clock 2 (runs/clock_second.rst) found
  that the tree above the cluster cells carries about 3.6 ns of it, in stages of 0.50 to 0.85 ns where a clkbuf_16
  drives two to four long branches at once; below them come the clock gate with its drive buffer (0.67 ns) or a
  cluster buffer (0.31 ns), and balance cells up to the latest cluster. Its change, a driver for each branch of a
  fork (commit 5a00b12 on the branch tree-branches), gave a mean of 3.83 ns at ss in a clean `make signoff`
  (run route 12) with every check passing but the record (excepted endpoints 6,934 against 6,912). The register
  skew at ss grew from 0.49 to 0.64 ns there: the routed arrivals depart from the placement estimates, on which
  the balance step judges, by more from branch to branch (standard deviation 0.103 ns against 0.065). The branch
  holds a record written on route 12's layout (commit 6026d64); the change needs a balance that sees the routed
  tree (balancing again after global routing did not converge in run route 2), and one clean `make signoff`,
  before it joins the flow.
- density rules are not checked by the sign-off deck; the SRAMs have a typical timing view only, so their timing
  and power are estimates; the IHP level has no layout

tb/pending is empty at c04becf and at the head.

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
- doc/release.rst: what release 1.1 contains, how each view is rebuilt, its known limits
- doc/model_check.rst: the Murphi models, their findings and directed tests
- runs/index.rst: the table of runs and their records
