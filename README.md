# Santol-TXP

Santol-TXP is the transit path of our 10G RPR (IEEE 802.17) ring MAC: a dual-queue transit buffer with a
cut-through bypass, an add port and a drop port, one block per ringlet. It is ported from IHP SG13G2 to sky130
(sky130_fd_sc_hd) at 80 MHz and laid out flat with nine SRAM macros. The IHP build is kept as a synthesized
reference.

![Routed block of release 2.0.2, SRAM rows north and south of the spine, keep-out at the northeast corner](doc/route.png)

The picture is the final layout of release 2.0.2 from run "route 17" (runs/route_seventeenth.rst), drawn by
flow/backend_layout.py in the finish stage: the SRAM rows north and south, the descriptor SRAM in the spine and the
empty keep-out at the northeast corner. The clock tree's cells and the spare-cell islands do not show at this
scale.

## Status

The head builds release 2.0.2: release 2.0.1's RTL, netlist, function, register map, ID (0x54585002), ports, pins
and outline, with the antenna repair judged on the cells' real gate areas. The kit's cell LEF gives the diode cell's
pin a gate area that the cell does not draw, so the flow and sign-off's antenna check counted each diode as gate,
and release 2.0.1, rebuilt at commit 9241afb, breaks the technology LEF's partial ratio on 86 nets measured on
its GDS. The flow now
reads a run-time copy of the cell LEF without that gate area (flow/kit.tcl), and an own check,
`make check-antenna-gds`, measures the ratios on the final GDS with the metal and gates inside the SRAMs and cells
(doc/verification.rst, Checks on the layout).

Release 2.0.2 is signed off by run route 17 (runs/route_seventeenth.rst): every stage, from synthesis, ran at
commit 4663287 in the working checkout, the sign-off record was written again on its layout (commit d9f7c0d), and
`make signoff` at d9f7c0d gave `SIGNOFF PASS` on txp (30 checks, the lock and the record among them; clock power
19.623 mW against the goal of at most 20.5). The IHP netlist runs passed and every own check passed: the antenna
ratios on the GDS with 0 violations, and the ring_clk insertion delay at ss with mean 3.331 ns (at most 3.50) and
skew 0.431 ns (at most 0.50). The release run on the same layout (`signoff run signoff/txp.toml --release`) gave
`SIGNOFF PASS` with nothing open; the GDS has the SHA-256 sum
37a54ca223a23ec094ae492087a4b73375160ae7ef1d7bce67a406d81078d7e3. runs/signoff.csv holds run route 17's record.
Figures in this file are from run route 17 unless a run is named. The commits after d9f7c0d change documents only.

| release | commit | rebuilds its database and views | signed off by |
|---|---|---|---|
| 1.0 | 98607eb | `make views` | run route 9 (`make signoff`, SIGNOFF PASS) |
| 1.1 | c04becf | `make views` | run route 11 (`make signoff` and the release run, SIGNOFF PASS) |
| 1.2 | 6130ceb | `make eco1-views` (the ECO on release 1.1's database) | run eco 2 (`make signoff` and the release run, SIGNOFF PASS) |
| 2.0 | ada795a | `make views` | run route 15 (`make signoff` and the release run, SIGNOFF PASS) |
| 2.0.1 | 0a3bc44 | `make views` | run route 16 (`make signoff` and the release run, SIGNOFF PASS); rebuilt at 9241afb, its GDS breaks the antenna ratio on 86 nets (run route 17) |
| 2.0.2 | d9f7c0d | `make views` | run route 17 (`make signoff` and the release run, SIGNOFF PASS) |
| 2.1 | deferred | its ECO on release 2.0's database runs at 8ffdec4 (`make eco2-views`, `make signoff-eco2`) | not signed off |

Release 1.2 is release 1.1's routed block with the CONTROL register, made as an ECO on release 1.1's final database
(doc/release.rst); run eco 2 signed it off. At the head, release 1.2's ECO scripts, patches and configurations are
gone, so releases 1.0 to 1.2 rebuild only at their own commits.

Release 2.1 (add_disable in CONTROL bit 1, ID 0x54585003) is specified in the interface note and deferred. Its
RTL and bench patches (eco/), edit list, ECO scripts (flow/eco2*), design files and sign-off configurations
(designs/*_eco2.json, signoff/*_eco2.toml) stay in the tree outside the build and CI. They run at commit 8ffdec4
on release 2.0's database, and their cell names and slacks do not hold for release 2.0.1's layout. No run of that
ECO has yet given a clean routed layout: on release 2.0's final database, detailed routing stopped on pins without
access points and left antenna nets on the new wires, so release 2.1 has no layout and no sign-off.

The IHP level is a synthesized reference with no layout. Its sign-off is the netlist checks (lock, design, bench
and size), the early run on its netlist and the own check of its setup timing at slow_1p08V_125C.

DRC is the kit's KLayout deck with density not checked. LVS treats the SRAMs as black boxes. The SRAMs have a
typical timing view only, so their timing at ss and ff, the power and the IR drop are estimates.

## Targets and results

Setup is the worst slack of the edge-triggered endpoints (`make timing-figures`); the SRAM read latches are listed
apart, since they borrow time and sign-off reads their slack as 0.000 ns.

| target | specification | release 2.0.2 (run route 17) | release 2.0.1 (run route 16) |
|---|---|---|---|
| ring clock, setup at ss 100 C 1.60 V, func | 80 MHz (12.5 ns), 375 ps uncertainty | +1.355 ns (u_add.add_ready[1]_reg/D from u_egress.slice_select[1]_reg/Q) | +1.250 ns (the same path) |
| setup at ss, shift | 25 MHz on both clocks | +6.515 ns (ring_rst_n to a RESET_B pin, u_ingress.u_group_table.g_entry[10].g_used.addr[2]_reg) | +6.512 ns |
| SRAM read latches | borrow within the open phase | largest borrow 2.302 ns at ss (of 5.688 ns allowed), 1.625 ns at tt, 1.325 ns at ff | 2.281, 1.601, 1.318 ns |
| hold at ff -40 C 1.95 V | 50 ps uncertainty | +0.053 ns, func and shift | +0.051 ns |
| APB clock | 50 MHz, asynchronous, 600 ps uncertainty | met (sign-off's slack check, func and shift) | met |
| port budgets | ring-in 5.0 ns, add 5.6 ns, ring-out 6.25 ns, drop 5.6 ns, APB 9 ns | sdc and slack checks pass; port registers within 0.210 ns of the mean clock arrival at ss | within 0.221 ns |
| ring_clk insertion delay at ss (release 2.0 target: mean at most 3.50 ns, skew at most 0.50 ns) | - | 3.145 to 3.575 ns, mean 3.331 ns, skew 0.431 ns; at ff 1.132 to 1.347 ns (`make clock-latency`) | mean 3.320 ns, skew 0.474 ns |
| clock power on the workload run (goal: at most release 1.1's 20.5 mW) | - | 19.623 mW | 19.599 mW |
| cut-through latency | at most 8 cycles (bypass_disable at 0) | 6 cycles (bench workload) | 6 cycles |
| first word with bypass_disable at 1 | that of the queue path | 6 cycles for a frame into an empty queue with no add eligible | as release 2.0.2 |
| throughput | one 16-byte word a cycle on every port | ring-out 1.0 word a cycle over the saturated windows and with 2-word frames; ring-in back-to-back with every word checked; drop compared in every cycle | as release 2.0.2 |
| frames end on their last word | every frame with rout_end on its last word (interface note, Frame format) | met in the short run's backlog phases (36 cases and the bursts) | met |
| scan chains | 8, within 5% | 8 chains of 996 or 997 flops (0.10%), 108 spare flops off the chains and tied; shift simulation passes | as release 2.0.2 |
| outline, pins, layers | 1.6:1, pin sides and order, signals met1 to met4 | die 3,159.74 x 1,974.72 um (1.6001:1); pin sides and order, layers (layout targets check) | as release 2.0.2 |
| keep-out | northeast square, a quarter of the block height, only met5 | no cell, pin or wire below met5 in it (layout targets check) | as release 2.0.2 |
| static IR drop | 3% per rail | 0.79% on VDD (14.3 mV), an estimate (SRAM power) | 0.79% on VDD, 0.77% on VSS |
| cells | about 36,000 | 38,901 by sign-off's count; 37,124 logic cells by sign-off's count; 1,188 spare cells | as release 2.0.2 |
| DRC, LVS | clean | 0 markers (KLayout deck, density not checked); LVS clean with the SRAMs as black boxes | clean |
| clock-pin slew at tt | 150 ps | worst 113.2 ps | 115.2 ps |
| slew and capacitance | Liberty and SDC limits | no pin over at ss, tt or ff (sign-off's electrical check) | none over |
| antenna | none | 0 nets over the ratio by sign-off's check with the diode's true gate area, and 0 violations measured on the GDS with the metal and gates inside the SRAMs and cells (`make check-antenna-gds`); 10,175 diodes, 1,613 jumpers, 2 antenna buffers | 0 nets by sign-off's check, which counted the diodes as gate; release 2.0.1 rebuilt at 9241afb: 86 nets over the ratio on its GDS (worst 5800 against 2948 on met3); 7,214 diodes |
| power, workload run | not specified | 156.45 mW, an estimate, of which 106.5 mW in the SRAMs | 156.33 mW |
| IHP synthesis, setup at 1.08 V 125 C | no unmapped cell, met | 0 unmapped, +4.872 ns | +4.872 ns |
| sky130 and IHP traces on the throughput run | identical | 9,611 cycles compared, 0 differ | 0 differ |

Testbench: release 1.2's bench with the backlog phases added to its short run (doc/verification.rst, Backlog
phases), with the reference model's occupancy window of one cycle. The reference model is held by the lock; the
bench file is not. In run route 17's sign-off every bench run passed on the RTL and on the synthesized and final netlists (gatesim, four start states); mutants 30 of 30 and
17 of 20 in control logic, whose three survivors are release 2.0's; coverage 797 of 799 lines and 249 of 251
branches. The two lines not covered are the turn between the queues' descriptor reads, which
`make prove-desc-queue` proves unreachable under its stated assumptions. RTL of releases 2.0.1 and 2.0.2: commit cbc3c94
(release 2.0's freeze: d58bc4f).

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
- releases 1.0, 1.1, 1.2, 2.0 and 2.0.1, each signed off by `make signoff` from a clean clone, and release 2.0.2,
  signed off by `make signoff` in the working checkout (table above), with their views, integration notes and
  release note (doc/integration.rst, doc/release.rst)
- antenna ratios with the diode's true gate area: the flow reads a copy of the cell LEF whose diode pin has no gate
  area, and `make check-antenna-gds` (in own-checks) measures the partial ratios on the final GDS with the metal
  and gates inside the SRAMs and cells; it failed on release 2.0.1 rebuilt at 9241afb (86 nets, worst 5800 against
  2948 on met3) and on a drawn 2,000 um met1 wire on one gate, and passed on run route 17 (0 violations)
- the descriptor mend of release 2.0.1: the short run's backlog phases fail on release 2.0's descriptor queue
  (rout_end missing) and pass on the head's, and `make prove-desc-queue` (in CI and the own checks) proves that
  the two queues never ask for a descriptor read in the same cycle, under its stated assumptions; it fails on
  release 2.0's descriptor queue
- the interface note states the arbiter's occupancy as of the previous edge, the ready bits' meaning when both are
  high, and the rules for a close at word 1 or 101, the staging register, APB wait states and eligibility from the
  SRAM
- release 1.2's change written back into the RTL, with release 1.2's testbench (commit d58bc4f, the RTL freeze of
  release 2.0); release 1.2's ECO targets left make ci and make signoff in the same commit, and CI passed on it
- the clock tree drawn from the floorplan (doc/plan.rst, Clock tree; flow/cts.tcl), sized to slack, with the taps
  balanced on the global routes and the clusters on the routed layout's extraction (flow/eco.tcl): in run route 17
  the ring_clk registers lie at a mean of 3.331 ns and a skew of 0.431 ns at ss (targets 3.50 and 0.50), and
  sign-off's clock power is 19.623 mW (goal at most 20.5); run route 16 gave 3.320, 0.474 and 19.599. Runs route 13 and 14 missed the skew (0.740 and 0.609
  ns) and the clock power goal (24.151 and 20.786 mW); their records say why.
- spare-cell islands (flow/spares.tcl), the spare list with the views, and the chain checks that count spare flops
  apart, each seen to fail on a damaged copy
- `make clock-latency` fails where the ring_clk registers at ss miss 3.50 ns mean or 0.50 ns skew; it failed on
  release 1.1's layout (mean 4.573 ns) and on runs route 13 and 14 (skew)
- an own check that fails on an antenna diode without a net (`make check-antenna-diodes`, in own-checks); it
  failed on release 1.2's layout (six diodes) and passed on runs route 13 to 17 (10,175 diodes in route 17)
- the repair stage names every incremental global route's congestion report at its start and prints each route's
  overflow, so no report goes to a stray file
- each scan chain ends on a flop that is known after reset in functional mode; the four-state check of the final
  netlist failed on run route 13's (scan_out[5]) and passed on runs route 14 to 17
- `make timing-figures` reports the worst edge-triggered setup at ss per mode and the largest latch borrow per
  corner from the views

Open:
- release 2.1 (add_disable, ID 0x54585003) is deferred: its ECO runs only at 8ffdec4 on release 2.0's database and
  has not given a clean routed layout
- run route 17 ran in the working checkout, not a clean clone; its stages ran at 4663287 and its sign-off at
  d9f7c0d, which changes the record alone
- the release 2.0.1 rebuild on this machine (GDS sum e0a63d39...) differs from run route 16's GDS (29335aa7...)
  although its tree stage gave the same figures; where they part was not looked for
- `make check-antenna-gds` judges the technology LEF's partial ratios only; no foundry antenna deck was run
- the proof's first assumption, one queue popping a cycle, rests on the egress select being one-hot, which was read
  in the RTL and not proved
- hold at ff fell from +0.090 ns (release 2.0) to +0.051 ns (+0.053 ns in release 2.0.2); why was not analysed
- the ECO stage's detailed routing stops on pins without access points that it did not touch, and make's loop
  reruns the stage with each pin's nets routed again (four attempts in runs route 16 and 17)
- the route stage's tap rebalance on the global routes raised the mean insertion delay by 0.13 ns in runs route 14
  and 15 without narrowing the spread, which the ECO's balance on the extraction then set; whether to keep it is
  open
- density rules are not checked by the sign-off deck; the SRAMs have a typical timing view only, so their timing
  and power are estimates; the IHP level has no layout

tb/pending is empty.

## Use

    make ci            # the test command: bench, mutants and coverage, IHP bench and size, the descriptor queue
                       # proof, flow through global placement with the plan check, early sign-off on both levels,
                       # IHP setup timing
    make place         # the flow through detailed placement, with reports and the picture
    make views         # scan chains, spare cells, clock tree, routing, repair, GDS and the hand-off views in
                       # build/txp/views, each read back
    make signoff       # every result rebuilt, the views read back, sign-off of txp and the IHP netlist, own checks
    make clock-latency # clock insertion delay and skew at ss, tt and ff, held to 3.50 ns mean and 0.50 ns skew
    make timing-figures # worst edge-triggered setup per mode, largest latch borrow per corner, from the views
    make prove-desc-queue # k-induction proof of the descriptor queue's read requests and slots (sby)
    make model         # Murphi protocol models (outside CI)
    make own-checks    # four-state run, IHP traces, SRAM latch margin, scan shift, layout targets, IHP timing,
                       # clock latency, antenna diodes, antenna ratios on the GDS, the descriptor queue proof

`.ci/run` installs what it needs from Debian and calls `make ci`.

## Tools

The project needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Magic,
Netgen, SymbiYosys with Yices (for `make prove-desc-queue`), rumur (Debian package, for `make model`), tcllib, and the `signoff` command, with sky130A and ihp-sg13g2
in `$PDK_ROOT`. `signoff` is the project's sign-off: only its SIGNOFF PASS is signed off.

## Documents

- doc/plan.rst: the specification with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and rules, as seen from outside
- doc/design_review.rst: the review findings and what covers each
- doc/verification.rst: the testbench runs and known weaknesses
- doc/constraints.rst: clocks, modes and exceptions
- doc/integration.rst: notes for chip integration
- doc/release.rst: what releases 2.0.2, 2.0.1, 2.0, 1.2 and 1.1 contain, their figures against the release before,
  release 1.2's ECO cells, how each view is rebuilt, known limits
- doc/model_check.rst: the Murphi models, their findings and directed tests
- runs/index.rst: the table of runs and their records
