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
