# Santol-TXP

Santol-TXP is the transit path of our 10G RPR (IEEE 802.17) ring MAC: a dual-queue transit buffer with a
cut-through bypass, an add port and a drop port, one block per ringlet. It is ported from IHP SG13G2 to sky130
(sky130_fd_sc_hd) at 80 MHz and laid out flat with nine SRAM macros. The IHP build is kept as a synthesized
reference.

![Routed block of release 1.2, SRAM rows north and south of the spine, keep-out at the northeast corner](doc/route.png)

The picture is the final layout of release 1.2 from run "eco 1" (runs/eco_first.rst), drawn by
flow/backend_layout.py in the finish stage: the SRAM rows north and south, the descriptor SRAM in the spine and the
empty keep-out at the northeast corner. The ECO's few hundred cells do not show at this scale.

## Status

Release 1.2 is release 1.1's routed block with the CONTROL register (0x00C, bit 0 bypass_disable) and ID 0x54585002,
made as an ECO on release 1.1's final database (doc/release.rst). Both releases are signed off. In run eco 2
(runs/eco_second.rst), one `make signoff` from a clean clone of commit 6130ceb rebuilt release 1.1, ran the ECO on
its database, and gave `SIGNOFF PASS` on txp (30 checks) and on txp_eco1 (31 checks, the [frozen] table, the goals
and the record among them: no start cell moved, 490 cells added, 127 removed, none resized, 1,142 nets rerouted).
Every own check on both layouts passed, and both sets of views were read back, release 1.2's abstract with pins and
outline equal to release 1.1's. The IHP netlist runs (txp_ihp, txp_ihp_eco1) gave `SIGNOFF PARTIAL` with every
check that they run passing. The release run, `signoff run signoff/txp_eco1.toml --release` on that layout, gave
`SIGNOFF PASS` (31 checks, record 23 of 23) with nothing open. Every stage database of run eco 2 equals run eco 1's
(runs/eco_first.rst), in which the record of txp_eco1 was written with `--record`.

Release 1.1 stays buildable and signed off beside it: `make views` rebuilds its database and signoff/txp.toml
signs it off. It was signed off in run route 11 (`make signoff` from a clean clone of c04becf, 10,711 s, and the
release run, both SIGNOFF PASS). In run eco 1, a clean clone of ce5027c rebuilt it on a new machine (`make views`,
exit 0) and `signoff run signoff/txp.toml` on that layout gave SIGNOFF PASS again (30 checks, 2,241 s at 4 cores),
with every figure of the record equal to route 11's.

The IHP level is a synthesized reference with no layout. Its sign-off is the netlist checks (lock, design, bench
and size), the early run on its netlist and the own check of its setup timing at slow_1p08V_125C, for each release.

DRC is the kit's KLayout deck with density not checked. LVS treats the SRAMs as black boxes. The SRAMs have a
typical timing view only, so their timing at ss and ff, the power and the IR drop are estimates.

## Targets and results

Figures of release 1.2 are those of run eco 1 (runs/eco_first.rst), whose layout run eco 2 (`make signoff` of
commit 6130ceb) built again to the same databases and signed off with the same record; those of release 1.1 are
route 11's (commit c04becf), which runs eco 1 and eco 2 gave again. Setup is the worst slack of the
edge-triggered endpoints; the SRAM read latches are listed apart, since they borrow time and sign-off reads their
slack as 0.000 ns.

| target | specification | release 1.2 (run eco 1) | release 1.1 (route 11) |
|---|---|---|---|
| ring clock, setup at ss 100 C 1.60 V, func | 80 MHz (12.5 ns), 375 ps uncertainty | +0.212 ns (u_regs.rsp_rdata[1]_reg/D, a changed input, from u_regs.read_count[0]_reg) | +1.040 ns (u_egress.slice_select[4]_reg/D) |
| setup at ss, shift | 25 MHz on both clocks | +6.142 ns on the same reset path; clocked paths +15.176 ns | +6.242 ns on a reset path bounded by set_max_delay (ring_rst_n to a clock gate's GATE); clocked paths +15.198 ns |
| SRAM read latches at ss | borrow within the open phase | largest borrow 2.158 ns at ss (of 5.398 ns allowed), 1.592 ns at tt, 1.325 ns at ff | largest borrow 2.158 ns at ss (of 5.403 ns allowed), 1.592 ns at tt, 1.325 ns at ff |
| hold at ff -40 C 1.95 V | 50 ps uncertainty | +0.144 ns, func and shift | +0.144 ns, func and shift |
| APB clock | 50 MHz, asynchronous, 600 ps uncertainty | met (sign-off's slack check, func and shift) | met (sign-off's slack check, func and shift) |
| port budgets | ring-in 5.0 ns, add 5.6 ns, ring-out 6.25 ns, drop 5.6 ns, APB 9 ns | sdc and slack checks pass; port registers within 0.197 ns of the mean clock arrival at ss (at most 0.5) | sdc and slack checks pass; port registers within 0.197 ns of the mean clock arrival at ss (at most 0.5) |
| cut-through latency | at most 8 cycles (bypass_disable at 0) | 6 cycles with the bit at 0 (bench workload) | 6 cycles (bench workload) |
| first word with bypass_disable at 1 | that of the queue path | 6 cycles for a frame into an empty queue with no add eligible; ring-out 1.0 word a cycle over the saturated windows with the bit at 1 | - (no CONTROL register) |
| throughput | one 16-byte word a cycle on every port | as release 1.1, on the patched bench | ring-out 1.0 word a cycle over the saturated windows and with 2-word frames; ring-in driven back-to-back with every word checked; drop compared in every cycle |
| scan chains | 8, within 5% | 8 chains of 994 to 997 flops (0.30%), the two new flops in chain 0; shift simulation passes | 8 chains of 994 and 995 flops (0.10%), shift simulation passes |
| outline, pins, layers | 1.6:1, pin sides and order, signals met1 to met4 | unchanged: the frozen check finds no change to ports, pins, pin order or outline, and the abstract's pins and outline equal release 1.1's | die 3,159.74 x 1,974.72 um (1.6001:1); all pins on their sides and in order; as specified |
| keep-out | northeast square, a quarter of the block height, only met5 | as release 1.1: no cell, pin or wire below met5 in it | 495.04 um square from the die's corner (0.2507 of the height); no cell, pin or wire below met5 in it |
| static IR drop | 3% per rail | 0.80% on VDD (14.3 mV), 0.77% on VSS (13.8 mV), an estimate (SRAM power) | 0.80% on VDD (14.3 mV), 0.77% on VSS (13.8 mV), an estimate (SRAM power) |
| cells | about 36,000 | 38,866 synthesized from the patched RTL; 37,094 logic cells by sign-off's count; the ECO added 490 cells and removed 127 | 38,466 synthesized; 36,696 logic cells by sign-off's count (buffers and ties aside) |
| DRC, LVS | clean | 0 markers (KLayout deck, density not checked); LVS clean with the SRAMs as black boxes | 0 markers (KLayout deck, density not checked); LVS clean with the SRAMs as black boxes |
| clock-pin slew at tt | 150 ps | worst 113.45 ps, none of 8,229 pins over | worst 113.5 ps, none of 8,227 pins over |
| slew and capacitance | Liberty and SDC limits | no pin over at ss, tt or ff (worst slew 1.338 ns at ss against 1.5) | no pin over at ss, tt or ff (worst slew 1.340 ns at ss against 1.5) |
| antenna | none | 0 nets over the ratio | 0 nets over the ratio |
| power, workload run | not specified | 156.5 mW, an estimate: 84.5 mW from the Liberty views on the workload (34.5 mW of it in the SRAMs' own views) and 72 mW that sign-off adds for the nine SRAMs | 156.3 mW, an estimate: 84.3 mW from the Liberty views on the workload (34.5 mW of it in the SRAMs' own views) and 72 mW that sign-off adds for the nine SRAMs at the specification's 8 mW each |
| ring_clk insertion delay at ss (not specified) | - | 4.298 to 4.817 ns, mean 4.588 ns, skew 0.519 ns; at ff 1.567 to 1.806 ns (`make eco1-checks`) | 4.303 to 4.791 ns, mean 4.573 ns, skew 0.489 ns; at ff 1.569 to 1.799 ns (`make clock-latency`) |
| IHP synthesis, setup at 1.08 V 125 C | no unmapped cell, met | 0 unmapped, +4.873 ns, from the patched RTL | 0 unmapped, +4.873 ns |
| sky130 and IHP traces on the throughput run | identical | 9,611 cycles compared, 0 differ (ECO'd netlist against the patched IHP netlist, patched bench) | 9,611 cycles compared, 0 differ (final sky130 netlist against the IHP netlist) |

Testbench of release 1.1 (`signoff run signoff/txp.toml --only design,bench,mutants,coverage`, commit 55d8f72): 12
runs pass on the RTL, including the model check's ten directed tests, the add-offset sweep and the band-table case;
mutants 30 of 30 and 17 of 20 in control logic; coverage 783 of 785 lines and 247 of 249 branches. RTL freeze:
commit 55d8f72. Release 1.2's bench is the frozen one with eco/eco1_bench.patch (doc/verification.rst, Release 1.2
bench): in the sign-off run of run eco 1 every bench run passed on the patched RTL
and on the ECO'd netlist (gatesim, four start states); mutants 30 of 30 and 17 of 20 in control logic, whose three
survivors make the same changes as release 1.1's three; coverage 788 of 790 lines and 250 of 252 branches.

## Closed and open

Closed:
- specification (doc/interface.rst, doc/plan.rst), the Murphi model check (`make model`), and the review table
  (doc/design_review.rst), with the review of the release 1.2 change (E1 to E5)
- RTL of every unit, wrappers for both kits, testbench and reference model; mutants and coverage in CI; RTL freeze
- constraints by mode; in shift the clock crossings are timed for hold, the scan chain crossings through the
  lockup latches among them, and doc/constraints.rst accounts for the excepted endpoints by exception and mode
- the outline at 1.6:1 on the die, with the keep-out a quarter of the die height from its corner, held to the
  locked die-area goal and checked by the plan check (ratio, keep-out against the die, frozen utilization)
- a tie cell for every constant pin from synthesis: 61 tie nets of one load each, and the ECO split none
- repair margins of 0.15 ns (setup) and 0.20 ns (hold) before detailed routing; hold at +0.144 ns at ff signed off
- clock-pin slew met in the clock tree stage: the ECO of route 11 twinned no clock buffer, worst pin 113.5 ps at tt
- builds repeat: route 11's 14 stage databases equal route 10's (runs/route_eleventh.rst), as route 9's equalled
  route 8's and its build B's; run eco 1's rebuild of release 1.1 gave route 11's figures
- sign-off of release 1.1: one `make signoff` of one commit from a clean clone gave SIGNOFF PASS (route 11,
  c04becf), against a record written on the same layout (route 10's)
- release 1.1: the hand-off views with a read-back of each (`make views`, 12 checks), the integration notes and the
  release note (doc/integration.rst, doc/release.rst), from route 11
- own measurement of clock insertion delay and skew (`make clock-latency`)
- release 1.2's change: the RTL and testbench patches in eco/, the review of the change, the ECO stage on release
  1.1's database (flow/eco1.tcl, flow/eco1.mk), SIGNOFF PASS of its configuration with its record (run eco 1), its
  views read back and its abstract equal to release 1.1's in pins and outline, every own check on its layout, the
  release note and the integration notes' register map (doc/release.rst, doc/integration.rst)
- release 1.1 rebuilt on a new machine from a clean clone in run eco 1: SIGNOFF PASS with route 11's figures
- sign-off of both releases: one `make signoff` of one commit from a clean clone (run eco 2, 6130ceb) gave SIGNOFF
  PASS on txp and txp_eco1 with every own check passing, and the release run of txp_eco1 on that layout gave SIGNOFF
  PASS with nothing open

Open:
- the ECO leaves six antenna diodes of removed nets in place with no connection (runs/eco_first.rst)
- a CONTROL write cut by an APB reset is tested (bench `reset_apb`, commit 99639f9) on the patched RTL with mutants
  and coverage, and on the ECO'd netlist (gatesim, runs/eco_second.rst), but came after run eco 2's commit, so no
  full sign-off run has run it
- the worst edge-triggered setup slack at ss fell from +1.040 ns to +0.212 ns, on u_regs.rsp_rdata[1]_reg/D, an
  input that the ECO drives from its copied read multiplexer; the stage repairs setup only where it is negative
- the ring_clk insertion delay is 4.57 ns at ss (mean) in both releases. Run clock 2 (runs/clock_second.rst) found
  that the tree above the cluster cells carries about 3.6 ns of it, in stages of 0.50 to 0.85 ns where a clkbuf_16
  drives two to four long branches at once; below them come the clock gate with its drive buffer (0.67 ns) or a
  cluster buffer (0.31 ns), and balance cells up to the latest cluster. A driver for each branch of a fork, whose
  code and figures are in that run record, gave a mean of 3.83 ns at ss in a clean `make signoff` (run route 12)
  with every check passing but the record (excepted endpoints 6,934 against 6,912). The register skew at ss grew
  from 0.49 to 0.64 ns there: the routed arrivals depart from the placement estimates, on which the balance step
  judges, by more from branch to branch (standard deviation 0.103 ns against 0.065). The change needs a balance
  that sees the routed tree (balancing again after global routing did not converge in run route 2), and one clean
  `make signoff`, before it joins the flow; it is not in either release.
- density rules are not checked by the sign-off deck; the SRAMs have a typical timing view only, so their timing
  and power are estimates; the IHP level has no layout

tb/pending is empty.

## Use

    make ci            # the test command: bench, mutants and coverage (release 1.1 and the patched copy of
                       # release 1.2), IHP bench and size, flow through global placement with the plan check,
                       # early sign-off on both levels, IHP setup timing
    make place         # the flow through detailed placement, with reports and the picture
    make views         # release 1.1: scan chains, clock tree, routing, repair, GDS and the hand-off views in
                       # build/txp/views, each read back
    make eco1-views    # release 1.2: the patched RTL's synthesis, the ECO on release 1.1's database, repair, GDS
                       # and the views in build/eco1/txp/views, each read back, the abstract compared with 1.1's
    make eco1-bench    # release 1.2's bench, mutants and coverage on the patched copy (also in make ci)
    make signoff       # every result rebuilt, the views read back, sign-off of both releases and both IHP
                       # netlists, own checks on both layouts
    make eco1-checks   # the own checks on release 1.2's layout
    make clock-latency # clock insertion delay and skew at ss, tt and ff on release 1.1's layout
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
- doc/release.rst: what releases 1.2 and 1.1 contain, the ECO's cells and figures against release 1.1, how each
  view is rebuilt, known limits
- doc/model_check.rst: the Murphi models, their findings and directed tests
- runs/index.rst: the table of runs and their records
