Santol-TXP verification
=======================

The block is verified at its ports by one self-checking testbench, ``txp_tb`` in ``tb/txp_tb.sv``, against a
reference model, ``tb/txp_model.sv``. Both were written from the interface note, not from the RTL. The bench drives
ring-in, the add port and APB from its own pseudo-random generator, so a run gives the same stimulus on the RTL and
on every netlist. The model predicts what each output port must carry, and the bench compares cycle by cycle where
the interface note fixes the timing and frame by frame where it leaves the timing to the design.

Testbench
---------

Every port is sampled and driven at the falling edge of its clock, half a period away from the edges that the block
uses, so the same bench runs on the RTL and on zero-delay netlists. Checks start only after both resets have been
asserted once, since a netlist starts from a random state.

The bench class never writes a block input itself. At each falling edge a process in the ``txp_tb`` module runs the
class's step, which samples the outputs and computes the next input values, applies those values with nonblocking
assignments and then advances a step counter on which the tests wait. Resets are requested by the tests and applied
the same way, and the bench judges reset by the level it requested. The bench drives this way because Verilator
5.046 did not pass a write through the virtual interface on to the latch of the IHP clock gate behind ``add_valid``
(``u_add.u_input_gate``) within the same time step, so an add word was not loaded and 10 of the 12 runs failed on the
IHP build. The stimulus is unchanged by the rework. The port traces of the RTL runs are identical before and after it,
except in reset_apb and reset_both after a reset that changes exactly on an APB clock edge, where the block now sees
the reset after that edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - part
     - function
   * - ring-in driver
     - back-to-back or spaced frames, header and FCS built by the bench, with parity, HEC, FCS, length, TTL and
       address cases, and words cut short for the close rule
   * - add driver
     - a client that follows the add port's rule: among the groups whose ``add_ready`` bit is high, a word of the
       oldest frame it has begun; gaps inside a frame on request, for underruns
   * - APB driver
     - APB3 accesses with wait states, aborted by an APB reset
   * - model
     - verdicts, TTL and HEC rewrite, close rule, drop stream with its 8-cycle latency and ``drop_fcs_err``,
       bypass and admission, order within each stream, arbiter bands and grants, add underrun and length rules,
       register map and APB responses, counters, resets
   * - scoreboard
     - ring-out frames matched to the head of their stream (primary, secondary, add class A, add class B or C) and
       compared word by word; drop words compared in every cycle; counters and registers read over APB and compared

Ring-out and drop are checked as follows:

- Drop: every cycle, exactly (valid, start, end, data, ``drop_empty`` on the end word, ``drop_fcs_err`` on every
  word).
- Framing outputs, every cycle from the first reset on: ``rout_start``, ``rout_end`` and ``rout_empty`` are 0 while
  ``rout_valid`` is low, ``drop_start``, ``drop_end``, ``drop_empty`` and ``drop_fcs_err`` are 0 while ``drop_valid``
  is low, and both empty outputs are 0 on every word but an end word.
- Ring-out: ``rout_valid`` stays high from ``rout_start`` to ``rout_end``, no word outside a frame, at most 101
  words, contents equal to the model's frame, frames in order within each stream, and a bypass frame never passes
  an earlier transit frame. Once every word of a transit frame is known, its last word must carry ``rout_end``, and
  a word after it that opens a waiting frame is reported as that frame's missing ``rout_start``.
- Bypass: a frame that must take the bypass (both queues and the add port empty for several cycles) leaves exactly
  6 cycles after its ``rin_start``.
- Arbiter: at each frame boundary the winner is checked against the band order, for every source that is surely
  eligible. Eligibility and the secondary occupancy live inside the block, so the model uses bounds that hold
  whatever the internal state: a queue frame is eligible at the latest in its cycle 9 (in its cycle 4 when it enters
  an empty queue), an add group 4 cycles after the word that completes two staged words or the end word, the grant
  uses state as after the edge two before the boundary, and the occupancy is bounded over the one cycle up to that
  edge. A source inside those bounds is counted as possibly eligible, and a
  boundary whose band is uncertain accepts the order of either band.
- Idle ring-out: an idle cycle between frames fails when a source is surely eligible and no committed bypass frame
  is on its way.
- Add port: ``add_ready`` is 0 in reset and after the first two edges of a release. From a frame's first word on
  ring-out until its ``add_end`` is taken, its group's bit is high and the other group's bit low. An underrun must end on the filler word after every word
  taken before the buffer ran empty, and only in a frame that the client left short.
- APB: at most 16 wait states; response and read data against the register model; ``apb_pslverr`` and
  no effect for read-only, unmapped and reset cases; outputs low during an APB reset.

A failure prints ``ERROR`` with the edge number and the expected and seen values. A run ends after 30 errors, or
by its watchdog, and prints ``BENCH FAIL``. ``+trace`` prints the model's routing decision for each frame and the
source of each ring-out frame, and ``+error_limit=N`` raises the limit.

Runs
----

Each run is one ``+test=`` entry. Every run begins with both resets held for the minimum of 80 ns from whatever
state the block starts in.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - covers
     - checks beyond the common ones
   * - workload
     - ring-in saturated with back-to-back frames of every class and verdict, both add groups loaded, grants
       changing; 101-word class B frames through the bypass and a 2-word add (review O3)
     - ``ringout_words_per_cycle`` 1.0 over the saturated windows, ``cut_through_cycles`` at most 8; gives the
       activity for power
   * - verdicts
     - every verdict and error: parity, HEC, source strip, strip, copy through several entries and broadcast,
       invalid entry, forward, TTL 0, 1, 2 and 255, 1-word frames, every end-word empty count, short and bad-FCS drop
       frames; da and sa one bit away from a group entry and from the station address; station and group changes; a group entry rewritten while frames carrying one half of the old and one
       half of the new address pass
     - ring-out, drop and counters against the model
   * - close
     - close by the 101st word, by ``rin_start`` and by an idle cycle at words 1, 2, 3, 17 and 60, on the bypass,
       on drop and on both (copy); on each queue while waiting behind an add and after the first word has left; on
       each queue, a frame whose first words are staged behind a 3-word frame that waits for an add, closed at its
       words 7 to 9 while that frame leaves, at five alignments of the staging buffer; model check tests 5 and 6
     - filler end words, ``drop_fcs_err``, removal of queued frames, closed counter
   * - arbiter
     - review O2, R3 and L3 (101-word frames of class A behind class B adds or frames); R2; every band under eight
       threshold settings at and beyond each clamp; L5 at 100/390/400 with the secondary near full and class B at
       line rate; a class A add waiting in band 3
     - band order at each boundary; full_secondary 0 in L5
   * - collide
     - review O1: an add becoming eligible at every offset from -12 to +12 cycles around a transit frame's cycle 0,
       for class A and class B/C, with one and two transit frames, and with two short frames of one class against
       adds of 2 to 6 words; model check tests 1, 2 and 7 and the grant pulse sweep
     - no collision, order, bypass latency
   * - short
     - review O4: back-to-back 2-word frames from each queue and from each add group; frames entering an empty queue
       behind an add, and frames arriving while the previous frame's reads are in flight, at 12 offsets each; model
       check tests 8, 9 and 10. Then the backlog phases: four 2-word frames of one class queued behind a 24-word
       class A0 add, 6, 7 or 8 idle cycles, and a 2-word and a 10-word frame of the same class while the queue
       drains, for every class and with the add from 5, 7 or 9 edges ahead of the first frame (36 cases); then 24
       adds, each followed by bursts of 2- and 3-word frames that alternate between the queues, from a fixed seed
     - ring-out words per cycle 1.0 while the queues drain; eligibility in cycle 4 from an empty queue; in the
       backlog phases every frame whole and in order with ``rout_start`` and ``rout_end`` on its own first and last
       word, and a failed case followed by a reset of both domains
   * - add
     - review L4 (client gaps after words 1 to 58), underruns and gaps that the buffer absorbs, add_length at the
       101st word, B1 (101-word add behind a 101-word primary frame, then streaming), R6 (class A past a staged B or C
       frame without grant), each grant low while its frames wait; model check tests 3 and 4
     - underrun and filler rules, ``add_start`` inside an open frame, 1-word frames, ``add_ready`` rules, grants
   * - registers
     - reset values, every register and group entry, unused bits, byte offsets, the shared staging register,
       read-only and unmapped addresses, counters after traffic
     - APB responses and data
   * - reset_ring
     - ring reset alone in mid-traffic (6 times), frames starting at the first, second and third edge after release,
       an APB access in the first cycle after release; ring reset in each of 14 cycles of an APB write and read
     - outputs idle in reset, configuration and counters back to reset values, no write repeated after release
   * - reset_apb
     - APB reset alone during ring traffic; in each of 14 cycles of a write to a threshold, a write to STATION_HI and
       a read (review R4), with an access in the first cycle after release
     - ring traffic and configuration untouched, written register old or new and never mixed, first access completes
   * - reset_both
     - both resets together at the minimum length at random phases with traffic, and in each of 14 cycles of an APB
       write and read
     - as reset_ring
   * - mixed
     - four rounds of random traffic with random thresholds, grants and gaps
     - everything above

The runs are chosen so that each exercises the checks it is named for. The ``INFO`` lines at the end of a run count
the boundaries that were decided against another surely eligible source in each band, the bypass frames whose
latency was timed, and the add underruns and 101-word add ends.

Model check tests
-----------------

The directed tests of Model check of the transit path (section Directed tests) are cases inside five of the runs,
with the add-offset sweep and the band 3 case that follow them there. Each case starts from a drained block and
counts ring_clk edges from its first stimulus, as the note does, so "after edge 9" is the ninth edge after the first
stimulus. Besides the model's comparison, each case checks its outcome explicitly and prints ``ERROR`` with the case
name, for example ``model test 8: T3 rout_start after edge 21, expected after edge 18``. The closed and add_underrun
counters are read over APB before and after every case. Grants are low except at the edges given, and go high again
once the case's stimulus is over so that every frame leaves.

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - case
     - run
     - stimulus
     - checked
   * - 1
     - collide
     - 4-word class A add taken at edges 0, 1, 7 and 8, grant at 2 and 5, grant again from 20; class A frame T from
       edge 3, closed by an idle cycle after its second word
     - T after edges 9 and 10, ending on the filler; add after edges 21 to 26, whole; no add_underrun; closed
       counts 1
   * - 2
     - collide
     - as case 1 with grant at 2, 3 and 5 and T from edge 4
     - T after edges 10 and 11; the rest as case 1
   * - 3
     - add
     - 4-word class A add, word 0 at edge 0, grant at 1 to 4, words 1 to 3 at 6, 7 and 8, grant again from 20
     - words taken at the planned edges; add after edges 21 to 26, whole; no add_underrun
   * - 4
     - add
     - 2-word class A add without grant; 12-word class B add from edge 2 with grant; a client that sends class A
       words whenever ``add_ready[0]`` is high; class A grant from edge 50
     - ``add_ready[0]`` low and ``add_ready[1]`` high from the edge before the class B frame's ``rout_start`` until
       its ``add_end`` is taken; class B frame whole; no add_underrun; class A frame after edges 51 to 56
   * - 5
     - close
     - 2-word class A add at edges 0 and 1, grant at 2 to 5; class A frame T from edge 2, closed after its second word
     - T starts right after the add's last word, or after edge 8 (its cycle 6) if that is later, and ends on the
       filler one edge later; closed counts 1
   * - 6
     - close
     - class A frame P from edge 0; class B add of 2 or of 12 words from edge 1 with grant; class A frame T closed
       after its second word at each of edges 3 to 8; class A frame U after the idle cycle
     - P after edge 6; T either leaves at its cycle 6 or right after the frame ahead of it, ending on the filler, or
       is removed, and removal fails where T could have left at its cycle 6; over the twelve variants T leaves behind
       the add at least once and is removed at least once; U whole; closed counts 1
   * - 7
     - collide
     - class A frames T1 from edge 0 and T2 from edge 2 (closing T1), each with two words, idle at 4; 3-word class
       A add from edge 0, grant at 2 and from 20
     - T1 after edges 6 and 7 and T2 after 8 and 9, both ending on the filler; add after edges 21 to 26, whole;
       closed counts 2
   * - 8
     - short
     - 12-word class B add on ring-out from edge 0; 3-word class A frames T1 from edge 1, T2 from edge 4, T3 from
       edge 10
     - add after edges 0 to 11, T1, T2 and T3 after edges 12, 15 and 18, no idle cycle from edge 0 to 20
   * - 9
     - short
     - as case 8 with class B or C frames, T3 from each of edges 7 to 14
     - T1 and T2 as in case 8, T3 after T2 has ended, every frame whole
   * - 10
     - short
     - 4-word class A add at edges 0, 1, 8 and 9, grant at 2, 4, 5 and 6; class B frames T1 from edge 2 and T2
       from edge 5; then a 12-word class A add on ring-out from edge 0 with T1 from edge 2 and T2 from edge 5
     - first half: add whole, no add_underrun, T1 right after the add (after edge 8 at the earliest) and T2 three
       edges later with no idle cycle; second half: T1 after edge 12, T2 after edges 15 to 17, no idle cycle from
       edge 0 to 17
   * - pulse
     - collide
     - a staged 4-word add of either group, its grant high for one edge at each offset from -6 to +6 around the
       cycle 0 of a 3-word transit frame
     - the transit frame no earlier than its cycle 6, both frames whole, no add_underrun
   * - band 3
     - arbiter
     - thresholds 10, 20 and 40; a 101-word class A add holds ring-out while 90 words of class B and C frames queue;
       a 6-word class A add waits with its grant high
     - the waiting add starts only where the band may be below 3, and at least one secondary frame leaves ahead of
       it

A client gap in the stimulus (cases 1, 2 and 10) ends early when the frame's group bit is high and the other group's
bit low, because the client must then supply its frame. The specification lets a staged add win at the first grant
it sees, and its start latency is free within the bound of 4 cycles. Where the note's edges depend on that
latency, the case checks the relation that the specification fixes instead:

- Cases 1 and 2 also accept the add leaving first, with T right behind it from the primary queue. The RTL gives the
  note's order.
- In case 5 the add leaves after edges 6 and 7 and T after edges 8 and 9, one edge ahead of the note.
- In the first half of case 10 the add leaves after edges 7 to 10 and T1 and T2 after edges 11 to 16, one edge ahead
  of the note. T2's last word then does not wait on an SRAM read, so the second half times T1 and T2 from the add's
  first word and holds the note's alignment with its edges.
- Case 6 sweeps T's arrival because the note gives no edges. T from edge 3 leaves ahead of the add. Behind the
  2-word add the RTL removes T from edge 4 and lets it leave from edges 5 to 8, and behind the 12-word add it
  removes T from edge 4 on.

Case 8 checks the interface note's rule that a frame is forwarded while reads of the words ahead of it are in
flight, so T3 follows T2 with no idle cycle. The general idle check cannot see whether a frame was forwarded, so it
keeps the looser cycle 9 above. A queue that forwards only while no read is in flight sends T3 through the SRAM, and
T3 then leaves after edge 21 and the case fails.

Results
-------

The figures below name the sign-off run that made them. The sky, ihp and coverage runs were made from one checkout
with the bench as described here, model check tests included. The gatesim figure is from the bench before those tests
were added and has not been measured again.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - command
   * - sky
     - ``signoff run signoff/txp.toml --only design,bench,mutants``
   * - ihp
     - ``signoff run signoff/txp_ihp.toml --only design,bench``
   * - coverage
     - ``signoff run signoff/txp.toml --only coverage``
   * - gatesim
     - ``signoff run signoff/txp.toml --only gatesim``

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - bench runs passing on the sky130 RTL
     - 12 of 12
     - sky
   * - bench runs passing on the IHP RTL
     - 12 of 12 (2 of 12 before the input drive was reworked)
     - ihp
   * - ``ringout_words_per_cycle`` over the saturated windows
     - 1.0
     - sky, workload
   * - ``cut_through_cycles``, largest bypass latency
     - 6
     - sky, workload
   * - ring-out words per cycle while 2-word queue frames drain
     - 1.0
     - sky, short
   * - ring cycles of the workload run
     - 9,611
     - sky, workload
   * - simulation time of the twelve runs, sum of Verilator's wall times
     - 13.6 s (sky130 RTL, 8.0 s of CPU time), 2.9 s (IHP RTL)
     - sky, ihp
   * - RTL line and branch coverage, with the backlog phases
     - 99.7 % (797 of 799) and 99.2 % (249 of 251)
     - coverage
   * - mutants caught, all and control logic
     - 30 of 30, 17 of 20
     - sky
   * - runs passing on the synthesized netlist from three random starts and from all ones
     - 12 of 12
     - gatesim

The uncovered lines are the descriptor memory's turn between two simultaneous reads, which no traffic reaches
(Known weaknesses), and the scan-mode branch of the reset synchronizer. The saturated windows of the workload run are printed as ``saturated_from_ns`` and
``saturated_to_ns`` for the power window.

The control mutants that survived the earlier bench are listed below by their change, since their numbers move when
the RTL is edited.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - outcome
   * - ``rtl/txp_queue.sv``: ``u_primary.head_select[0]`` inverted in ``pop & head_select[i]``
     - caught by the close run's new case, which stages a frame's first words behind a frame that is leaving and
       then closes that frame
   * - ``rtl/txp_egress.sv``: ``qw_valid`` stuck at 0 in ``~qw_valid`` of ``transit_idle``
     - not visible at the ports, see below
   * - ``rtl/txp_ingress.sv``: ``qw_end`` never reset
     - not visible at the ports, see below
   * - ``rtl/txp_sync.sv``: ``u_apb.u_ack_sync.second_stage`` never reset
     - not visible at the ports, see below

The gate-level runs pass on the synthesized netlist and on the final netlist of run route 3, in the full sign-off
runs of that layout (runs/route_third.rst).

Release 1.2 bench
-----------------

Release 1.2 adds the CONTROL register as an ECO, so its testbench is the frozen one with the patch
``eco/eco1_bench.patch``, which make applies to a copy under ``build/eco1/src``. The patch was written from the
changed interface note. The model gains CONTROL and the new ID, and tracks each CONTROL write from the ring edge
that starts the access to the edge that ends it: a frame that starts outside that window is routed exactly by the
old or the new value, and one that starts inside may take either path. A queued frame may also not leave before
cycle 6. To keep within twelve runs, ``+test=`` takes a list, and each test in it starts from its own power-on with
its own watchdog. ``designs/txp_eco1.json`` lists the runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it adds
   * - ``bypass_off``
     - bypass_disable at 1 under the sustained workload (the 5,000-cycle saturated window, then back-to-back
       101-word class B frames and a 2-word add): every frame through its queue with per-stream order, arbitration
       and contents checked against the model, bypass_frames at 0, ring-out one word a cycle over the saturated
       windows; the first word of each class on an idle ring after edge 6 with the bit at 1 and at 0, with
       bypass_frames rising by 0 and 1; the add grant sweep again with the bit at 1
   * - ``control``
     - the bit set inside a 101-word bypass frame, which ends through the bypass while the next frame queues behind
       it (start after edge 107), then cleared inside that queued frame, so the next one queues too (after edge
       208) and a frame after an idle gap takes the bypass again (after edge 349), with bypass_frames up by exactly
       2; writes that set and clear the bit at 26 offsets from frame starts; random writes under load with adds
       and grant changes
   * - ``add,registers``
     - as before, and CONTROL and ID read at reset (0 and 0x54585002), only bit 0 of CONTROL kept on writes of all
       ones, of all ones but bit 0 and through byte offsets 0x00D to 0x00F, CONTROL left alone by writes to other
       registers, every register read with the bit at 1, 0x00C no longer unmapped
   * - ``reset_ring``
     - a new phase: the bit at 1 in mid-traffic, then a ring reset alone; CONTROL reads 0 after it and frames take
       the bypass again; the first access after release reads or writes CONTROL and may end normally or with an
       error
   * - ``reset_apb``
     - two new phases. In the first the bit stays at 1 through repeated APB resets in mid-traffic, the first access
       after each release reads or writes CONTROL and ends normally, CONTROL stays 1 and bypass_frames does not
       move. In the second a write that sets or clears the bit is cut by an APB reset alone in each of 14 cycles
       from its setup phase, with ring-in running with gaps and no add. The first access after the release reads
       CONTROL and must end normally with bits 31:1 at 0, and with the old value if the reset came before the setup
       edge or the new one if it came after ``apb_pready``. Frames that start up to that read may take either path,
       and later frames follow the value read. After a read of 1 bypass_frames stays still until the queues have
       drained, and a frame then sent on the idle ring raises it by 1 after a read of 0 and leaves it after a read
       of 1. CONTROL must then read the same value again
   * - ``verdicts,short``
     - the two frozen runs in one

The other runs are the frozen ones. In ``signoff run signoff/txp_eco1.toml --only lock,design,bench,mutants,coverage``
(CI on commit 08e9bf9) all twelve runs passed, with ``queued_first_word_cycles`` 6 and
``queued_ringout_words_per_cycle`` 1.0 beside the frozen figures. Mutants caught 30 of 30 and 17 of 20 in control
logic, with the same three survivors as the frozen bench (above). Coverage was 788 of 790 lines and 250 of 252
branches. The sign-off run of release 1.2's layout in run eco 1 gave the same bench, mutant and coverage figures, and its
gatesim check passed every bench run on the ECO'd netlist from four start states.

With the cut CONTROL write added to ``reset_apb`` (commit 99639f9), the same command passed all twelve runs again,
with the same mutant and coverage figures and the same three survivors. ``reset_apb`` grew from 178 to 287 us of
simulated time and from 1.5 s to 2.3 s of Verilator wall time. In it 18 of the 28 writes were cut between their
setup edge and ``apb_pready``, and 16 of those took effect, because the ring domain applies a write about two APB
cycles after its setup edge. One write was cut before its setup edge and nine had already ended. With this phase,
``signoff run signoff/txp_eco1.toml --only lock,design,bench,gatesim`` passed every bench run on the ECO'd netlist
of release 1.2 from four start states (runs/eco_second.rst); the full sign-off run of that layout ran the bench
before the phase was added. The patched bench was also made to fail on four
damaged copies of the patched RTL under a build folder: the ingress ignoring bypass_disable (caught by
``bypass_off`` and ``control``), the bit not cleared by the ring reset (caught by ``reset_ring``), the bit applied
24 cycles late (caught by ``control``) and a routing copy of the bit that loads only when the write's response
leaves with the APB side out of reset, while CONTROL reads the written value (caught by ``reset_apb`` alone, where
five cut writes were followed by a frame on the idle ring that took the bypass after CONTROL read 1 or queued
after it read 0).

Release 2.0 bench
-----------------

Release 2.0 has release 1.2's change in its RTL, so its testbench is release 1.2's: the frozen bench with the
release 1.2 patch applied, now the files in ``tb/`` themselves. ``signoff lock`` holds the model equal to the
locked copy, and ``designs/txp.json`` lists release 1.2's runs. The bench file has since gained the backlog phases
(below). Misses would stand in tb/pending, which is empty.

Backlog phases
--------------

The short run ends with the backlog phases (Runs). They drive queues that drain while short frames arrive, so that
a frame forwarded from the write stage reaches its last word while descriptors of its queue are being read back
from the descriptor SRAM. With the descriptor queue of commit 8ffdec4, before the head slots took a forwarded
descriptor behind the reads in flight, the short run fails:

.. code-block:: text

    ERROR 149412500 ns: primary frame 1123 from edge 11952: rout_end missing on its last word (word 1) after edge 11953
    ERROR 149425000 ns: primary frame 1124 starts after edge 11954 without rout_start, inside primary frame 1123
    ERROR 149737500 ns: backlog, class 0, add from edge -9, 6 idle cycles before F1: F1 never ends on ring-out

With the error limit raised, 12 of the 36 boundary cases failed there, for every class and so in both queues, and
the burst phase failed on a 3-word primary frame. On the head RTL, ``signoff run signoff/txp.toml --only
lock,design,bench,mutants,coverage`` passed all twelve runs (36 cases and 0 failed, bursts of 274 primary and 233
secondary frames), with coverage of 797 of 799 lines and 249 of 251 branches and mutants of 30 of 30 and 17 of 20
in control logic, the three survivors as before. The IHP RTL passed the same twelve runs.

Release 2.1 bench
-----------------

Release 2.1 adds add_disable in CONTROL bit 1 and ID 0x54585003 as a metal-only ECO, so the bench stays as frozen
for release 2.0 and its change is eco/eco2_bench.patch, which make applies with the RTL patch to copies under
build/eco2/src (``make eco2-bench`` at commit 8ffdec4; at the head flow/eco2.mk is outside the build and CI). The model keeps CONTROL as two bits, each write with its access window.
add_disable masks add eligibility, a frame's path follows the bits as they stood at its ``rin_start``, and an add
that starts after a write of 1 has ended fails. The new cases are folded into three runs of ``designs/txp_eco2.json``:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - add_off
     - adds offered and granted with the bit at 1: add_frames still, transit frames through the bypass even with
       ``add_valid`` high, each group's buffer filling and its ready bit falling as with the grant low; both bits
       at 1: neither bypass_frames nor add_frames moves; the held adds leave once the bit is cleared
   * - add_control
     - a write of 1 during a 101-word add (the add ends whole and is counted once); the write's start swept over
       30 edges around an add waiting for a boundary, with and without a class B or C frame deciding its path
       (before the access the add starts, after it the add waits); a write of 0 with the secondary queue in band
       2; consecutive writes of the two bits; random writes under load
   * - control_cut
     - a write that swaps the two bits, cut by an APB reset in each of 14 cycles: CONTROL then reads the old or the
       new value, never a mix, and the bypass and the adds follow what it reads
   * - reset_ring, reset_apb, reset_both, registers
     - each reset alone in mid-traffic with bit 1 at 1, both together, an access to CONTROL in the first cycle after
       each reset, and ID 0x54585003
   * - workload
     - the throughput run with the bit at 0

On the patched copy the bench passed 12 of 12 runs (ring-out 1.0 word a cycle, cut-through 6 cycles), coverage was
790 of 792 lines and 250 of 252 branches with every new line covered, and the mutants were 30 of 30 and 17 of 20 in
control logic, the three survivors being release 2.0's (Known weaknesses). No mutant of sign-off's draw lands on the
new lines, so 43 Yosys mutants of those lines were also run outside sign-off: 40 were caught, two change a constant
zero bit of the CONTROL read mux, and one survives (below). The IHP netlist of the patched RTL passed the same 12
runs. The gate-level run on the ECO's netlist is sign-off's and is not in this figure.

Checks on the layout
--------------------

Beside the sign-off, these scripts judge the final netlist and database (``make own-checks``). Each was made to
fail once on a damaged input, named in the table.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - route 3 after the ECO of ca1bc9a
     - bad input that failed it
   * - scan shift (signoff/checks/scan_shift.sh)
     - Verilator with the kit's cell models, scan_mode and scan_en high: a known sequence through all eight chains
       at once, each seen at scan_out after its own length; the lockup latches are counted against the clock
       changes in the chain order
     - SCAN PASS, 994 and 995 flops, 2 lockup latches in chain 7, 1,251 shift cycles
     - a netlist with chain 0 ten flops short, a lockup latch swapped for a dlxtp, a chain list off by one
   * - four-state run (xprop.sh)
     - Icarus, no control output unknown after reset, on the RTL and the final netlist
     - XPROP PASS on both
     - scan_out[0] left undriven; run route 13's final netlist, whose chain 5 ended on a flop that follows unreset
       registers (scan_out[5] unknown from the fourth cycle after reset, 644 of 650 samples)
   * - traces (traces.sh)
     - ring-out and drop traces of the workload run, final sky130 netlist against the IHP netlist
     - 9,611 cycles, 0 differ
     - drop_fcs_err rewired to the drop_end net
   * - SRAM read latch (sram_latch.tcl)
     - latches closed before clk1 rises in every wrapper, at each corner, on the extracted layout
     - PASS, worst 0.174 ns at fast
     - the placed database of run place 3 with an unbuffered clock (SRAM_LATCH_PLACED=1): -0.200 ns at slow
   * - layout targets (check_plan.tcl, layout_targets.py)
     - utilization, keep-out shape and content, pin sides and order, macros, scan flops, layers, room for the
       north row, chains as wired, no routing in the keep-out
     - all pass, utilization 46.1%
     - a chain list off by one, a missing or damaged database
   * - clock latency (clock_latency.tcl, ``make clock-latency``)
     - clock arrival at every register, latch and SRAM clock pin of each clock at ss, tt and ff, one corner a
       session with the extracted parasitics; min, mean, max and skew
     - ring_clk registers 4.237 to 5.327 ns at ss (mean 4.777), 2.394 to 2.989 ns at tt, 1.586 to 1.954 ns at ff
     - an unknown corner, a missing parasitics file, parasitics of another database
   * - release 1.2 abstract against release 1.1's (``make eco1-views``, flow/eco1.mk)
     - the lines of the abstract from MACRO to the obstructions (size, pins and their shapes), comments and the
       DESIGN line aside, must equal release 1.1's, and each must hold pins
     - not in route 3; run eco 1: equal, 653 pins
     - a copy of release 1.1's abstract with the pin add_class[0] moved by 0.1 um, and an empty file
   * - clock latency targets (``make clock-latency``, release 2.0)
     - the join of the three corners fails where the ring_clk registers at ss have a mean over 3.50 ns or a skew
       over 0.50 ns
     - not in route 3
     - release 1.1's layout of run eco 2: FAIL, mean 4.573 ns over 3.50 ns
   * - antenna diodes (antenna_diodes.tcl, ``make check-antenna-diodes``)
     - every antenna diode's pin on a net that holds a driver or another pin
     - not in route 3; release 1.1 of run eco 2: PASS, 6,383 diodes
     - release 1.2's layout of run eco 2: FAIL, 6 of 6,512 diodes with no net
   * - antenna ratios on the GDS (antenna_gds.py, ``make check-antenna-gds``, release 2.0.2)
     - the final GDS read layer by layer as it is etched: after each of li1 and met1 to met5, every net that this
       metal and those below it join is judged by the side area of this metal (merged perimeter times the
       technology LEF's thickness) over the gate area on the net (poly over diff, in cells and SRAMs alike),
       against the LEF's ratio at the diffusion that the same metals join; the cut above each metal by its area.
       Drivers and diodes count only from the metal that joins them
     - not in route 3
     - release 2.0.1's layout rebuilt at commit 9241afb: FAIL, 86 nets (57 on met3, 28 on met4, 1 on met2; worst
       net7117, 5800 against 2948 on met3); a drawn 2,000 um met1 wire on one gate: FAIL, 22222 against 400
   * - spare flops in the chain checks (scan shift, layout targets; release 2.0)
     - each spare_* flop off every chain with SCE, SCD and D tied low, RESET_B tied high and CLK tied; any other
       state fails
     - not in route 3; release 2.0's spare stage: 100 spare flops apart, 0 problems
     - copies of the spare stage's database with one spare's SCE on scan_en, its CLK on ring_clk, or the spare
       stitched into chain 3

The damaged inputs were copies under a build folder; the committed files were not changed for them. On the
layout of run route 7 every own check passed again inside its ``make signoff``, with the SRAM latch margin at
0.165 ns (fast) and utilization at 47.0% (runs/route_seventh.rst). On the layout of run route 8 (commit c4b789d)
they passed again, with the SRAM latch margin at 0.152 ns (fast) and utilization at 46.9% (runs/route_eighth.rst),
and so they did on the signed-off layout of run route 9 (commit 98607eb), with the same figures
(runs/route_ninth.rst). On that of run route 11 (commit c04becf, release 1.1) they passed with the SRAM latch
margin at 0.164 ns (fast) and utilization at 46.9% (runs/route_eleventh.rst). In run eco 1 they passed on release
1.1 rebuilt from a clean clone with the same figures, and ``make eco1-checks`` passed each of them on release 1.2's
ECO'd layout, with the patched RTL and bench where a check runs the RTL or the bench: SRAM latch margin 0.164 ns
(fast), utilization 47.0%, chains of 994 to 997 flops, 1,253 shift cycles, 9,611 trace cycles with none different
(runs/eco_first.rst). On run route 17's layout (release 2.0.2) every own check passed inside its ``make signoff``,
``make check-antenna-gds`` with 0 violations, the SRAM latch margin at 0.206 ns (fast) and utilization at 47.4%
(runs/route_seventeenth.rst).

Known weaknesses
----------------

- Which transit frames took the bypass is not visible at the ports. The model times only frames that must take it,
  and checks bypass_frames between the sure and the possible count.
- A band is checked only where the occupancy margins leave it certain, so a boundary within a few words of a
  threshold accepts either band.
- full_primary and full_secondary cannot count with legal traffic (the interface note says so). The arbiter run
  drives the L5 case at the edge and requires full_secondary to stay 0.
- A queued frame closed while its first word may be leaving is accepted removed or ended on the filler, as the
  interface note allows; a frame seen after its close plus 8 cycles fails.
- An APB access cut by a ring reset may end either way; a normal end must return the data from before the reset.
- The ``~qw_valid`` term of ``transit_idle`` in the egress is redundant, so no test can show its loss.
  ``transit_idle`` is registered from ``qw_valid`` and the two occupancies of the cycle before. A frame sent to a
  queue has at least two words, written in consecutive cycles. If the word on ``qw_valid`` was a frame's first word,
  the next word holds ``qw_valid`` high, and the ingress's own ``!qw_valid`` term keeps the bypass closed. If it was
  a later word, the word before it was written one edge earlier and cannot yet have passed the egress mux, so the
  occupancy was not zero.
- Without its reset, ``qw_end`` or the second stage of the APB acknowledge synchronizer still loads at every clock
  edge, from registers that the same reset clears (the verdict stage, the first synchronizer stage). The first clock
  edge inside a reset therefore clears it, and every reset lasts at least 80 ns with both clocks running.
  ``qw_end`` is also read only together with ``qw_valid``. No legal stimulus, from any start state, shows either loss.
- The reset sweeps of reset_ring, reset_apb and reset_both assert and release some resets exactly on an APB clock
  edge. The bench applies resets by nonblocking assignment, so the block sees such a change after that edge. A
  simulator that orders it the other way gives the other outcome, which the checks also accepted before the rework.
- ``~byp_valid`` held at 1 in ``add_allowed`` survives the release 2.1 bench, as it survives release 2.0's on release
  2.0's RTL. It lets an add start one cycle earlier after a bypass frame's last word, which the interface note
  allows; that this is all it changes was reasoned, not proved.
- No run makes both queues ask for a descriptor read in the same cycle, so the turn between their reads is not
  covered. ``make prove-desc-queue`` (formal/desc_queue.sby, in CI and in the own checks) proves by induction on
  the descriptor queue alone that the two requests never meet: a queue with unread descriptors in the SRAM has all
  three slots taken, so it starts a request only when one of its frames' last word leaves, and only one queue pops
  a cycle. The proof also holds the slot count within three and lands each read in a free slot. It assumes that
  only one queue pops a cycle, that a queue pops only with a valid head descriptor, and that a push comes with the
  matching write-stream end word. The first rests on the egress select being one-hot, which was read in the RTL
  and not proved. Its SRAM is a behavioural model with the wrappers' two-cycle read. On the descriptor queue of
  commit 8ffdec4 the same proof fails at step 10 of its base case, where one queue asks for a read right after a
  push that went to the SRAM while a read was in flight, and the other pops.
- That both bits of one CONTROL write apply at the same edge is checked only through the cut-write run, which sees
  old or new values and never a mix.
- ``make check-antenna-gds`` judges the partial ratios that the technology LEF states and no cumulative ratio,
  which the LEF does not give. Its side area is the perimeter of the merged metal times the LEF's thickness, and
  every overlap of poly on diff counts as gate, inside the SRAMs too. The foundry's own antenna deck was not run.
