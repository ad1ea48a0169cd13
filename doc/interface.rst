Santol-TXP interface
====================

Santol-TXP is the transit path of one ringlet of the RPR ring MAC. Ring words from the line framer enter on
ring-in. Each frame is checked and classified, then delivered to the client on the drop port, forwarded around
the ring on ring-out, or both. Frames from the client join ring-out through the add port. Registers and counters
are reached over APB. This note gives what is seen at the ports and registers, and is the reference for the
testbench and the reference model.

Every port except APB is synchronous to ``ring_clk`` (80 MHz). APB is synchronous to ``apb_clk`` (50 MHz), which is
asynchronous to ``ring_clk``. Every output is driven straight from a register of its own port's clock.

While ``rout_valid`` is low, ``rout_start``, ``rout_end`` and ``rout_empty`` are 0, and likewise ``drop_start``,
``drop_end``, ``drop_empty`` and ``drop_fcs_err`` while ``drop_valid`` is low. The empty outputs are 0 on every word
but an end word. The data outputs are undefined while their valid bit is low.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 12.5 ns
   * - ``ring_rst_n``
     - in
     - 1
     - ring domain reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     - register clock, 20 ns
   * - ``apb_rst_n``
     - in
     - 1
     - APB domain reset, active low, asynchronous assertion
   * - ``rin_valid``
     - in
     - 1
     - a ring-in word is present
   * - ``rin_start``, ``rin_end``
     - in
     - 1
     - first and last word of a frame
   * - ``rin_empty``
     - in
     - 4
     - unused bytes at the low end of the end word
   * - ``rin_data``
     - in
     - 128
     - ring-in word, byte 0 in bits 127:120
   * - ``rout_valid``, ``rout_start``, ``rout_end``
     - out
     - 1
     - ring-out word, first and last word
   * - ``rout_empty``
     - out
     - 4
     - unused bytes of the end word
   * - ``rout_data``
     - out
     - 128
     - ring-out word
   * - ``add_valid``, ``add_start``, ``add_end``
     - in
     - 1
     - add word, first and last word
   * - ``add_empty``
     - in
     - 4
     - unused bytes of the end word
   * - ``add_class``
     - in
     - 2
     - service class of the word's frame: 0 A0, 1 A1, 2 B, 3 C
   * - ``add_grant``
     - in
     - 3
     - rate grants from the fairness unit: bit 0 class A, bit 1 class B, bit 2 class C
   * - ``add_data``
     - in
     - 128
     - add word
   * - ``add_ready``
     - out
     - 2
     - bit 0 accepts class A words (A0, A1), bit 1 accepts class B and C words
   * - ``drop_valid``, ``drop_start``, ``drop_end``
     - out
     - 1
     - drop word, first and last word
   * - ``drop_empty``
     - out
     - 4
     - unused bytes of the end word
   * - ``drop_fcs_err``
     - out
     - 1
     - on the end word: the frame check failed
   * - ``drop_data``
     - out
     - 128
     - drop word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - end of access, error response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable and scan mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains

The block has one parameter, ``GROUP_ENTRIES``, the number of multicast group table entries (16 to 40).

Frame format
------------

A frame of N bytes takes W = ceil(N/16) consecutive words, with ``start`` on word 0 and ``end`` on word W-1 (both on
the same word is a 1-word frame). Byte 0 of a word is in bits 127:120 and byte 15 in bits 7:0. ``empty`` on the end
word gives the number of unused bytes at the low end of that word (0 to 15) and is ignored on other words. A legal
frame has 2 to 101 words, so at most 1,616 bytes.

The 18-byte header follows IEEE 802.17:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - bits of word 0 (word 1 for hec)
   * - 0
     - ttl
     - 127:120
   * - 1
     - baseRingControl
     - 119:112
   * - 2 to 7
     - da
     - 111:64
   * - 8 to 13
     - sa
     - 63:16
   * - 14
     - ttlBase
     - 15:8
   * - 15
     - extendedRingControl
     - 7:0
   * - 16, 17
     - hec
     - word 1, 127:112 (byte 16 is the high byte)

MAC addresses are 48-bit values whose first byte on the wire is bits 47:40.
baseRingControl holds ri (bit 7), fe (6), ft (5:4), sc (3:2), we (1) and the parity bit (0). The service class sc
is 0 for A0, 1 for A1, 2 for B and 3 for C.

- Parity: the eight bits of baseRingControl hold an odd number of ones. An even count is a parity error. The parity
  does not cover ttl, so a TTL decrement leaves it unchanged.
- HEC: CRC-16 with polynomial x^16 + x^12 + x^5 + 1, initial value 0xFFFF, bits taken most significant first, no
  reflection and no final inversion, over bytes 0 to 15. The header is good when the result equals hec.
- FCS: bytes N-4 to N-1 hold the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value all ones, final
  complement) of bytes 18 to N-5, least significant byte first. A frame shorter than 22 bytes has no valid FCS.

Ring-in
-------

A word is sampled at a rising edge of ``ring_clk`` with ``rin_valid`` high. There is no backpressure, and frames may
follow each other with no idle cycle. A frame is open from its ``rin_start`` word up to its ``rin_end`` word.

A frame is closed early in three cases:

- its 101st word arrives without ``rin_end``;
- ``rin_start`` arrives while the frame is open;
- ``rin_valid`` is low while the frame is open.

At a close, the frame's last received word is replaced by the filler end word: data all zero, ``empty`` 0, ``end``
set. That is the 101st word, the word before the new ``rin_start``, or the word before the idle cycle. A
``rin_start`` that closes a frame begins the next frame normally. A ``rin_start`` in the 101st position closes the
frame as any ``rin_start`` does. After a close by the 101st word or by an idle
cycle, words up to the next ``rin_start`` are ignored. A word with ``rin_valid`` high, no open frame and no
``rin_start`` is ignored.

A frame closed before its second word has arrived is discarded as a length error. A frame closed later keeps the
verdict that it got in cycle 3, and each destination ends it on the filler word as described under ring-out and drop.
The closed counter counts it once if the verdict sent it to at least one destination (drop, bypass or a queue).

The header is taken from words 0 and 1 as received, also where a close replaces word 1 by the filler, so a 2-word frame of 17 bytes takes hec byte 17 from the unused
byte. Such a frame is legal, and is flagged on drop because it is shorter than 22 bytes. A frame closed at its second
word leaves ring-out with the filler as word 1, without a new hec.

Verdicts
--------

Every frame gets exactly one verdict, the first of this table that applies.

.. list-table::
   :header-rows: 1

   * - verdict
     - condition
     - ring-out
     - drop
     - counter
   * - length error
     - 1-word frame, or closed before its second word
     - no
     - no
     - length_error
   * - parity error
     - parity rule fails
     - no
     - no
     - parity_error
   * - HEC error
     - HEC rule fails
     - no
     - no
     - hec_error
   * - source strip
     - sa equals the station address
     - no
     - no
     - source_strip
   * - strip
     - da equals the station address
     - no
     - yes
     - strip
   * - copy
     - da equals a valid group table entry
     - yes, unless TTL expires
     - yes
     - copy
   * - forward
     - otherwise
     - yes, unless TTL expires
     - no
     - forward

A frame for ring-out leaves with ttl decremented by one and hec recomputed for the new header. If the received ttl is
0 or 1 the frame is not forwarded and ttl_expired counts it. The drop port always carries the frame as received.
Broadcast is handled by writing the broadcast address into the group table.

Transit queues and admission
----------------------------

A frame for ring-out goes through the cut-through bypass or through a queue. Classes A0 and A1 use the primary queue
(256 words), classes B and C the secondary queue (512 words). The bypass is taken only when both queues and the words
in flight to and from them are empty, no add frame is eligible or in progress, and bypass_disable in CONTROL is 0. An
add frame that waits while add_disable is 1 is not eligible, so it leaves the bypass open, even while ``add_valid`` is
high. A frame for a queue is admitted only if the queue's free space covers a 101-word frame and the words in flight.
Otherwise it is discarded and counted by full_primary or full_secondary. A copy frame that is not admitted is still
delivered on drop.

Ring-out
--------

Ring-out carries one word per cycle with no idle cycle inside a frame. Between frames it idles only while no source
is eligible. At each frame boundary the first eligible source of this table wins, from the band of the secondary
queue's occupancy. The occupancy counts words written to the queue, a frame still being written included, less words
of that queue that have passed the egress mux. The arbiter uses the occupancy as it stands after the previous edge.

.. list-table::
   :header-rows: 1

   * - band
     - occupancy
     - order
   * - 0
     - below low
     - primary, add class A, add class B or C, secondary
   * - 1
     - low to below high
     - primary, add class A, add class B, secondary, add class C
   * - 2
     - high to below full
     - primary, add class A, secondary
   * - 3
     - full and above
     - primary, secondary

A queue is eligible when its head frame's first word is in the queue's staging buffer at the egress, or lands there
at the next edge. A frame that arrives while the SRAM holds no unread word of its queue, and the staging buffer has
room, is forwarded from the write stage. This holds also while reads of the words ahead of it are in flight. Such a
frame is eligible in its cycle 4 if it is then the head frame, as early as through the bypass, and otherwise as soon
as it becomes the head frame. Otherwise its first word is read from the SRAM after the words ahead of it, and the
staging buffer (five words) keeps the head frame's next words ready, so it is eligible as soon as it is the head
frame. After a removal its first word can take up to five more cycles. A source that is eligible in cycle k and wins
starts on ring-out after edge k + 2. An add group is eligible when two words of its
head frame, or its end word, are staged, the grant of that frame's class is high and add_disable in CONTROL is 0.
The grant is registered at the port, so the decision uses its value from the previous cycle. A group becomes eligible
at the latest 4 cycles after the word that completes this condition is taken. The thresholds come from THRESH_LOW,
THRESH_HIGH and THRESH_FULL and are clamped before use: full = min(THRESH_FULL, 304), high = min(THRESH_HIGH, full),
low = min(THRESH_LOW, high). The bound of 304 words keeps an add that wins just below full from pushing the secondary
queue past its admission limit (512 - 2 x 101 - 6 words of pipeline).

The primary queue wins every boundary, so it grows only while one other frame of at most 101 words leaves, and its
admission limit is never reached by legal ring-in traffic. The secondary queue grows only while adds leave, and the
clamp on full keeps it within its limit. Admission is therefore a safeguard, and full_primary and full_secondary
count nothing in legal operation.

A bypass frame leaves as soon as it arrives, and an add frame starts only after the last word of every bypass frame
has left. The cut-through latency is 6 cycles: ``rin_start`` sampled at edge 0 gives ``rout_start`` after edge 6.

With bypass_disable at 1, every transit frame goes to its queue by its class. A frame that enters an empty queue
while ring-out is idle, and meets no eligible add at that frame boundary, leaves as early as through the bypass
(``rout_start`` after edge 6), since the queue forwards it from its write stage. Otherwise the band order decides at
the boundary, and its first word waits for the frames ahead of it, as any queued frame does. A class B or C frame can
then wait for a whole add frame.

With add_disable at 1 (from release 2.1), no add frame starts on ring-out, whatever its class and grant, and each
boundary goes to the first eligible transit source of the band order. An add frame already on ring-out ends normally,
by its end word, an underrun or its 101st word. The add port keeps taking words as described under Add port, so a
group's ready bit stays high while its buffer has room and then falls, and the client waits with its frame staged.
With no add eligible, the bypass takes transit frames under the rule of the previous section. With both bits at 1,
every transit frame goes through its queue and no add frame leaves.

Frames keep their order within each of these streams: primary queue, secondary queue, add class A, add classes B and
C. A bypass frame never passes an earlier transit frame. The order between streams is the arbiter's, so a primary
frame can pass an earlier secondary frame.

A queued frame that is closed early leaves the queue without trace if its first word has not yet left on ring-out,
and otherwise ends on the filler word. A bypass frame that is closed early ends on the filler word. The closed counter
counts every committed frame ended by the close rule.

Add port
--------

The add port has two staging buffers, one for class A (A0 and A1) and one for classes B and C, each with its own
ready bit. A word belongs to the group of its ``add_class`` and is taken at a rising edge with ``add_valid`` high and
that group's ``add_ready`` bit high. A frame's class is read from its ``add_start`` word, and the client keeps
``add_class`` constant within a frame. Each buffer stages the first words of its head frame, and its ready bit is high
while the buffer has room or its head frame has won a slot.

Once a group's head frame wins a slot, that group's ready bit stays high until its ``add_end`` word is taken and the
other group's bit is low, so the client must present a word of that frame in every cycle until its end. When both
bits are high, no add frame that has won a slot is still being taken, and the client may present a word of either
group. It can therefore send a
class A frame while a staged class B or C frame waits for its grant, and resume that frame afterwards. If the buffer runs empty inside the
granted frame (underrun), ring-out ends the frame at once with the filler word after the last word taken,
add_underrun counts it, and the group's words up to its next ``add_start`` are taken at full rate and discarded. An add frame that reaches its 101st word without ``add_end`` ends
on the filler word at that word, add_length counts it, and the group's words up to its next ``add_start`` are
discarded. An ``add_start`` inside an open frame of the same group is taken as the filler end word of the open frame,
and the group's words up to its next ``add_start`` are discarded. An ``add_start`` as the 101st word is taken by this
rule, and add_length does not count it. A word with no open frame and no ``add_start`` is
discarded. Discarded words are taken at full rate. A 1-word add frame, and every other add frame, leaves unchanged.

Drop port
---------

The drop port carries strip and copy frames at line rate with no backpressure. A word sampled on ring-in at edge k
appears on ``drop_*`` after edge k+8. ``drop_fcs_err`` is 0 on every word but an end word, and is set on the end word when the FCS rule fails, when the frame
is shorter than 22 bytes, or when the end word is the filler of a close. drop_frames counts each frame and
drop_fcs_error each frame with ``drop_fcs_err`` set.

APB
---

The slave follows APB3. An access starts with ``apb_psel`` high and ``apb_penable`` low, and ends in the first cycle
with ``apb_penable`` and ``apb_pready`` high. ``apb_pready`` is low for several cycles while the access crosses to
the ring domain and back, at most 16 wait states with both clocks at their functional periods. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle with ``apb_pready`` high.

An access ends with ``apb_pslverr`` high and no effect when it writes a read-only or unmapped address, reads an
unmapped address, or finds the ring domain in reset. ``apb_prdata`` is 0 on such an access.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x54585003
     - block identifier (releases 1.2, 2.0 and 2.0.1 read 0x54585002, release 1.1 reads 0x54585001)
   * - 0x004
     - STATION_LO
     - RW
     - 0
     - station address bits 31:0
   * - 0x008
     - STATION_HI
     - RW
     - 0
     - bits 15:0 are station address bits 47:32
   * - 0x00C
     - CONTROL
     - RW
     - 0
     - bit 0 bypass_disable, bit 1 add_disable (from release 2.1)
   * - 0x010
     - THRESH_LOW
     - RW
     - 64
     - bits 9:0, words
   * - 0x014
     - THRESH_HIGH
     - RW
     - 192
     - bits 9:0, words
   * - 0x018
     - THRESH_FULL
     - RW
     - 304
     - bits 9:0, words
   * - 0x01C
     - OCCUPANCY
     - RO
     - 0
     - bits 8:0 primary words, bits 25:16 secondary words
   * - 0x020
     - GROUPS
     - RO
     - GROUP_ENTRIES
     - number of group table entries
   * - 0x100 + 8i
     - GROUP_LO[i]
     - RW
     - 0
     - entry i, address bits 31:0
   * - 0x104 + 8i
     - GROUP_HI[i]
     - RW
     - 0
     - bits 15:0 address bits 47:32, bit 31 valid
   * - 0x300 + 4k
     - COUNT[k]
     - RO
     - 0
     - counter k, 32 bits, wrapping

Unused bits read as 0. A 48-bit value is written low half first: a write to STATION_LO or any GROUP_LO[i] goes to
one shared staging register, and the following write to STATION_HI or GROUP_HI[i] applies both halves together. A
high-half write leaves the staging register as it is. A read of a low half returns the applied value. GROUP entries exist for i below GROUP_ENTRIES. Threshold values are
stored as written and clamped where they are used.

While bypass_disable is 1, no frame is sent through the cut-through bypass. A write to CONTROL is applied in the ring
domain at one ``ring_clk`` edge inside the access, every bit at the same edge. A frame takes one path from its first
word to its last, so a frame already committed to the bypass completes through it, and a queued frame stays in its
queue. For a write that changes bypass_disable:

- a frame whose ``rin_start`` is sampled before the ``apb_clk`` edge that starts the access (``apb_psel`` high,
  ``apb_penable`` low) is routed by the old value;
- a frame whose ``rin_start`` is sampled after the ``apb_clk`` edge that ends the access is routed by the new value;
- a frame whose ``rin_start`` is sampled during the access may take either path.

bypass_disable at 1 closes a bypass that is open, also on an idle ring. After it returns to 0, the bypass opens again
under the rule above, once the queues and the words in flight to and from them are empty. bypass_frames counts every
frame that takes the bypass, so it stays still from the end of a write of 1 until the bit is cleared. The cut-through
bound of 8 cycles applies with the bit at 0, its reset value.

While add_disable (bit 1, from release 2.1) is 1, no add frame starts on ring-out, as described under Ring-out. An
add frame that has started ends normally. For a write that changes add_disable, the value that decides a frame
boundary is the one at the ``ring_clk`` edge after which the frame's first word appears on ring-out:

- the old value for an edge before the ``apb_clk`` edge that starts the access;
- the new value for an edge after the ``apb_clk`` edge that ends the access;
- either value for an edge during the access, so an add frame may start there or wait.

After a write of 0, an add group that meets the rest of its condition is eligible at the latest 4 cycles after the
``apb_clk`` edge that ends the access. The bypass sees the change through the add's eligibility. A frame whose
``rin_start`` is sampled before the access is routed with the add as eligible as the old value made it, one sampled
after the end of a write of 1 finds no add eligible, and one sampled during the access may take either path.
add_frames counts add frames as they start, so it stays still from the end of a write of 1, or from the end of the
add frame then on ring-out if that is later, until the bit is cleared.

A ring reset clears CONTROL. An APB reset alone leaves it as it is, like every other register. A write to CONTROL
that an APB reset cuts before ``apb_pready`` takes effect entirely, every bit, or not at all, and a read of CONTROL
after the reset tells which. Until that read, a frame may take either path and an add frame may start or
wait.

.. list-table::
   :header-rows: 1

   * - k
     - counter
     - counts
   * - 0
     - rx_frames
     - frames started on ring-in
   * - 1 to 7
     - length_error, parity_error, hec_error, source_strip, strip, copy, forward
     - verdicts, one for each frame
   * - 8
     - ttl_expired
     - frames not forwarded because of TTL
   * - 9, 10
     - full_primary, full_secondary
     - frames not admitted to a queue
   * - 11
     - bypass_frames
     - frames sent through the bypass
   * - 12
     - closed
     - frames closed at or after their second word and sent to a destination
   * - 13
     - ringout_frames
     - frames started on ring-out
   * - 14
     - add_frames
     - add frames started on ring-out
   * - 15
     - add_underrun
     - add frames ended by an underrun
   * - 16
     - add_length
     - add frames ended at their 101st word
   * - 17
     - drop_frames
     - frames started on drop
   * - 18
     - drop_fcs_error
     - drop frames with ``drop_fcs_err``

Resets
------

Each reset must be held low for at least 80 ns (four ``apb_clk`` periods) with both clocks running. Assertion takes
effect at once. Release passes a two-stage synchronizer in its own domain.

- While the ring domain is in reset, ``rout_valid`` and ``drop_valid`` are low, ``add_ready`` is 0 and ring-in
  words are ignored. A frame in progress on ring-out or drop is cut without an end word. A ring reset empties the
  queues and returns every register and counter to its reset value. It also clears the staging register, which an
  APB reset alone keeps.
- A frame whose ``rin_start`` is sampled at the first or second rising edge of ``ring_clk`` after ``ring_rst_n``
  rises is ignored. From the third edge on, frames are received, and ``add_ready`` may rise.
- An APB access during a ring reset, or before the APB side has seen the ring domain out of reset (at most five
  ``apb_clk`` cycles after ``ring_rst_n`` rises), ends with ``apb_pslverr`` and no effect. An access in progress when
  a ring reset is asserted ends either normally, if the ring domain had already answered it, or with
  ``apb_pslverr``. Which one is not specified, and in both cases the reset leaves every register at its reset value.
- An APB reset alone leaves the ring domain running with its configuration. ``apb_pready``, ``apb_pslverr`` and
  ``apb_prdata`` are low during it. A write in flight when it is asserted takes effect entirely or not at all. An
  access that starts in the first cycle after release completes normally, with wait states.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both queues and an add group eligible at one frame boundary
     - the band's order decides
   * - an add becomes eligible while a transit frame is in the ingress pipeline
     - a frame that found the bypass open is committed to it, and the add waits for that frame's last word; later
       transit frames go to their queue
   * - class A add staged while a class B or C add frame waits for its grant
     - the client sends the class A frame through its own ready bit, and the B or C frame resumes later
   * - two APB writes to the same register
     - applied in the order of the accesses (accesses never overlap)
   * - APB write to a GROUP entry while a frame with that da is classified
     - the frame sees the old or the new entry, never a mix of halves
   * - APB write to a threshold while the arbiter decides
     - the old or the new value is used at that boundary
   * - counter read while it counts
     - the value before or after the increment, never a torn value
   * - APB write to CONTROL while a frame is in the ingress pipeline
     - the frame keeps the path that its header chose, and a frame that starts during the access takes either
       path, as given under Registers
   * - an add becomes eligible at the boundary where a queued transit frame could start, bypass_disable at 1
     - the band order decides, and a secondary frame waits for the whole add
   * - bypass_disable set to 1 while a bypass frame is on ring-out
     - that frame ends through the bypass, and later transit frames queue behind it
   * - a write to the staging register followed by a write to another register's high half
     - the high half applies the staging register as it stands, whichever low half wrote it
   * - a queued frame closed early while its first word is leaving
     - the egress decides in the cycle it takes the first word; before that the frame is removed, after it the frame
       ends on the filler word

add_disable against other requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases exist from release 2.1. Before, during and after a write refer to its access, as under Registers.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - add_disable set to 1 while an add frame is on ring-out
     - The frame ends normally, and add_frames has counted it. Its group's ready bit stays high until its
       ``add_end`` is taken. No other add frame starts until the bit is cleared.
   * - add_disable set to 1 while an add group is eligible at a frame boundary
     - At a boundary before the write the band order decides as usual. At a boundary during the write the add may
       start or wait, and after it the add waits. Where the add waits, the next eligible transit source wins, or
       ring-out idles.
   * - add_disable set to 1 while a frame is in the ingress pipeline deciding the bypass
     - The frame keeps the path it was given. A frame that started before the write saw the add as before, so with
       the add eligible it goes to its queue and leaves from there. A frame that starts during the write takes either
       path, and one that starts after it finds no add eligible.
   * - add_disable cleared while transit frames wait in the secondary queue at or above its high threshold
     - The waiting adds become eligible again and the band order decides each boundary. In band 2 a class A add goes
       ahead of the secondary queue, and a class B or C add waits until the occupancy falls below high.
   * - add_disable and bypass_disable changed by consecutive writes
     - The writes are applied in the order of the accesses, each at one edge of its own, and each bit follows its
       own rules from its own write. A write that changes both bits applies them at the same edge.
   * - a write to CONTROL cut by an APB reset in any of its cycles
     - Both bits take effect or neither. The first read of CONTROL after the reset tells which, and the value read
       decides from that read on. Until then a frame may take either path and an add frame may start or wait.
   * - a ring reset or an APB reset alone with add_disable at 1
     - A ring reset clears the bit, so adds offered after the release leave as usual. An APB reset alone keeps it,
       and no add frame starts through the reset.

Scan
----

In functional operation ``scan_en`` and ``scan_mode`` are 0. In scan shift both are 1 and both clocks run at 40 ns
in phase. The flip-flops form eight chains from ``scan_in[i]`` to ``scan_out[i]``, whose lengths are given in the
plan. In scan mode the reset synchronizers are bypassed so that the reset ports reach every flip-flop.
