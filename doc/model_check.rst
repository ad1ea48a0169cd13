Model check of the transit path
===============================

Ring-out has four sources: the cut-through bypass, the primary queue, the
secondary queue and the add port with its class A and class B/C staging
groups. The rules that keep them apart and in order are the hard part of
txp_ingress, txp_queue and txp_egress, and two Murphi models check them.
The message model checks the protocol
between the units with every step interleaved freely. The pipeline model
checks the same rules cycle by cycle, with the registers, latencies and
arbiter table of the plan. Both models now pass with the rules of the
specification. Writing them and reading their counterexamples changed seven
rules, and each counterexample is listed below as a directed test for the
top-level testbench.

Running the models
------------------

The checker is Rumur (Debian package ``rumur``, version 2025.02.02). It turns
a model into a C verifier, which is compiled with ``cc -std=c11 -O2 -mcx16``
and runs on two threads. ``make -C model``, which the top-level
``make model`` runs, writes everything under ``build/model/``. A run fails
when the model does not compile, when the verifier runs past 300 s, when it
exits non-zero, or when its log lacks the line ``No error found``.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Check
     - Compile
   * - txp_messages
     - 3 transit frames of 2 words, 2 class A add frames and 1 class B/C add
       frame of 2 words, queues of 4 words, staging of 2
     - 3,292,764
     - 87 s
     - 47 s
   * - txp_pipeline
     - 3 scenarios (below), frames of up to 3 words, add frames of up to 4
       words, queues of 9 words, queue staging of 5, add staging of 4
     - 1,834,664
     - 144 s
     - 29 s

The figures come from ``make -C model`` with every target rebuilt, which took
5 minutes 8 seconds in all. The state count and check time are the
verifier's own summary lines in ``build/model/txp_messages.log`` and
``build/model/txp_pipeline.log``. Idle fields (empty words, finished frames,
free FIFO entries) are left undefined so that equal states compare equal.

Message model
-------------

Each unit is a process that takes one message per step, and any unit may step
next. The ingress routes a frame when its first word arrives, reads the
bypass-open bit at that moment, and sends the words one by one to the bypass
channel or to a queue's write stage. Each queue forwards from the write stage
to its staging buffer while the SRAM holds no unread word, behind any reads in
flight, and otherwise writes to the SRAM and reads the word back in order. It
removes a closed frame that has not won a slot. The client sends words to
either add group and may switch groups between words, and it may stall once
inside a granted frame, after which the egress ends that frame on a filler
word and the group discards the late words up to its next add_start. The add
grants toggle freely. The egress takes a bypass frame whenever one arrives and
otherwise grants at a free slot by the band table.

A word that a receiver does not expect is an error: a word out of order at a
write stage, a staging entry out of order, a queue word that does not
continue the granted frame, and a bypass word while another source drives the
mux. The model also checks ownership (one source per frame slot), data (each
word leaves once, in order, and a closed frame ends on its filler word),
order (frames of one queue class in arrival order, no bypass frame ahead of
an earlier transit frame, add frames of one group in order) and, with
Rumur's liveness property, that from every reachable state all admitted
frames and add frames can still leave.

Status signals (transit_idle, add_active, the bypass-open bit) are read as
they are in the step that uses them, so register delays are left to the
pipeline model. The model also leaves out admission by length, the descriptor
ring and the 101-word limit of an add frame.

Pipeline model
--------------

One rule is one ring_clk edge. Its parameters are the inputs sampled at that
edge: the ring-in word (idle, a class A or class B start, a middle word, an
end word), the client's add word with its group and class, and the two add
grants. Cycle 0 of a frame is the edge at which its rin_start is sampled. The
model takes this timing.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bypass path
     - Queue path
   * - 0 to 2
     - ring-in register, stages 1 and 2, bypass-open bit read in cycle 2
     - same
   * - 3
     - route register
     - route register, admission
   * - 4
     - transport register, which also carries bypass_open and add_active of
       cycle 3
     - write stage (qw)
   * - 5
     - rewrite stage, mux
     - staging entry from the write stage, mux
   * - 6
     - ring-out register, rout_start at the port
     - same, when the frame finds the egress free

A read is requested in cycle d, sampled by the wrapper at edge d+1, captured
at edge d+3 and is in its staging entry at edge d+4. A word written at edge e
is read at edge e+2 at the earliest. transit_idle and add_active are
registered at their producers, and the bypass-open bit is set from them one
edge later, which puts it two cycles behind the queues and the add port. A
staging entry is counted from the cycle in which its read is requested, and
the read request sees the word that leaves for the mux in the same cycle.

The model starts from three states, and Rumur explores the union:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic
     - Cases it holds
   * - transit and add
     - 2 ring-in frames, 1 add frame of either group
     - add eligible at every offset from a transit frame's cycle 0 (design
       review finding O1), queue cut-through behind an add (O2, O3), close
       by rin_start, rin_valid low or length
   * - two adds
     - 1 ring-in frame, 1 add frame in each group
     - a class A add past a staged class B/C add, adds back to back, grant
       pulses
   * - backlog
     - 3 ring-in frames while a 12-word class B add holds the egress and a
       2-word class A add waits
     - SRAM path of both queues, reads of a frame's first word, frames that
       wait behind reads in flight, all four bands with an add waiting

The checks are: one source at the mux and no bypass word lost, no idle cycle
inside a frame on ring-out, every word once and in order, the filler end word
exactly on closed frames, the order rules of the message model, bypass latency
of exactly 6 cycles, at most 8 cycles for a queued frame that no other frame
delays, no idle cycle after a frame while a queue holds the next one (except
while that frame's first word waits in the SRAM after a removal), no add
underrun with a client that keeps the rule below, and
no queue or SRAM overflow. For progress the model bounds stalls: ring-out
never idles more than 5 cycles in a row while an admitted frame or a granted,
staged add frame waits. A stall count replaced Rumur's liveness check here,
which took over four minutes at this size. With finite traffic the bound
implies that every admitted frame leaves.

The sizes are scaled. The maximum frame is 3 words in place of 101, which
also scales the length close and admission, and the thresholds are low 1,
high 3 and full 4 on a 9-word secondary. The model leaves out the descriptor
ring and its prefetch (a word carries its end flag), the verdicts other than
forward and the TTL, the drop port, add underrun and the add length limit
(both in the message model), 1-word add frames, an add_start inside an open
add frame, the threshold clamps, and the one cycle by which the arbiter's
occupancy lags (the model uses the current one).

Findings
--------

Seven rules as first decided fail in the models. The specification has since
taken the fixes of findings 2 to 6, and the models hold its rules. Findings 1
and 7 need wording in the specification.

#. **Close of a queued frame.** The rule removed a closed queued frame whose
   first word had not left on ring-out. A frame that has won its slot but
   whose first word is still in the staging buffer was removed while the
   egress expected it, so ring-out started a frame that never ends (tests 5
   and 6). Fix: a queued frame counts as started once it wins a slot. The
   filler word is written like any word, the queue holds the frame as closing
   for one cycle, during which it is not eligible, and removes it at the next
   edge unless the select register holds it. The interface note's "the egress
   decides in the cycle it takes the first word" must mean the cycle in which
   the frame wins its slot.

#. **Write forwarding and reads in flight.** In the message model as first
   written, forwarding whenever the SRAM held none of the queue's unread words
   put a forwarded word into the staging buffer ahead of a read still in
   flight, which reorders words (test 9). Forwarding only while no read was in
   flight either kept the order, but a frame arriving behind the previous
   frame's last reads then went through the SRAM and was eligible only in its
   cycle 9, so ring-out idled for up to five cycles between two frames of one
   queue (test 8). Fix: staging entries are taken in order when a read is
   requested or a word is forwarded, and a read fills its own entry when the
   data arrives. Forwarding is then allowed with reads in flight. Both models
   and txp_queue now take entries at the read request, and the pipeline model
   passes with the idle exemption for reads in flight removed.

#. **Queue eligibility.** "Eligible when its head frame's first word is
   written or staged" makes the egress wait one cycle for a frame whose first
   word is in the write stage, so ring-out idles between a bypass frame and
   the next queued frame (test 7). A word that is only written to the SRAM is
   no better, since it reaches the staging buffer four cycles after its read
   request. Fix: a queue is eligible when its head frame's first word is in the staging
   buffer or enters it at the next edge, from the capture register or from the
   write stage while the queue forwards. A queued frame that finds the egress
   free then gives rout_start at cycle 6, as the bypass does (the model holds
   this for every such frame), so the cut-through bound of 8 keeps two spare
   cycles. The interface note states this rule.

#. **Queue staging depth.** With four staging entries a word that goes to the
   SRAM because the staging buffer is full is written at edge e, read at e+2
   and staged at e+5, one cycle after the four words ahead of it have left.
   Ring-out then idles inside the frame (test 10). Each queue's staging buffer
   needs five entries, as the plan now gives.

#. **Add eligibility.** "Staged (at least its first words)" allowed an add
   frame to win with one word staged. The client's next word reaches the
   staging buffer two cycles after the slot, one cycle late, and a compliant
   client underruns (test 3). Fix: an add group is eligible when its head
   frame's first two words, or its end word, are staged, and its ready is
   forced high from the edge after the slot. The interface note states this
   rule.

#. **Which add frame the client owes.** The client must present a word of its
   granted frame in every cycle in which that group's ready is high, but
   add_ready also means room, so the client cannot tell that its frame has won.
   A client that moves to the other group, as it may, underruns the granted
   frame (test 4). Fix: from a slot until that frame's add_end is taken, the
   other group's add_ready is held low, as the interface note now says. The
   client rule becomes: a client that has started a frame in a group presents
   its next word in every cycle in which that group's ready is high and the
   other group's is low.

#. **Add start after the bypass.** The egress cannot see a frame committed to
   the bypass in cycle 3 until cycle 4, and add_active falls when the add
   grant falls, so the bit can reopen in the very cycle in which the egress
   starts an add. A transit frame then reads the bit open and meets the add at
   the mux (design review finding O1 with a grant pulse, test 1). Checking
   add_active of the previous cycle as well still fails when the grant falls in
   the cycle of the slot (test 2). Fix: the transport register carries, every
   cycle, the bypass-open bit and add_active as the ingress used them in the
   previous cycle. An add starts only in a cycle in which these show the bit
   closed and add_active high, add_active is also high in the current cycle,
   and the transport register holds no bypass word. The bit then cannot reopen
   before the add has passed. A second form passes as well (1,663,278 states):
   the egress reads the bit of the current cycle, add_active of the current
   cycle, and the route and transport registers for bypass words. It needs a
   same-cycle path from the ingress to the arbiter. Holding add_active high
   while an add frame is staged, whatever its grant, as the plan's "add groups
   are empty" does, also passes (1,247,744 states) and keeps the bit from
   following the fairness unit, but it is not needed. The specification must
   state the chosen form.

Writing the pipeline model also forced these points, which the plan left open:

* The bypass-open bit is set only when transit_idle and the negation of
  add_active (both registered at their producers) hold and neither the route
  register nor the write stage holds a word for a queue. transit_idle covers
  the write stage, the SRAM and the staging buffers. A clear wins over a set
  in the same cycle.
* When the egress is free and the transport register holds a bypass frame's
  first word, the bypass takes the next slot without arbitration. A bypass
  word that arrives while another source owns the mux is an error, and the
  bit makes it unreachable.
* The grant of a frame slot is computed from registers in the cycle of the
  last word. The arbiter looks at the queue entry behind the one leaving, so
  two frames of one queue leave back to back.
* add_grant is used as sampled at the edge that starts the decision cycle.
* Secondary occupancy for the bands counts a word from its write until it
  passes the mux. Admission counts the words in the route register and the
  write stage as in flight.
* After a removal, a later frame of the same queue that went into the SRAM
  waits for its read, and ring-out can idle for up to five cycles. This
  happens only on the close path and is accepted.

Directed tests
--------------

Edges count ring_clk rising edges from the first stimulus. "Add word at edge
k" means add_valid high with the group's add_ready high, sampled at edge k.
"Grant at edge k" means the class's add_grant bit high when sampled at edge k
and low at the other edges of the test. Transit frames are forward frames.
Ring-out times are the edges after which rout_start is seen.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - Test
     - Stimulus
     - Expected outcome
   * - 1
     - Class A add frame of 4 words at edges 0, 1, 7 and 8 (add_end), grant
       at edges 2 and 5. Class A frame T with rin_start at edge 3, its second
       word at edge 4 without rin_end, rin_valid low at edge 5.
     - T takes the bypass, rout_start after edge 9 (cycle 6 of T), and ends
       on the filler end word. The add frame leaves whole after T, at the
       first slot with its grant high. Words never mix. Under the first rule
       T met add word 2 at the mux.
   * - 2
     - Class A add frame of 4 words at edges 0, 1, 7 and 8, grant at edges
       2, 3 and 5. Class A frame T with rin_start at edge 4, second word at
       edge 5, rin_valid low at edge 6.
     - As test 1, with T's rout_start after edge 10. Under the first rule T
       met add word 3 at the mux.
   * - 3
     - Class A add frame of 4 words, word 0 at edge 0, grant at edges 1 to 4,
       words 1 and 2 at edges 6 and 7, then a word in every cycle with ready
       high.
     - The frame does not win a slot with one word staged. It leaves whole at
       the first slot after words 0 and 1 are staged with its grant high. No
       add_underrun.
   * - 4
     - A 2-word class A add frame staged with its grant low. Then a 12-word
       class B add frame whose first two words are staged with its grant
       high, and the client continuing that frame.
     - add_ready[0] is low from the edge after the class B frame's slot until
       its add_end is taken. The class B frame leaves whole with no
       add_underrun, then the class A frame leaves once its grant is high.
   * - 5
     - Class A add frame of 2 words at edges 0 and 1 (add_end), grant at edges
       2 to 5. Class A frame T with rin_start at edge 2, second word at edge
       3, rin_valid low at edge 4.
     - T goes to the primary queue, wins the slot at the add's last word and
       ends on the filler word. rout_start of T after edge 9, the filler end
       word after edge 10, and the closed counter counts one frame.
   * - 6
     - A class A frame on the bypass. A class B/C add frame is staged with its
       grant high, which closes the bypass. Then a class A frame T closed by
       rin_valid low after its second word and a class A frame U, both to the
       primary, with T's filler word reaching the write stage after T has won
       its slot.
     - As test 5 for T, then U whole. In a second run a longer add frame keeps
       the egress busy until T's filler word is written. T is then removed,
       never seen on ring-out, and counted as closed, and U follows the add.
   * - 7
     - Class A frame T1 with rin_start at edge 0 and a second word at edge 1.
       Class A frame T2 with rin_start at edge 2 (which closes T1), second
       word at edge 3, rin_valid low at edge 4. Class A add frame of 3 words
       with words at edges 0 and 1 and grant at edge 2.
     - T1 on the bypass after edges 6 and 7, T2 from the primary queue after
       edges 8 and 9 with no idle cycle between them, both ending on filler
       words. Then the add frame.
   * - 8
     - A 12-word class B add frame holding ring-out from edge 0. Three class A
       frames of 3 words, T1 and T2 back to back from edge 1, and T3 from edge
       10 to edge 12, so that T3's first word reaches the write stage while
       the SRAM read of T2's last word is in flight.
     - T1 and T2 follow the add frame with no idle cycle (rout_start of T1
       after edge 12), and T3 follows T2 with no idle cycle (rout_start after
       edge 18). Forwarding only with no read in flight made T3 eligible in its
       cycle 9, with rout_start after edge 21 after three idle cycles.
   * - 9
     - As test 8 with class B frames, with T3 moved so that its first word
       reaches the write stage in each cycle in which a read of T2 is in
       flight.
     - T2 ends before T3 starts, and every word leaves once and in order. A
       word forwarded past a read in flight would reorder them.
   * - 10
     - Class A add frame of 4 words at edges 0, 1, 8 and 9, grant at edges 2,
       4, 5 and 6. Class B frames T1 (edges 2 to 4) and T2 (edges 5 to 7) of 3
       words each.
     - The add frame after edges 8 to 11, then T1 and T2 from the secondary
       queue after edges 12 to 17 with no idle cycle, T2 whole.

Beyond these, the bench should sweep an add frame becoming eligible over
every offset from -6 to +6 cycles around a transit frame's cycle 0, with the
grant held high and with one-cycle grant pulses, and check the band table
with a class A add waiting while the secondary holds at least its full
threshold. Both models reach these cases at their sizes.

Gaps
----

The models do not cover the 101-word sizes themselves, the descriptor
prefetch that finds a frame's end (design review finding O4), a stale
occupancy in the band choice, resets, the APB side, the drop port or the
verdict logic. The pipeline model checks progress
by the stall bound and not by Rumur's liveness property. These are left to
the testbench and to the unit tests of txp_queue and txp_egress.
