Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked
concrete cases through it and reported faults that they could show. A second round on the plan added cases R1 to
R6. Each case below held against the plan as it then stood. The fix is now part of the plan and the interface note,
and the last column names the run or check that covers it. Bench runs are the ``+test=`` runs of the top-level
testbench.

The release 1.2 change (the CONTROL register, made as an ECO) was reviewed the same way by a reader who had only the
interface note, the plan and the change, and who added cases E1 to E5. The bench runs named for them are those of the patched
testbench.

Release 2.0's plan (the change written back into the RTL, the clock tree drawn from the floorplan and the spare
cells) was reviewed by a reader who had only the requirements, the plan and the interface note, and who worked the
stage delays, the read latch relation, hold at the ports and the spares through them (G1 to G14). Rows R2a to R2e
are the points of the job's own review. The first full run of release 2.0 was run route 13; release 2.0 was
signed off by run route 15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Both queues empty and an add eligible in cycle X. A transit frame with cycle 0 at X-2 reads arbiter state
       that does not yet show the grant, is committed to the bypass and meets add word 2 at the mux.
     - high
     - One registered bypass-open bit at the ingress, cleared by any queued frame and by an eligible add. An add
       starts only after every committed bypass frame has passed.
     - bench ``collide`` (add eligible at every offset from a transit frame's cycle 0), pipeline model
   * - O2
     - Two 101-word class B adds and three back-to-back 101-word class A frames. With store-and-forward queues the
       second add wins before A1 has a descriptor, and A3 is discarded.
     - high
     - Both queues cut-through, eligible once the head frame's first word is written.
     - bench ``arbiter``
   * - O3
     - Ring-in saturated with 101-word class B frames through the bypass and one 2-word add. The next frame goes to
       the secondary queue and ring-out idles about 100 cycles.
     - high
     - Cut-through queues, with the staging buffer fed from the write stage while the SRAM holds none of the
       queue's unread words.
     - bench ``workload`` (ring-out words per cycle 1.0)
   * - O4
     - Back-to-back 2-word primary frames with one descriptor prefetched. Ring-out carries 2 words in 3 or 4
       cycles and the primary queue overflows.
     - medium
     - Descriptors prefetched per queue, every path to and from D registered. Three are held, because a registered
       descriptor read takes 5 cycles.
     - bench ``short``
   * - L1
     - A ring reset alone after a write leaves the request toggle set, so the write repeats after release. An APB
       reset alone makes a phantom access.
     - high
     - The crossing resets as one unit through synchronized ready flags, the APB side answers with an error until
       it sees the ring domain ready, each reset lasts at least 80 ns.
     - bench ``reset_ring``, ``reset_apb``, ``reset_both``
   * - L2
     - A 102-word forward frame is found too long after 96 words have left, and an unterminated frame is joined to
       the next one.
     - high
     - The close rule (101st word, start inside a frame, idle inside a frame) with the filler end word, rewind of a
       queued frame not yet started, counters.
     - bench ``close``
   * - L3
     - As O2, with queued secondary frames in place of the adds.
     - medium
     - As O2.
     - bench ``arbiter``
   * - L4
     - A 60-word add whose client stops after word 10 leaves ring-out inside a frame with no later grant, and the
       queues overflow.
     - medium
     - An underrun ends the frame on the filler word, is counted, and the group's words up to the next
       ``add_start`` are discarded.
     - bench ``add``
   * - L5
     - low 100, high 390, full 400: a 101-word class A add won at 389 takes the queue to 490 and class B frames are
       discarded. low above high leaves the band order to the RTL.
     - medium
     - Thresholds clamped in the ring domain (full at most 304, high at most full, low at most high), band order
       stated for every setting.
     - bench ``arbiter``
   * - B1
     - With ``add_ready`` meaning room for a whole frame, a 101-word add behind a primary frame needs 101 staged
       words, about 20,000 cells.
     - high
     - ``add_ready`` is flow control, the staging buffers cover only the ready loop, and the ready bit stays high
       from the slot to ``add_end``.
     - bench ``add``
   * - B2
     - The half-period SRAM read rests on a 25 C typical view. The 100 C view of the same organisation reads
       5.9 to 7.8 ns and leaves -0.93 ns.
     - high
     - Read port on the inverted ring clock, read-address register at the macro, two-cycle read latency on both
       kits. See also R1.
     - placed timing of the read paths (estimate on the typical view), IHP trace comparison
   * - B3
     - The north row fits with 0.2 um to spare at 0.45 mm2 of cells and fails at 0.36 mm2.
     - high
     - 40 um channels, APB pins on the north edge with a 100 um north channel, a check of W - H/4 against the row
       at freeze, S1 into the spine if it fails.
     - floorplan check script
   * - B4
     - A 3.2 um met5 strap fed only at the block's edges is 27.5 ohm, and two macros drop 43 mV at its middle.
     - medium
     - 10 um met5 straps on the chip's pitch, IR analysis fed at the strap ends.
     - signoff ir with sources at the strap ends
   * - B5
     - ``apb_prdata`` launched from a ``ring_clk`` register is untimed against its 9 ns budget or fails by 7 ns.
     - medium
     - An ``apb_clk`` register samples the holding register on the synchronized acknowledge and drives
       ``apb_prdata`` and ``apb_pready``.
     - signoff timing, sdc and crossings in func mode
   * - R1
     - The macro drives dout1 only while clk1 is low. With clk1 inverted, a read launched at edge 0 gives data
       after edge 1 that is lost when clk1 rises at 1.5, so a capture register at edge 2 gets invalid data while
       timing passes.
     - high
     - Latches open while ``ring_clk`` is high catch dout1 beside each macro, ahead of the capture register.
     - bench on the kit's SRAM model (every run), placed timing of the latch paths
   * - R2
     - low 100, high 200, full 300, secondary at 250 with class C at line rate. The secondary always wins before a
       class A add, and full changes nothing.
     - high
     - New order: adds A and B before the secondary below high, add A before it below full, full clamped to 304.
     - bench ``arbiter``
   * - R3
     - The arbiter section required a descriptor for eligibility, the memory section only the first word. Under the
       first rule a third 101-word class A frame is discarded.
     - high
     - A queue is eligible once its head frame's first word is written; the descriptor only gives the end.
     - bench ``arbiter``
   * - R4
     - An APB reset clears the ring half's write strobe asynchronously near a ring edge, so some configuration bits
       load and others hold.
     - high
     - The other domain's reset acts only as a synchronous clear through a synchronized ready flag, with toggle
       detection two stages later.
     - bench ``reset_apb`` (reset in every cycle of a write), crossings
   * - R5
     - A frame closed by a new ``rin_start`` has no free cycle for its filler word on the bypass or the drop port.
     - medium
     - The word before the new start is replaced by the filler end word, and the new start begins a frame normally.
     - bench ``close``
   * - R6
     - A staged class C frame whose grant is low blocks every class A add behind it.
     - medium
     - Separate staging buffers and ready bits for class A and for classes B and C.
     - bench ``add``
   * - E1
     - Ring idle, queues empty, bypass open. CONTROL is written to 1, but the plan put bypass_disable only in the
       bit's set condition, so the bit stays open and every later transit frame takes the bypass.
     - high
     - bypass_disable holds the bypass-open bit cleared at every edge while it is 1 (so the RTL patch has it), and
       the plan says so.
     - bench ``bypass_off`` (first word of each class on an idle ring with the bit at 1, bypass_frames unchanged),
       ``control``
   * - E2
     - The ECO takes clock, reset and scan enable from the placement's nearest flip-flop, which may sit behind a
       register's clock gate or on the APB reset. The bit then never loads, or an APB reset clears it.
     - high
     - The new flip-flops take the new netlist's own nets (ring_clk, the ring reset, scan_en), each from the
       nearest buffer of that net's tree, and a clock pin only from a buffer that already clocks flip-flops with no
       clock gate between. Chain lengths before and after are in the plan.
     - equiv and crossings in the ECO's sign-off, bench on the ECO'd netlist (gatesim), ``reset_apb`` (bit kept),
       ``reset_ring`` (bit cleared), scan shift check on the ECO'd layout
   * - E3
     - Release 1.1's database is filled, so no site is free, and a repair that resizes a locked cell can move it.
       The comparison must say what counts as moved or removed.
     - medium
     - Fill is removed before the new cells are placed and put back after, and the comparison leaves out fill
       cells. The ECO stage stops if any existing cell moves, and the ECO's goals bound moved, added and removed
       cells.
     - frozen check and goals in the ECO's sign-off
   * - E4
     - Bit at 1, ring idle, a class C frame enters the empty secondary queue while a 101-word add becomes eligible
       at the same boundary. The add wins, so the stated 6-cycle first word does not hold.
     - medium
     - The interface gives the 6-cycle first word only when no add is eligible at that boundary, and otherwise
       the band order.
     - bench ``bypass_off`` (the add grant sweep with the bit at 1)
   * - E5
     - The time of effect was given by the verdict stage, one edge away from what bypass_frames counts, and not at
       all for a write that an APB reset cuts.
     - low
     - The interface gives the window at the ports only. bypass_frames counts every frame that takes the bypass.
       A cut write takes effect entirely or not at all, and a read of CONTROL tells which.
     - bench ``control`` (writes at 26 offsets from frame starts, either path inside the access, exact outside)
       and ``reset_apb`` (writes that set and clear the bit, cut by an APB reset in each of 14 cycles, then CONTROL
       read and the routing held to the value read)
   * - G1
     - The plan's latest ring_clk path left out the pin, the trunk and sector wires and the branch driver's slew,
       and put the tap load at 0.17 pF for parts that add to 0.21 pF: 3.4 ns against the 3.0 ns stated.
     - high
     - The stage table is redone from the Liberty tables with the wire delays and gives 3.3 to 3.4 ns, and the plan
       states that the figures are derated late arrivals.
     - run clock 3 (tree stage on release 2.0's placement: 3.164 to 3.506 ns, mean 3.300); ``make clock-latency``
       on the final layouts: mean 3.201 ns (run route 13), 3.248 ns (run route 14) and 3.312 ns (run route 15) at ss
   * - G2
     - The taps nearest the hub need more delay than the route stage's largest cell (0.80 ns), and a target raised
       to each round's latest tap ratchets every tap up.
     - high
     - The tree stage chains delay cells, one a round. The route stage fixes the target once, at the latest tap
       with no delay cell, swaps both ways, measures each cell's delay in place and has cells up to dlygate4sd3_1.
     - run clock 3 (attempts table: the ratchet took the mean to 4.011 ns; the last attempt settled in four
       rounds); the route stage of the first full run (54, 29, 3 and 1 taps changed)
   * - G3
     - Taps drive clock gate CLK pins directly; at 0.17 to 0.21 pF a clkbuf_16 gives 0.19 to 0.22 ns of slew at
       tt, over the 150 ps clock-pin limit.
     - high
     - No change: the taps' loads came out lower than the plan's upper figures.
     - tree stage database of the first full run timed at tt with wire estimates: worst clock pin 93.6 ps, none of
       9,255 over 150 ps; sign-off's clocks check on the final layout: 111.4 ps at tt in run route 13
   * - G4
     - The latches and clk1 part below the tap (root twins, feed buffer on the root's input net), so a cluster
       balance cell on one side only can take the read latch margin.
     - high
     - The delay cell ahead of each inverter is sized from the margin measured after balancing, at ss and ff with
       the derates, and the route stage enlarges it where the routes took the margin.
     - run clock 3 (0.213 ns at the tree stage, 0.182 ns after the route stage's rebalance);
       ``make check-sram-latch`` at ss, tt and ff on the final layout
   * - G5
     - The read data window with the clk1 lag does not fit the kit's 100 C view of the macro (5.9 to 7.8 ns).
     - high
     - None in this release: the SRAMs have a typical view only, and the read timing section marks the figures
       that rest on it as estimates.
     - sign-off setup on the latch path with the typical view; listed in the README as an estimate
   * - G6
     - The sinks of the mean and skew targets were not defined, and tied spare flops would read as arrival 0.
     - medium
     - The plan states that the tree and the latency check take the registers on each clock, which the tied spares
       are not.
     - the spare stage's database in sign-off's gatesim, structure and equiv groups; ``make clock-latency``
       (all_registers of each clock)
   * - G7
     - The hold saving at the input ports was given at ss, where hold is judged at ff.
     - medium
     - The plan gives the ff figures (derate 0.084 to 0.061 ns) and the latency change that the chip must take.
     - sign-off hold at ff in func and shift (+0.090 ns in run route 15); hold buffers counted in the release note
       (3,142 against release 1.2's 2,881; on input port nets 318 against 325)
   * - G8
     - The route stage's rebalance might not converge with a coarse cell ladder and stale routes of moved cells.
     - medium
     - Fixed target, at most four rounds, a change only where it brings the tap closer by more than half the
       tolerance, and the incremental route started ahead of the change.
     - run clock 3; the route stage of the first full run
   * - G9
     - The plan gave no clock power estimate against release 1.1's 20.5 mW.
     - medium
     - Clock power is a bounded goal in the sign-off configuration. Run route 13 missed it (24.151 mW); the tree
       stage now sizes the tree to its slack and the ECO's balance uses fewer delay cells.
     - sign-off goals: run route 13 failed (24.151 mW), run route 14 failed (20.786 mW), run route 15 passed
       (19.988 mW)
   * - G10
     - A spare flop used by an ECO keeps its name and then fails the chain check; the islands hold no clock buffer,
       delay cell or lockup latch.
     - medium
     - The integration notes say to rename a used spare out of ``spare_*`` and to hang a used flop from the nearest
       leaf of its clock. The island mix is the one asked for.
     - chain checks on damaged copies (a spare stitched into chain 3 fails); no ECO trial with a spare was run
   * - G11
     - Spare flops with a tied clock and open outputs could meet equivalence, structure, four-state and LVS checks
       untreated.
     - medium
     - No entry was needed where the groups could run before routing.
     - sign-off equiv (6 of 6), rtl, gatesim (24 of 24), structure (0 unlisted constant outputs) on the spare
       stage's database; LVS and DRC in every full run (runs route 13 to 15), clean
   * - G12
     - The spares' 8,070 um2 with their 600 tie cells raise utilization by 0.14 points.
     - low
     - Counted in the plan.
     - layout targets check on the final layouts (47.4%, 47.3% and 47.3% in runs route 13 to 15)
   * - G13
     - Two RTL freeze commits, an unchanged ID on a new build, and the ECO's configuration left undefined.
     - medium
     - The outline stays the first freeze's, the ID names the unchanged register interface, and the ECO's
       configuration and targets left the head with the write-back.
     - release 2.0's synthesized netlist equals release 1.2's patched-RTL netlist byte for byte; CI on d58bc4f
   * - G14
     - Some read address pins lie on the macros' bottom edge, not only the top and right ones.
     - low
     - Checked against the kit's LEFs by script: addr1[7:8] of the 2 KB macro and addr1[4:7] of the 1 KB macro lie
       on the bottom edge, addr1[0] (and addr1[1] of the 2 KB one) on the top, the rest on the right; the plan's Floorplan section lists them. The
       channels on all four sides already serve them, so the floorplan does not change.
     - the LEF query (pin edges of both macros); routing of every full run, 0 DRC markers (run route 13)
   * - R2a
     - The write-back and the removal of the ECO targets in two commits leave CI failing in between.
     - high
     - One commit does both.
     - commit d58bc4f, CI passed on it
   * - R2b
     - A bounded total-power goal would fail on the workload's noise.
     - medium
     - Only clock power is bounded; total power is a goal without a bound.
     - sign-off goals of runs route 13 to 15 (power_mw recorded with no bound: 161.04, 157.64 and 156.84 mW)
   * - R2c
     - The insertion delay and skew targets rest on balancing against routed parasitics, which did not converge in
       run route 2.
     - high
     - Shown on one trial first: the taps balanced on the global routes. Run route 13 showed that this was not
       enough (skew 0.740 ns on the extraction), so the ECO stage balances the clusters again on the routed
       layout's extraction, by read group, tap and cluster, each delay cell measured in place with a wire
       estimate on the nets that it changes (the trial on run route 14's routed layout is in
       runs/route_fifteenth.rst).
     - run clock 3; runs route 13 and 14 (skew 0.740 and 0.609 ns); run route 15 met it (0.444 ns, mean 3.312 ns)
   * - R2d
     - Spare flops that are not scan flops could never be stitched, and scan spares off chain must not fail the
       chain check.
     - medium
     - Spare flops are sdfrtp_1, and the chain checks count them apart.
     - scan shift and layout targets checks on the spare stage's database and on three damaged copies
   * - R2e
     - Older releases must still rebuild, and their sign-off runs stand.
     - low
     - The README gives each release's commit, rebuild command and sign-off run.
     - README releases table
