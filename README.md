# Santol-TXP

Santol-TXP is the transit path of our 10G RPR (IEEE 802.17) ring MAC: a dual-queue transit buffer with a
cut-through bypass, an add port and a drop port, one block per ringlet. It is ported from IHP SG13G2 to sky130
(sky130_fd_sc_hd) at 80 MHz and laid out flat with nine SRAM macros. The IHP build is kept as a synthesized
reference.

![Routed block of release 2.0, SRAM rows north and south of the spine, keep-out at the northeast corner](doc/route.png)

The picture is the final layout of release 2.0 from run "route 15" (runs/route_fifteenth.rst), drawn by
flow/backend_layout.py in the finish stage: the SRAM rows north and south, the descriptor SRAM in the spine and the
empty keep-out at the northeast corner. The clock tree's cells and the spare-cell islands do not show at this
scale.

## Status

The head builds release 2.0, a full-layer revision whose aim is the clock tree. It carries release 1.2's CONTROL
register in the RTL (RTL freeze of release 2.0: commit d58bc4f; function, register map and ID 0x54585002 as in
release 1.2), a clock tree that the tree stage draws from the floorplan and sizes to its slack, a balance of the
tree's taps on the global routes' parasitics and of its clusters on the routed layout's extraction, and spare-cell
islands for metal-only ECOs (doc/plan.rst, Clock tree, Scan and Spare cells).

Release 2.0 is signed off by run route 15 (runs/route_fifteenth.rst): one `make signoff` in a clean clone, whose
stages up to routing ran from commit dd4490a and whose ECO stage and everything after it ran from commit ada795a
(the clone was brought to ada795a while its route stage ran; ada795a changes only flow/eco.tcl, so every earlier
stage has the same inputs at both commits). It gave `SIGNOFF PASS` on txp (30 checks, the clock power goal
19.988 mW against at most 20.5 and the record among them), the IHP netlist runs passed, and every own check
passed, the ring_clk insertion delay at ss among them: mean 3.312 ns (at most 3.50), skew 0.444 ns (at most
0.50). The release run on the same layout (`signoff run signoff/txp.toml --release`) gave `SIGNOFF PASS` with
nothing open (30 checks); it read the GDS with the SHA-256 sum
38bfe100914237196590612e6a20dd995421564f6ddaf577a14d670056be9b3a. runs/signoff.csv holds run route 14's record, which route 15's figures meet within 2%.
The testbench is release 1.2's, held by the lock. Figures in this file are from run route 15 unless a run is named.

| release | commit | rebuilds its database and views | signed off by |
|---|---|---|---|
| 1.0 | 98607eb | `make views` | run route 9 (`make signoff`, SIGNOFF PASS) |
| 1.1 | c04becf | `make views` | run route 11 (`make signoff` and the release run, SIGNOFF PASS) |
| 1.2 | 6130ceb | `make eco1-views` (the ECO on release 1.1's database) | run eco 2 (`make signoff` and the release run, SIGNOFF PASS) |
| 2.0 | ada795a | `make views` | run route 15 (`make signoff` and the release run, SIGNOFF PASS) |

Release 1.2 is release 1.1's routed block with the CONTROL register, made as an ECO on release 1.1's final database
(doc/release.rst); run eco 2 signed it off. At the head, release 1.2's ECO scripts, patches and configurations are
gone, so releases 1.0 to 1.2 rebuild only at their own commits.

The IHP level is a synthesized reference with no layout. Its sign-off is the netlist checks (lock, design, bench
and size), the early run on its netlist and the own check of its setup timing at slow_1p08V_125C.

DRC is the kit's KLayout deck with density not checked. LVS treats the SRAMs as black boxes. The SRAMs have a
typical timing view only, so their timing at ss and ff, the power and the IR drop are estimates.

## Targets and results

Setup is the worst slack of the edge-triggered endpoints (`make timing-figures`); the SRAM read latches are listed
apart, since they borrow time and sign-off reads their slack as 0.000 ns. Release 1.2's figures are those of run
eco 1 (runs/eco_first.rst), which run eco 2 gave again.

| target | specification | release 2.0 (run route 15) | release 1.2 (run eco 1) |
|---|---|---|---|
| ring clock, setup at ss 100 C 1.60 V, func | 80 MHz (12.5 ns), 375 ps uncertainty | +0.707 ns (u_add.add_ready[0]_reg/D) | +0.212 ns (u_regs.rsp_rdata[1]_reg/D, a changed input, from u_regs.read_count[0]_reg) |
| setup at ss, shift | 25 MHz on both clocks | +5.989 ns (a clock gate's GATE, u_regs.g_count[18].u_gate.u_cell_copy1; its start point was not read) | +6.142 ns (ring_rst_n to a clock gate's GATE, bounded by set_max_delay); clocked paths +15.176 ns |
| SRAM read latches | borrow within the open phase | largest borrow 2.241 ns at ss (of 5.662 ns allowed), 1.627 ns at tt, 1.344 ns at ff | largest borrow 2.158 ns at ss (of 5.398 ns allowed), 1.592 ns at tt, 1.325 ns at ff |
| hold at ff -40 C 1.95 V | 50 ps uncertainty | +0.090 ns, func and shift | +0.144 ns, func and shift |
| APB clock | 50 MHz, asynchronous, 600 ps uncertainty | met (sign-off's slack check, func and shift) | met |
| port budgets | ring-in 5.0 ns, add 5.6 ns, ring-out 6.25 ns, drop 5.6 ns, APB 9 ns | sdc and slack checks pass; port registers within 0.163 ns of the mean clock arrival at ss (at most 0.5) | sdc and slack checks pass; port registers within 0.197 ns of the mean at ss |
| ring_clk insertion delay at ss (release 2.0 target: mean at most 3.50 ns, skew at most 0.50 ns) | - | 3.113 to 3.557 ns, mean 3.312 ns, skew 0.444 ns; at ff 1.126 to 1.320 ns (`make clock-latency`) | 4.298 to 4.817 ns, mean 4.588 ns, skew 0.519 ns; at ff 1.567 to 1.806 ns |
| clock power on the workload run (release 2.0 goal: at most release 1.1's 20.5 mW) | - | 19.988 mW | 20.60 mW |
| cut-through latency | at most 8 cycles (bypass_disable at 0) | 6 cycles (bench workload) | 6 cycles |
| first word with bypass_disable at 1 | that of the queue path | 6 cycles for a frame into an empty queue with no add eligible; ring-out 1.0 word a cycle with the bit at 1 | as release 2.0 |
| throughput | one 16-byte word a cycle on every port | ring-out 1.0 word a cycle over the saturated windows and with 2-word frames; ring-in back-to-back with every word checked; drop compared in every cycle | as release 2.0 |
| scan chains | 8, within 5% | 8 chains of 995 flops (0.00%), 100 spare flops off the chains and tied; shift simulation passes | 8 chains of 994 to 997 flops (0.30%) |
| outline, pins, layers | 1.6:1, pin sides and order, signals met1 to met4 | unchanged: the abstract from its MACRO line to its obstructions is byte for byte run eco 2's of release 1.2 | as release 1.1: die 3,159.74 x 1,974.72 um (1.6001:1) |
| keep-out | northeast square, a quarter of the block height, only met5 | no cell, pin or wire below met5 in it (layout targets check) | as release 1.1 |
| static IR drop | 3% per rail | 0.79% on VDD (14.3 mV), 0.77% on VSS (13.9 mV), an estimate (SRAM power) | 0.80% on VDD (14.3 mV), 0.77% on VSS (13.8 mV) |
| cells | about 36,000 | 38,866 synthesized; 37,094 logic cells by sign-off's count; 1,100 spare cells | 38,866 synthesized; 37,094 logic cells |
| DRC, LVS | clean | 0 markers (KLayout deck, density not checked); LVS clean with the SRAMs as black boxes | 0 markers; LVS clean |
| clock-pin slew at tt | 150 ps | worst 112.0 ps, none of 8,229 pins over | worst 113.45 ps, none of 8,229 pins over |
| slew and capacitance | Liberty and SDC limits | no pin over at ss, tt or ff (worst slew 1.47 ns at ss against 1.5) | no pin over (worst slew 1.338 ns at ss) |
| antenna | none | 0 nets over the ratio; 7,524 diodes, each on a net with other pins | 0 nets over the ratio |
| power, workload run | not specified | 156.84 mW, an estimate, of which 106.5 mW in the SRAMs (34.5 mW from their own views and 72 mW that sign-off adds) | 156.5 mW, an estimate |
| IHP synthesis, setup at 1.08 V 125 C | no unmapped cell, met | 0 unmapped, +4.873 ns | 0 unmapped, +4.873 ns |
| sky130 and IHP traces on the throughput run | identical | 9,611 cycles compared, 0 differ | 9,611 cycles compared, 0 differ |

Testbench: release 1.2's bench (doc/verification.rst, Release 1.2 bench), held by the lock. In run route 15's
sign-off every bench run passed on the RTL and on the synthesized netlist (gatesim, four start states); mutants 30
of 30 and 17 of 20 in control logic, whose three survivors make the same changes as release 1.1's three; coverage
788 of 790 lines and 250 of 252 branches. RTL freeze of release 2.0: commit d58bc4f (release 1.1's: 55d8f72).

## Closed and open

Closed:
- specification (doc/interface.rst, doc/plan.rst), the Murphi model check (`make model`), and the review table
  (doc/design_review.rst), with the review of the release 1.2 change (E1 to E5) and of release 2.0's plan (G1 to
  G14, R2a to R2e)
- RTL of every unit, wrappers for both kits, testbench and reference model; mutants and coverage in CI
- constraints by mode; in shift the clock crossings are timed for hold, the scan chain crossings through the
  lockup latches among them, and doc/constraints.rst accounts for the excepted endpoints by exception and mode
- the outline at 1.6:1 on the die, with the keep-out a quarter of the die height from its corner, held to the
  locked die-area goal and checked by the plan check
- releases 1.0, 1.1, 1.2 and 2.0, each signed off by one `make signoff` from a clean clone (table above), with
  their views, integration notes and release note (doc/integration.rst, doc/release.rst)
- release 1.2's change written back into the RTL, with release 1.2's testbench (commit d58bc4f, the RTL freeze of
  release 2.0); release 1.2's ECO targets left make ci and make signoff in the same commit, and CI passed on it
- the clock tree drawn from the floorplan (doc/plan.rst, Clock tree; flow/cts.tcl), sized to slack, with the taps
  balanced on the global routes and the clusters on the routed layout's extraction (flow/eco.tcl): in run route 15
  the ring_clk registers lie at a mean of 3.312 ns and a skew of 0.444 ns at ss (targets 3.50 and 0.50), and
  sign-off's clock power is 19.988 mW (goal at most 20.5). Runs route 13 and 14 missed the skew (0.740 and 0.609
  ns) and the clock power goal (24.151 and 20.786 mW); their records say why.
- spare-cell islands (flow/spares.tcl), the spare list with the views, and the chain checks that count spare flops
  apart, each seen to fail on a damaged copy
- `make clock-latency` fails where the ring_clk registers at ss miss 3.50 ns mean or 0.50 ns skew; it failed on
  release 1.1's layout (mean 4.573 ns) and on runs route 13 and 14 (skew)
- an own check that fails on an antenna diode without a net (`make check-antenna-diodes`, in own-checks); it
  failed on release 1.2's layout (six diodes) and passed on runs route 13, 14 and 15 (7,524 diodes in route 15)
- the repair stage names every incremental global route's congestion report at its start and prints each route's
  overflow, so no report goes to a stray file
- each scan chain ends on a flop that is known after reset in functional mode; the four-state check of the final
  netlist failed on run route 13's (scan_out[5]) and passed on runs route 14 and 15
- `make timing-figures` reports the worst edge-triggered setup at ss per mode and the largest latch borrow per
  corner from the views

Open:
- the route stage's tap rebalance on the global routes raised the mean insertion delay by 0.13 ns in runs route 14
  and 15 without narrowing the spread, which the ECO's balance on the extraction then set; whether to keep it is
  open
- runs/signoff.csv holds run route 14's figures, which route 15 meets within 2%; it was not written again from
  route 15's layout
- density rules are not checked by the sign-off deck; the SRAMs have a typical timing view only, so their timing
  and power are estimates; the IHP level has no layout

tb/pending is empty.

## Use

    make ci            # the test command: bench, mutants and coverage, IHP bench and size, flow through global
                       # placement with the plan check, early sign-off on both levels, IHP setup timing
    make place         # the flow through detailed placement, with reports and the picture
    make views         # scan chains, spare cells, clock tree, routing, repair, GDS and the hand-off views in
                       # build/txp/views, each read back
    make signoff       # every result rebuilt, the views read back, sign-off of txp and the IHP netlist, own checks
    make clock-latency # clock insertion delay and skew at ss, tt and ff, held to 3.50 ns mean and 0.50 ns skew
    make timing-figures # worst edge-triggered setup per mode, largest latch borrow per corner, from the views
    make model         # Murphi protocol models (outside CI)
    make own-checks    # four-state run, IHP traces, SRAM latch margin, scan shift, layout targets, IHP timing,
                       # clock latency, antenna diodes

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
- doc/release.rst: what releases 2.0, 1.2 and 1.1 contain, release 2.0's figures against release 1.2, release
  1.2's ECO cells, how each view is rebuilt, known limits
- doc/model_check.rst: the Murphi models, their findings and directed tests
- runs/index.rst: the table of runs and their records
