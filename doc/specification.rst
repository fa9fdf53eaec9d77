Ranchi-MTA specification
========================

Ranchi-MTA adapts up to five Ethernet clients on one 64-bit AXI4-Stream to a
50G MTN group and back, with 1+1 hitless protection over a working and a
standby path. It is one hardened block in ASAP7, implemented flat as the level
``ranchi_mta``, with eight ``fakeram7_2048x39`` SRAMs. The core runs at
1.0 GHz, the line side at 781.25 MHz and the register ring at 100 MHz.
What is seen at the ports and registers is in the interface document.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Line block rate
     - 781.25 Mblock/s
     - one 66-bit block per ``clk_line`` cycle of 1.280 ns
   * - Core share of the line
     - 78.125 %
     - 1.000 ns / 1.280 ns
   * - Frame
     - 1024 blocks, 1.311 us
     - one POH block and 1023 calendar positions
   * - Slot rate
     - 5 Gb/s
     - ten slots share 1023 positions of every frame equally over ten frames
   * - Buffer depth
     - 2048 words, 4096 blocks, 5.243 us
     - 11-bit word address, two blocks a word
   * - Tolerated differential delay
     - 4,064 blocks, 5.202 us
     - see `Margins and timeouts`_
   * - Clients
     - 5 (``NUM_CLIENTS``; 3 to 5 supported)
     - nearest the planned 52,000 placed cells after the first synthesis
   * - Rate adapter
     - 16 blocks a client
     - flops, one clock gate an entry
   * - Egress FIFO
     - 32 beats
     - see `Receive client side`_
   * - Maximum frame length
     - 9,600 bytes
     - longest frame that the bounds below assume

Data flow
---------

The source (transmit) side runs on ``clk_core`` from the south edge to the
north edge:

#. ``client_ingress`` registers each beat, tracks frame boundaries for all
   eight TID values, and decides at each first beat whether the frame is
   carried or dropped.
#. ``encoder_66b`` turns beats into 66-bit blocks with one context a client.
#. ``rate_adapter`` holds 16 blocks a client.
#. ``calendar_mapper`` fills the ten slots, inserts the POH block and
   computes BIP-8.
#. ``async_fifo`` carries the blocks to ``clk_line``, and
   ``line_transmitter`` drives the same block onto both line outputs. After
   a core or line reset it keeps the line idle for 24 ``clk_line`` cycles
   (30.7 ns), longer than a far end's no-valid timeout of 24 core cycles
   plus a core cycle of its crossing, so a far end always drops its lock
   and never demaps the blocks that follow at shifted positions.

The sink (receive) side runs from the north edge to the south edge:

#. An ``async_fifo`` for each path carries the line blocks to ``clk_core``.
#. ``path_demapper`` locks to the POH, checks it, counts positions, packs two
   blocks into a word and adds the SEC-DED code.
#. ``protection_core`` holds the two ``delay_buffer`` units, the
   ``aligner``, two ``secded_decoder`` units and the ``path_selector``.
#. ``calendar_demapper`` gives each selected block its client,
   ``decoder_66b`` rebuilds frames, and ``client_egress`` sends them as
   AXI4-Stream beats.

``passthrough_bus`` carries the 513-bit traffic-manager bus west to east
through exactly two register stages on ``clk_core``. ``ring_node`` and
``config_registers`` run on ``clk_ring``, ``config_sync`` brings the
configuration into the core, and ``status_bridge`` brings the counters out.

Line format
-----------

Blocks
~~~~~~

A block is 66 bits. Bits 1:0 are the sync header. Bit 0 is sent first, so
the headers of IEEE 802.3 (49.2.4.3), 01 for data and 10 for control in the
order sent, are 2'b10 for data and 2'b01 for control here. Any other header
is invalid. In a data block, byte ``i`` of the
payload (``i`` from 0, the first byte on the wire) is in bits
``[9+8i:2+8i]``. In a control block, bits 9:2 are the block type and byte
``j`` of the rest (``j`` from 1) is in bits ``[9+8j:2+8j]``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Block
     - Type
     - Contents
   * - Data
     - none
     - eight frame bytes
   * - Idle
     - 0x1E
     - bits 65:10 all zero
   * - Error
     - 0x1E
     - eight 7-bit codes 0x1E in bits 65:10
   * - Start
     - 0x78
     - bytes 1 to 6 are 0x55, byte 7 is the SMD
   * - Terminate T\ :sub:`k`
     - see below
     - bytes 1 to ``k`` carry the last ``k`` frame bytes, the rest is zero
   * - POH
     - 0x4B
     - bits 25:10 sequence, 29:26 calendar phase, 37:30 BIP-8 of the
       previous frame, 45:38 group identifier, 65:46 zero

The terminate types for ``k`` equal to 0 to 7 are 0x87, 0x99, 0xAA, 0xB4,
0xCC, 0xD2, 0xE1 and 0xFF. The SMD is 0xD5 (SMD-E) for an express frame and
0xE6, 0x4C, 0x7F or 0xB3 (SMD-S0 to SMD-S3) for a preemptable frame, chosen
by the client's count of preemptable frames modulo 4.

Frames into blocks
~~~~~~~~~~~~~~~~~~

A frame is carried whole and never fragmented. The first beat gives a start
block. Every beat then gives one data block, except the last. A last beat
with ``k`` bytes (``k`` below 8) gives a terminate block T\ :sub:`k` that
carries them. A full last beat gives a data block followed by T\ :sub:`0`. A
frame of ``n`` bytes thus takes ``ceil(n/8) + 1`` blocks when ``n`` is not a
multiple of 8 and ``n/8 + 2`` when it is. A frame of 65 bytes becomes a start
block, eight data blocks and T\ :sub:`1`, and leaves as 65 bytes.

Frame and calendar
~~~~~~~~~~~~~~~~~~

The line stream is cut into frames of 1024 positions. Position 0 carries the
POH block and positions 1 to 1023 are calendar positions. A slot counter runs
0 to 9 and advances at every calendar position, across frame boundaries, so
every slot gets the same share over ten frames. The POH's calendar phase is
the slot of position 1 of its frame. After a core reset the first frame has
sequence 0 and phase 0, and the sequence then counts up modulo 2\ :sup:`16`.

Each calendar entry is four bits, bit 3 set for a used slot and bits 2:0 the
client. A calendar position whose slot is unused, whose client is disabled,
or whose client's rate adapter is empty carries an idle block.

BIP-8 bit ``i`` is the even parity of bits ``2 + i + 8m`` (``m`` from 0 to
7) of every block at positions 1 to 1023 of a frame. It is sent in the POH
of the next frame. The first POH after a core reset carries 0, and the
receiver does not check the BIP-8 carried by the first POH after the one
that completed the lock.

The group identifier is ``GROUP_ID``. A received POH whose identifier
differs is a bad POH.

Transmit side
-------------

Ingress
~~~~~~~

``client_ingress`` has a two-entry register slice, so ``s_axis_tready``
comes from a flop. The beat at the slice's output waits there until its
client's rate adapter has room for the blocks that it makes. A frame is
carried if its first beat finds its client enabled and its TID in range.
Otherwise it is discarded whole, counted once, and its beats are accepted
without a stall. Frame boundaries are tracked for all eight TID values from
TLAST. ``s_axis_tready`` is low during a core reset and rises in the cycle
after ``config_sync`` reports the enables refreshed, four cycles after the
reset ends.

Encoder and rate adapter
~~~~~~~~~~~~~~~~~~~~~~~~

``encoder_66b`` keeps for each client whether a frame is open, whether it is
express, and the count of preemptable frames. It writes up to two blocks in a
cycle into the addressed client's rate adapter, and takes a beat only when
the adapter has room for three blocks beyond the two that may still be on
their way, so the adapter holds at most 16. A single-beat frame with eight
bytes needs three blocks and takes two cycles.

When a client is disabled, its encoder context is cleared and its adapter is
emptied at once. ``calendar_mapper`` tracks for each client whether a frame
has started on the line and not ended. If so, the client's next used slot
carries an error block, so the far end closes the frame as errored. The
ingress discards the rest of the cut frame. Frames already whole in the
adapter when their client is disabled are emptied with it and are not
counted in ``INGRESS_DROPPED``.

Calendar mapper
~~~~~~~~~~~~~~~

``calendar_mapper`` writes one block into the transmit FIFO in every cycle in
which the FIFO has room, so the line drains it at the block rate. The FIFO
shows no room while its write side is in reset and for one cycle after, so
the mapper waits through a line reset and no block built meanwhile is lost. It counts
positions and slots, and at each calendar position takes one block from the
slot's client if the adapter is not empty, else an idle block. It computes
BIP-8 on the blocks that it sends. A two-entry output queue keeps the FIFO's
ready signal off the adapter read. The first POH is built in the fourth cycle
after a core reset, once the calendar and group identifier have been
loaded.

Receive side
------------

Demapper
~~~~~~~~

Each ``path_demapper`` takes at most one block a cycle from its FIFO. A
block with an invalid sync header is replaced by an error block before any
other use, so a bad block is marked in the word without extra bits.

Locking works on POH candidates (control, type 0x4B, matching group
identifier). In hunt, a candidate sets position 0 and the expected sequence.
If the block 1024 positions later is a candidate with the next sequence, the
path is locked at that block, else hunt starts again. While locked, the block
at position 0 must be a candidate with the expected sequence, or it is a bad
POH and is counted. The expected sequence advances in every frame either
way.

Lock is lost:

- after three bad POHs in a row;
- at once at a POH candidate more than three positions from position 0,
  or nearer with a sequence that is neither the frame's own nor the next
  one (a far-end restart);
- at once when the receive FIFO is flushed by a line reset, or overflows;
- at once when no block has arrived for 24 core cycles (no-valid timeout);
- at once when no position 0 has arrived for 1,400 core cycles (missing POH
  timeout, one frame of 1,311 cycles and a margin).

Lock is lost after 24 consecutive core cycles without a block, and when
1,400 cycles have passed since the last position 0, so a POH spacing of 1,400
cycles keeps lock. After a failed check, a third bad POH, a foreign POH or a
timeout, hunt starts from the block in hand when it is a candidate. After a
flush or an overflow it does not. A candidate one to three positions from
position 0 with the frame's own or the next sequence is taken as a POH that
lost or added blocks have moved, and is left to the check at position 0, so
three such frames are still needed to lose lock. A far end that restarts
that near a frame boundary at one of those sequences cannot be told from it,
and the interface document excludes such a restart. Any other candidate
away from position 0 is foreign. It is not written to the buffer, since it
belongs to the new stream.

Errors that leave the sync header valid are seen only by the POH and BIP-8
checks. Such a block is written and delivered as it arrived, so a frame that
carries one leaves with corrupted bytes and without TUSER bit 1. A path with
BIP-8 mismatches in three frames in a row goes into signal fail, so on the
selected path at most three frames of 1,024 positions (3,072 blocks, 3.9 us)
pass before a signal-fail switch, and the frames in them can be corrupted.
An error that breaks a sync header is marked and, while the paths are
aligned, replaced by the other path's block, so it costs no frame.

A path is in signal fail while it is not locked, from a bad POH until the
next good one (which covers a sequence jump), and while its last three frames
all had BIP-8 mismatches. ``protection_core`` adds the buffer-full margin
below.

While locked, the demapper writes every block into its buffer at block
address ``{sequence[1:0], position[9:0]}``. Blocks at positions ``2k`` and
``2k+1`` form one word. Its 25-bit extended word index is
``{sequence[15:0], position[9:1]}``, whose low 11 bits are the SRAM address.
The first word after locking is the word at position 0 of the frame that
completed the lock, and ``relock`` pulses in the cycle before it is
presented. The word formed from a block taken while locked is presented even
if lock is lost in that cycle. ``wr_word`` and ``wr_index`` hold until the
next ``wr_valid``. The even block's share of the SEC-DED code is registered
when that block arrives and the odd block completes it, so no cycle has an XOR
tree wider than one block.

Error injection
~~~~~~~~~~~~~~~

When ``config_sync`` sees the arm bit change, it pulses the request of the
chosen path. That path's demapper flips the first chosen bit, and with
``double`` set the second chosen bit too, of the next word that it writes.
Bit indices of 141 and above flip nothing, and an arm that comes between the
two blocks of a word applies to the next word.

SEC-DED code
~~~~~~~~~~~~

A buffer word is 141 bits. Bits 65:0 are the even block and bits 131:66 the
odd block. The code is an extended Hamming code. Data bit ``j`` (0 to 131)
takes Hamming position ``h(j)``, the ``(j+1)``-th integer from 3 upward that
is not a power of two. Check bit ``i`` (0 to 7), in word bit ``132 + i``, is
the parity of every data bit whose position has bit ``i`` set. Word bit 140 is
the parity of word bits 139:0. The decoder forms the 8-bit syndrome and the
overall parity: a zero syndrome with good parity is a clean word, bad parity
is a single error (corrected, at position ``h`` equal to the syndrome, or in
a check bit), and a non-zero syndrome with good parity is a double error. A
word with a double error is delivered as two error blocks.

Delay buffer
~~~~~~~~~~~~

Each ``delay_buffer`` is four ``sram_2048x39`` wrappers side by side. SRAM
``k`` holds word bits ``39k+38`` to ``39k``, and SRAM bits 141 to 155 are
written as zero and not read. One slot-phase flop in ``protection_core``
gives every SRAM port a write slot and a read slot in turn. The address and
the enables come from flops that are loaded in the cycle before the slot.

A word that the demapper presents waits in a 141-bit hold register and is
written in the next write slot, one or two cycles later. Words come at most
every second cycle, so one register is enough. The committed write pointer
``W`` of a path is the extended index of the word after the last one written.
It is loaded at the end of the write slot, so it moves in the cycle after the
write.

The buffer also keeps the path's first word ``F``. A ``relock`` pulse makes
it unknown, and the first word written after the pulse sets it. The buffer
counts the words written since ``F``, up to six. This assumes that a relock
comes at least three cycles after the last word of the old lock, which holds
because locking takes two frames.

A read of word ``R`` takes four cycles from the address at the SRAM pins to
the selector register:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - aligner decision, address into the pin flops (a write slot)
   * - 1
     - SRAM read (a read slot)
   * - 2
     - ``rd_out`` captured in a flop
   * - 3
     - syndrome and overall parity, decoded into a flip vector in flops
   * - 4
     - correction and selection into the selector register

The selector register shows the even block in cycle 5 and the odd block in
cycle 6, so it can show a block in every cycle at the full read rate. Only
the buffers of the paths in the read's mask (below) are read. The decoder
treats bad parity with a syndrome above 140, the last data position, as a
double error, since only three or more errors give it.

Aligner
~~~~~~~

The aligner keeps one read pointer ``R``, a 25-bit extended word index, with
a valid bit. Once every two cycles, in the write slot before a read slot, it
decides in one cycle whether to read word ``R`` and advance it. ``R`` and
every ``W`` change only at the end of such a decision cycle, so the
differences that the aligner registers in the read slot in between are exact
when the decision compares them. All index arithmetic is modulo 2\ :sup:`25`, and
``d_p = W_p - R`` is a signed number for path ``p``. Against ``R`` each
locked path is in one of four zones:

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Zone
     - ``d_p``
     - Meaning
   * - beyond reach
     - ``d_p <= -2048``
     - more than a buffer behind ``R``
   * - behind
     - ``-2048 < d_p <= GUARD``
     - word ``R`` is not yet committed with the guard
   * - serving
     - ``GUARD < d_p < FULL``
     - word ``R`` can be read
   * - full
     - ``d_p >= FULL``
     - word ``R`` must be read soon or it is overwritten

``GUARD`` is 4 words and ``FULL`` 2,037 words. We use these terms for a path:

- *Current*: it is locked, and its ``relock`` pulse has come since it last
  lost lock.
- *Started*: ``R - F_p >= 0`` has held since its last relock. Before that, its
  buffer holds words of an older lap at the addresses from ``R`` to ``F_p``,
  and they must never be read.
- *Fresh*: it has relocked and no word has been read from it since.
- *Usable*: it is current, not in signal fail, not relocking in this cycle,
  and its ``F`` is known. It is also started, has no buffer margin and is
  not beyond reach.
- *Aligned*: both paths are usable. ``R`` then waits for the later path, so
  every word read is in both buffers.

``R`` is read and advanced when it is valid, at least one usable path is
serving or full, no usable path is behind, and the egress has room. A usable
path that is full overrides the last two conditions: the path behind gets the
buffer margin, and without room the word is read in drop mode. Each read
carries a mask of the usable paths that were serving or full. A path behind
``R`` is never in it. The selector delivers a block only from a path in the
mask, whatever has changed since the decision.

At each decision the buffer margin of a current path whose ``F`` is known is
updated:

- it clears when the path is serving;
- it is set when the path is beyond reach;
- it is set when the path is full and not usable, so that a path that
  rejoins past ``FULL`` (after a signal fail, or when it starts) comes back
  only through the serving zone and is never read at a word that it may
  have overwritten;
- it is set when the path is usable and behind while the other usable path
  is full.

When ``R`` is not valid, it is loaded from a path that is current, not in
signal fail and has a known ``F``. When ``R`` is valid and no path is usable,
it jumps to such a path if that path

- is not started,
- is full, or
- is beyond reach, fresh and on another stream than the last word read,
  with its first word below word 6,144 or ``d_p <= -4096`` (see `Paths
  beyond a buffer apart`_).

The selected path is preferred. The target is ``F_p`` while
the path has written at most ``GUARD + 1`` words since ``F_p``, and
``W_p - GUARD - 1`` after that. The path jumped to counts as started and
loses its margin. The other path, if it is current, restarts: its ``F``
becomes its ``W`` and it is not started, so no word that it wrote before the
jump is read. A path that is out of lock at the jump keeps its started flag
until its next ``relock`` pulse clears it.

The demapper raises ``locked`` and clears signal fail when a lock completes,
but pulses ``relock`` only with the next block, which can come several
decisions later. Until then the buffer still shows the ``F`` and ``W`` of the
old lock, and the aligner still holds the path's old started flag and stream
bit. A path is therefore used only once it is current. One flag per path,
set by the pulse and cleared while the path is not locked, enters the same
gate as ``locked`` and signal fail, so the decision gets no deeper. The
buffer keeps ``F`` and ``W`` across the loss of lock, because the stream bit
below compares the first word of the next lock with them.

A jump to a path beyond reach is the only case in which ``R`` moves
backwards. It covers a far-end core reset, after which both paths relock at
sequence 0 far behind ``R`` and start a new stream. Only a fresh path on
another stream than the last word read is taken this way, so a path that is
merely later than the tolerated delay is waited for, and no word is
delivered twice. After a far-end reset that leaves the paths within reach,
``R`` simply waits for them.

Paths beyond a buffer apart
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The requirements bound the differential delay at 5.2 us, within a buffer.
When the paths are farther apart, the later path is never read while the
earlier one is usable: the earlier path becomes full, the later one gets
the margin, and ``R`` follows the earlier path until the later one is more
than a buffer behind ``R``. The later path then stays fresh and on the
stream of the last word read, because it copied that stream's bit when it
relocked. Release 1.3 jumped back to it as soon as the earlier path failed,
and the words between the later path's ``W`` and ``R`` left a second time
(design review E-2).

A path beyond reach is therefore jumped back to only when it is on another
stream than the last word read and that stream has the look of a far-end
restart: its first word lies below word 6,144 (a restart at sequence 0 to
7), or the path is two buffers or more behind ``R`` (``d_p <= -4096``). Any
other path beyond reach is waited for. When the earlier path fails, ``R``
waits for the later one as it waits for any path behind it. The later path
passes through the behind zone with its margin set, becomes usable when it
is serving, and is read from word ``R`` on, so no word is delivered twice
and none is lost while the later path's buffer still holds word ``R``. The
output pauses for the excess of the delay over the time since ``R`` last
advanced, up to the delay itself. A later path that was given a new stream
while it was beyond reach (after a relock without a witness) is read in the
same way, and its first read is a cut. We support this for differential
delays up to two buffers (4,096 words, 8,192 blocks, 10.5 us); a path
farther behind is taken as a restart.

Three more rules keep the paths apart without joining streams:

- A probation whose first word lay two buffers or more (4,096 words) from
  its witness's ``W`` ends in a new stream, even when the witness stayed
  steady. Beyond the tolerated delay a witness on the old stream can stay
  steady for the whole lap, and release 1.3 would then have given a
  restarted path the old stream's bit, with ``R`` waiting for it until its
  ``W`` reached ``R`` (tens of milliseconds) and no cut at the join.
- A path that is behind, out of signal fail and has the margin loses the
  margin when the other usable path's ``W`` is less than 2,032 words
  (``FULL - GUARD - 1``) ahead of its own. ``R`` then waits for it once and
  the paths align again after a delay that grew beyond the buffer and came
  back.
- A relock clears the margin, as before.

What stays open beyond the buffer, each needing a delay beyond the
requirements:

- A later path that starts a stream while it is beyond reach with a first
  word below word 6,144 (at start-up, when the earlier path fails during
  the later one's first probation) is jumped back to, and words are
  delivered a second time after a cut (`Faults of the cut rule`_, tenth
  fault).
- When ``R`` follows the later path (after the earlier one relocked) and
  the later path fails, the jump to the full earlier path goes to
  ``W - GUARD - 1``, and up to the delay's excess over a buffer plus a
  buffer of words is lost behind a cut. A signal fail of the earlier path
  that ends just after it became full loses a buffer in the same way.

``PATH_STATUS`` bits 8 (working) and 9 (standby) show a path beyond the
buffer. The bit is set for a path that is current with a known ``F`` and
either is more than a buffer behind a valid ``R`` (``d_p <= -2048``) or has
the other current path's ``W`` a buffer or more ahead of its own, so that
both orientations are shown. The bit follows the state at each refresh. A
path more than a buffer behind ``R`` is also shown in signal fail (bits 2
and 3), because it has the margin.

A read is a *cut* when it is the first after a jump, or when a path in its
mask is on another stream than the last word read. The second case is the
far-end reset within reach: the far end restarted its sequence, the new
stream follows the old one at the same indices, and the decoder must close
the frames of the old one. The aligner keeps a stream bit for each path and
one for the last word read, which every read takes from the paths in its
mask. When a path's first word after a relock is committed, its bit is set
as follows:

- it is copied from the other path when that path is *steady*, that is
  current, not in signal fail and with its own first word committed in an
  earlier cycle;
- otherwise it is set to the opposite of the last read's bit. The path is
  then taken as a new stream, and the other path's bit is set to the same
  value.

A path's own old words do not decide. Within one stream a path never
relocks behind them, but after a far-end restart they say nothing: the new
stream starts again at sequence 0, and a path that stays out of lock until
the new stream has passed its old words relocks ahead of them. The earlier
rule flipped the bit at a relock behind the old words and kept it at a
relock ahead of them, and the protocol model showed it joining the new
stream to the old one without a cut (`Faults of the cut rule`_, sixth
fault).

A relock therefore continues the stream without a cut whenever the other
path is steady. This covers a switch between two locked, aligned paths and
a path that returns after its own failure. A relock while the other path is
not steady has nothing to show continuity with. If the far end restarted
while the other path was out of lock or in signal fail, and the new path's
first word lies within the buffer behind ``R``, the new stream looks at the
ports like the old one on a path with a longer line delay. Where continuity
cannot be shown, we take the safe outcome: the path's first read is a cut,
and the frames open at ``R`` end with TUSER bit 1. When the far end has not
restarted, the cut is needless and costs those frames. The case needs two
failures at once, the loss of the other path and a relock of this one, so
it is not a switch between two locked, aligned paths, which is all that
the hitless requirement covers. Signal fail counts as a loss because after
a far-end restart a path stays locked until its third bad POH, and is in
signal fail from the first.

The other path can be steady and still on the old stream only while the
restart has reached one line and not yet the other. A path that is locked
when the restart reaches its line is in signal fail from its first bad POH,
loses lock at the third and relocks a frame later at the earliest. A path
that is out of lock then can lock one frame after the restart reaches its
line. The other path is in signal fail at most one frame after the restart
reaches it, which can be up to 3.96 frames (the tolerated delay) later. So
whenever the line delays differ by more than about a frame, the first path
can commit its first word of the new stream while the other path is steady
on the old one, and it copies the old stream's bit. Its words are then read
without a cut if ``R`` reaches its first word, or waits for it within
reach, before the other path fails. That needs the new stream's first
words within reach of ``R``, so the far end must restart within a few
frames of its own start or of a wrap of the index.

The protocol model checks this window in its copy with ``STAGGER``
(`Protocol model`_), in which the restart reaches one line before the
other. The rule above alone fails there with a gap without a cut (759,991
states), the seventh fault in `Faults of the cut rule`_. A steady other
path is therefore a witness only once it has stayed steady for a lap, and
a first word that may belong to an old stream is held on *probation*. A
path on probation has no stream of its own yet, so it is never a witness:
in the rules below, *steady* for the other path means steady and not on
probation. Steady counts the demapper's signal fail, not the buffer margin.

- A first word that comes while the other path is steady, and lies below
  word 6,144 (``EARLY``, above the first word of any restart at sequence 0
  to 7), puts its path on
  probation. The path is not usable and no jump goes to it until it has
  written a whole lap of 2,048 words since ``F``. It then takes the other
  path's bit if that path stayed steady throughout, and otherwise starts a
  new stream.
- A first word at word 6,144 or above takes the bit of a steady other path
  at once, if no stream has been started for 8,191 cycles and the word lies
  less than a buffer (2,048 words) from that path's ``W`` (the shortcut
  below). Otherwise it is on probation as in the first case.
- A first word without a steady other path starts a new stream at once,
  unless it comes less than 8,191 cycles (more than a lap of the line)
  after a stream started. Then it can still be of the old stream, read
  after the new one. It is on probation as well, with its witness lost,
  and starts a new stream once it has written a lap or no stream has been
  started for 8,191 cycles. A first word beside a path on probation is
  such a word.
- A path on probation loses its witness when the other path stops being
  steady, and never regains it during that probation. A probation ends
  only in a decision in which its own path is current and out of signal
  fail, so a path in signal fail keeps waiting, and the other path's
  probation may end first.
- A path that holds a lock when the other one starts a stream is restarted
  through the buffer's restart and put on probation, with the path that
  started the stream as its witness from that decision on.
- When both paths would start a stream in one decision, from two first
  words or from two probations that end together, the selected path starts
  it, and the other one is restarted as above. Two paths never start one
  stream together, since either could still be on the old one.

A core reset clears the probation and witness flags and the stream bits,
and counts no stream as recent, so the first path to commit a word after it
starts a stream at once.

The shortcut rests on three bounds. The first two assume that a far end
starts every stream at sequence 0, as this block does after a core reset,
and both use the tolerated delay (2,032 words) by which a restart reaches
the second line after the first:

- A path on the new stream that commits its first word while the other
  path is still steady on the old one does so less than 2,032 words plus a
  frame after the new stream started at word 0, so its first word lies
  below word 2,560 (sequence 5).
- A path still on the old stream whose first word comes while the other
  path is steady on the new one does so less than 2,032 words after the
  restart reached the first line. The new stream was started after that,
  by the other path, so the first word comes less than 8,191 cycles after
  a stream start. Release 1.2 took the shortcut there too. A jump could
  then go to that path once the new stream's path failed, and read the old
  stream after the new one.

The first bound also sets ``EARLY``. A far end that restarts at sequence
``s`` commits its first word of the new stream less than 2,032 words plus a
frame after word ``s x 512``, so below word ``s x 512 + 2,544``. For the
restarts at sequence 0 to 7 that the interface document allows, that is
below word 6,128, and ``EARLY`` is 6,144 words (twelve frames). Each such
restart therefore goes on probation and ends in a cut, whatever sequence the
old stream had reached.

The third bound covers a far end that restarts at another sequence
(design review E-1). On one stream the two lines differ by the differential
delay, at most 2,031 words within the requirements, so a first word of the
same stream lies less than 2,048 words from the steady path's ``W``. A first
word of a new stream that starts at sequence ``s`` lies within 2,048 words
of the old stream's ``W`` only if ``s`` is within eight frames of the
sequence that the old stream had reached when the far end restarted, since
the line delays can add up to 2,031 words more. Release 1.3 took the
shortcut at any distance, so a far end that restarted where it had started
joined the new stream to the old one without a cut when the other path
failed. A first word a buffer or more from the steady path's ``W`` is now
on probation, and a lap shows which stream it is on.

A first word at word 6,144 or above with no recent stream, less than a
buffer from a steady path's ``W``, is therefore on that path's stream, as
long as the far end starts each new stream at sequence 0 to 7 or more than
eight frames from the sequence that its old stream had reached. A far end
that restarts within eight frames of that sequence, at sequence 8 or above,
can still join the two streams without a cut, because nothing at the ports
tells that restart from a change of the line delay within a buffer. That
condition on the far end is stated in the interface document and the
integration notes, and the case stays open. A probation for every first
word beside a steady path would close it, but a relock would then take a
lap (5.24 us), and the bench run ``secded`` wants the paths aligned again
within 4 us of a relock. The shortcut also takes only a settled witness: in
release 1.2 it copied the bit of a path that was itself on probation, which
cut the stream twice (the eighth fault in `Faults of the cut rule`_).

The restart reaches every line within the tolerated delay (2,032 words) of
the first one, a path's first word comes at least a frame after the restart
reached its line, and the other path is in signal fail at most a frame
after the restart reaches it, so a lap is enough for a steady other path on
the old stream to fail. The margin is small: the lap ends no earlier than
2,560 words after the restart reached the first line, and the other path is
in signal fail by 2,544 words, 16 words (41 ns) earlier. It holds because
the demapper locks only on two POHs whose sequences follow each other, so
no lock pairs a POH of the old stream with one of the new, and the first bad
POH sets signal fail within a few cycles. Nothing at the ports tells a start from a restart
near the far end's start, so the lap is paid wherever a first word may
belong to an old stream: by the second path at every start-up, by a relock
near the far end's start or a wrap of the index, and by a relock after both
paths failed within 8,191 cycles of a stream start. A lap of the line is
5.24 us.

At a normal start-up the first path to commit a word is taken as a new
stream, which costs nothing because the first read after ``R`` is loaded is
a cut anyway. The second path commits its first word while the first is
steady and less than 8,191 cycles after the first started the stream, so it
is on probation for a lap at any index. It then
copies the first path's bit and is read without a cut, and the paths are
aligned about 7.8 us after the start in the bench run ``workload``.

Margins and timeouts
~~~~~~~~~~~~~~~~~~~~

The later path holds ``R`` between ``GUARD`` and ``GUARD + 1`` words behind
its ``W``, and the earlier path is ahead of that by the differential delay. It
stays below ``FULL`` while the differential delay is less than
``2 x (FULL - GUARD - 1)`` blocks, which is 4,064 blocks or 5.202 us at
1.28 ns a block. The requirements ask for 5.2 us (4,062.5 blocks), and
``FULL`` is the smallest value that reaches it. Beyond that, or when the later path stops, the earlier path
becomes full while the later one is behind. The later path then gets the
margin and ``R`` follows the earlier one. A stopped path is therefore dropped
at the margin or at its no-valid timeout of 24 cycles, whichever comes first,
and no word is overwritten before it is read. The margin clears when the path
is serving again. The status shows the demapper's signal fail or the margin
as the path's signal fail.

``FULL`` leaves 11 words of the 2,048. A usable path that becomes full is read
at the next decision, and its ``W`` moves by at most one word in between, so a
path is at most ``FULL + 1`` words ahead at a read. Word ``R`` is overwritten
only at 2,048. The rest of the 11 words is margin, and covers among other
things the 12-cycle pause of a forced switch, which ends anyway when a path
becomes full.

Selector
~~~~~~~~

``path_selector`` holds the selected path, working after a core reset. It
resolves the requests in every cycle, in this order:

#. Forced switch, when exactly one of its two command bits is set, even to a
   path that is not usable.
#. Signal fail, when the selected path is not usable and the other is.
#. Manual switch, when exactly one of its two bits is set and its path is
   usable.

Signal fail ranks above manual switch, as in common protection practice, so a
manual request never holds traffic on a failed path. A manual request for a
path that is not usable is held until the path is. Without a request the
selection stays where it is (non-revertive). The selector uses the usable
flags that the aligner registers at each decision, so it reacts one or two
cycles after them.

While the paths are aligned, every block boundary is a switch point and a
switch is hitless. Both buffers are read at every ``R``, and the selector
delivers each word from the path that is selected when the word reaches it.
At a position where the selected block is an error block and the other
path's block is not, and both paths are in the mask, the other path's block
is taken.

``R`` does not depend on the selection, except that a jump prefers the
selected path. A word whose mask does not include the selected path is
delivered from the other path, unless a forced request holds the selection
on a path that is not usable, because the signal-fail switch follows one or
two cycles after the aligner drops the path from its mask, and a forced switch
can be carried out just as the paths align. A word that no path may deliver is dropped, and
the next block delivered is a cut. So a switch to a path
behind ``R`` holds ``R`` until the path has committed word ``R`` with the
guard, and no block is delivered twice. A forced switch to a path that is not
usable delivers nothing until the path is usable, and then starts with a cut.

A forced switch while the paths are not aligned waits for the express frames
that are open at ``R``:

#. Reads pause for 12 cycles, so that the decoder has taken every block
   already read (see `Receive client side`_).
#. The decoder's ``express_open`` flags at the end of the pause are the set
   to wait for.
#. Reads go on from the selected path. A client leaves the set when its
   ``express_open`` flag is low.
#. The switch is carried out when the set is empty.

The wait ends at once, and the switch is carried out, when the paths become
aligned, when the selected path stops being usable (no more blocks would end
the frames), or when a path becomes full during the pause. Every express
frame that is open at ``R`` and is still being delivered therefore ends
before the switch, and the wait is at most one maximum-length frame. Any frame
that the switch cuts (a preemptable one, or an express frame that started
during the wait) leaves with TUSER bit 1. ``PATH_STATUS`` bit 6 is set from
the request to the switch. A forced request withdrawn during the wait ends it
without the forced switch, and bit 6 clears. The other requests are then
resolved as usual.

The selector register and its neighbours:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Meaning
   * - ``sel_valid``
     - The selector register holds a block read from the selected path while
       it was in the mask, including a block read in drop mode
   * - ``sel_block``
     - The block, or an idle block when ``sel_valid`` is low, so that the share
       of cycles in which it is not idle is the receive fill
   * - ``sel_position``
     - Position of the block in its frame, ``{R[8:0], 0}`` for the even block
       and ``{R[8:0], 1}`` for the odd one
   * - ``sel_cut``
     - First block delivered after a jump, after words that were not
       delivered, or of a read with a path whose stream bit differs from that
       of the last read (see `Aligner`_)
   * - ``sel_discard``
     - The block was read in drop mode. Its position is still in sequence
   * - ``corrected``, ``uncorrectable``
     - One pulse for each word read with one corrected bit, or with a double
       error, on each path in the word's mask
   * - ``switch_event``
     - One pulse at each change of the selected path

Idle blocks are passed on with ``sel_valid`` high.

Receive client side
~~~~~~~~~~~~~~~~~~~

``calendar_demapper`` follows the selected stream's positions. It takes the
phase from each POH block it sees and gives each calendar position its slot
and client from the calendar. POH blocks, idle blocks and blocks of unused
slots or disabled clients are not passed on. The slot is unknown after a cut
or a reset until the next POH, so every calendar block is dropped until then
and the loss is passed on as a cut.

``decoder_66b`` keeps for each client whether a frame is open, its class and
one held beat. A start block opens a frame, with TUSER bit 0 from its SMD.
Any SMD other than SMD-E marks a preemptable frame, and bytes 1 to 6 of a
start block are not checked. A data block gives one beat, which is held until
the client's next block shows whether it is the last. A terminate block
T\ :sub:`k` gives a last beat of ``k`` bytes, or marks the held beat last for
``k`` equal to 0. A start block followed at once by the client's
T\ :sub:`0` ends with an abort beat. An error block closes the open frame at
once: the held beat, or an abort beat when none is held, leaves as the last
beat with TUSER bit 1, and the client's blocks up to its next start block are
discarded and count one dropped frame if any data or terminate block is among
them. A start block while a frame is open aborts the open frame in the same
way, and so does any control block other than start, terminate and idle (an
unknown type, or a POH in a calendar slot). When a client is disabled, its
open frame is closed in the same way at once, because the calendar demapper
drops the client's later blocks, including the error block that the far end
sends.
Blocks of a client with no open frame are discarded and their frame counted as
dropped. In drop mode a discarded block gives no beat of its own and closes an
open frame like an error block. A discarded start counts one dropped frame,
and the rest of that frame is not counted again. The decoder gives up to two
beats a cycle.

``client_egress`` holds a 32-beat FIFO in front of ``m_axis``. The aligner
issues a read only while ``egress_free`` is at least 16. A block in the
selector register reaches the calendar demapper's output one cycle later,
the decoder's context (``express_open``) three cycles later, and
``egress_free`` four cycles later. At most five reads are therefore in
flight that ``egress_free`` does not show yet. Their 10 blocks give at most
10 beats, and with the one held or closing beat of each client they fit in
16. The 12-cycle pause of a forced switch ends six cycles after the last
block already read has been in the selector register, three more than the
decoder needs.

When ``m_axis_tready`` is low, ``R`` holds and the buffers absorb the stall.
The longest stall absorbed without loss, at zero differential delay, is
``2 x (FULL - GUARD - 1)`` blocks (4,064 blocks, 5.20 us) at the line rate,
counted from when the egress FIFO stops taking beats. At differential delay
``D`` it is shorter by ``D``. Once a path becomes full during a stall, ``R``
advances in drop mode. The blocks read are passed on with ``sel_discard`` set
and dropped, and their frames are counted. Their positions stay in sequence,
so the calendar demapper keeps the slot and the block after the stall is not
a cut.

Model checking
--------------

The protection protocol and the buffer's pipeline were model-checked in
Murphi before their RTL was written, and the models follow every later
change of the rules. ``make -C model`` generates each verifier with rumur,
compiles it with ``-O2 -mcx16``, runs it on four threads with a limit of
five minutes, and fails when a model reports an error or runs out of time.
Both models use the smallest sizes at which requests collide: a buffer of 3
words, an index modulus of 12, ``GUARD`` 0 and ``FULL`` 2. Their rules are
the ones above at these sizes, and each rule has a switch among the model's
constants (``FIX_START``, ``FIX_RESTART_CUT`` and the others) by which a
copy turns it off. Idle fields are undefined, and all indices move down by
whole buffer laps so that ``R`` stays in the first lap, which only merges
states. Each copy of the protocol model sets some of its constants, as
listed in the model's make file.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Copy
     - Environment
     - States
     - Time
   * - ``protection``
     - both paths locked on one stream at the start with a lag of 0 to 2
       words, then any four of: lock loss, relock, signal fail on or off,
       one far-end restart. Every first word may lie on either side of
       ``EARLY``
     - 3,266,502
     - 110 s
   * - ``protection_commands`` (``COMMANDS``)
     - as above, with forced and manual commands among the events and any
       three events
     - 2,457,929
     - 92 s
   * - ``protection_forced`` (``FORCED_START``)
     - as ``protection``, with a forced switch to standby given before
       the start
     - 4,222,570
     - 148 s
   * - ``protection_one_down`` (``ONE_DOWN``)
     - one path locked at the start with a lag of 0 to 2 words and the
       other out of lock, then any four of the events of ``protection``,
       the first lock of the other path among them
     - 4,021,740
     - 145 s
   * - ``buffer_pipeline``
     - fixed line delays of 0 to 3 blocks, a block in at least every second
       cycle while a path is locked, then any two of: lock loss, relock,
       forced or manual switch between usable paths, forced-switch pause, one
       far-end restart
     - 14,165,086
     - 140 s
   * - ``protection_restart`` (``SILENT_RESTART``)
     - as ``protection``, with the old words kept over the restart
     - 5,929,938
     - 175 s
   * - ``protection_stagger`` (``STAGGER``)
     - as the row above, but the restart reaches one line up to 2 words
       before the other, any three events, and the far end's index counted
       from any of 2 to 8 words at the start
     - 12,668,826
     - 262 s
   * - ``protection_beyond`` (``BEYOND``)
     - standby up to 5 words behind the far end, beyond the buffer, on
       the stream of working, an index modulus of 16, any three events
       without the far-end restart
     - 1,681,822
     - 68 s
   * - ``protection_far_sequence`` (``FAR_SEQUENCE``)
     - as ``protection_stagger``, but the new stream starts at sequence 8
       or above, a buffer or more from the old stream's words, and any two
       events
     - 5,349,994
     - 104 s

The figures come from ``make model`` at commit 9ef82b5, one copy at a
time, with the rules of release 2.0 (`Aligner`_). Every copy reports no
error. The machine was shared with other jobs and with one other model run for most of the time, at a load average of about 2 to 12 on 15 cores, and the whole run took 21 minutes. At commit 81924e6, with the rules of release 1.3 and the
commands among the events of every copy but the staggered one, the same
machine gave 12,534,190 states in 438 s for ``protection``, 14,593,046 in
487 s with ``ONE_DOWN``, 14,165,086 in 143 s for ``buffer_pipeline``,
19,419,658 in 594 s with ``SILENT_RESTART`` and 12,682,768 in 283 s with
``STAGGER``, at a load average of 3 to 18 on 15 cores. The times grow
with the machine's load, and earlier runs took up to 805 s at a load of
15 to 40.

Three copies ran past five minutes and were cut down:

- ``protection``, ``protection_one_down`` and ``protection_restart`` no
  longer have the forced and manual commands among their events. With one
  command at most per run, ``protection`` still explored 8,485,804 states
  in 311 s. The commands are checked in ``protection_commands`` with three
  events, which keeps the counterexample of ``FIX_WAIT_END``, and a forced
  switch held over a whole run is checked in ``protection_forced``. A
  command together with four other events, such as a forced switch
  followed by two losses and two relocks, is therefore left out.
- ``protection_far_sequence`` has two events. With three it explored
  27,243,013 states in 492 s. The restart's own signal fail and loss of
  lock cost no event, so two events still give the restart and a relock
  on the new stream beside a path on the old one, which is the fault it
  shows. A further failure or relock after them is left out.
- ``protection_beyond`` has three events and no far-end restart, which
  the other copies check within the buffer.

The copy ``protection_stagger`` takes about four of the five minutes.
A smaller stall limit (8 words) gives the same states, so that counter is
not where its states come from. The pipeline model is unchanged.

Both models were cut down before. A run of the protocol model with five
events had explored 12.4 million states when it reached five minutes, so it
has four. When the far-end restart was added to the pipeline model as a
third event, the model explored 32,025,050 states in 299 s before it
reached the first fault of the earlier cut rule, so the restart counts as
one of the two events. A restart followed by two more events, such as the
relock of both paths, is therefore checked only in the protocol model. Each
of the three faults of the cut rule needs such a sequence, so copies of the
pipeline model without a part of the stream rule still pass (see
`Results`_).

Only the copies with ``STAGGER`` count the far end's index. A copy with
``ONE_DOWN`` that counted it explored 35,519,836 states in 1,117 s, beyond
the limit, and in the copies without ``STAGGER`` the free choice of a first
word's side of ``EARLY`` covers every position that the count gives.

``make -C model open`` runs two copies that fail by design, the cases
that release 2.0 leaves open (`Faults of the cut rule`_). Each passes only
when its verifier finds its own error: ``protection_near_restart``
(``FAR_SEQUENCE`` with ``NEAR_RESTART``) with a gap without a cut, and
``protection_alone_beyond`` (``BEYOND`` with ``ALONE_BEYOND``) with ``R``
moving backward in one stream.

Protocol model
~~~~~~~~~~~~~~

``model/protection.m`` has the far end, two paths with their lags, locks and
signal fails, the aligner's decision, the selector, and a client side that
keeps one express frame (words ``3k`` to ``3k+2``). Each step is one word time:
the far end may send a word, each locked path may write one, and the aligner
and the selector act once. Reads therefore keep up with writes, as the read
slots do.

While a path is out of lock it keeps the ``W`` at which it lost lock, as the
aligner keeps its last committed word. A path that loses lock before it has
written a word of that lock keeps the index after the lock's first word,
because the demapper still writes that word. Within one stream a path relocks at its old words or
ahead of them, because locking takes two frames. The far end restarts at
most once, below the old words of both paths, as a restart at sequence 0
does, and both paths then lose lock. In the model as it is normally run,
their old words are then forgotten, so every relock after the restart
counts as behind them. This stands for a relock that comes before the new
stream reaches the old words, and it tells the aligner of the restart,
which the RTL cannot see. The copy with ``SILENT_RESTART`` keeps the old
words over the restart, and a path may then relock anywhere in the new
stream, also after that stream has passed its old words. That copy failed
under the earlier rule, which compared a relock with the path's old words
(see `Faults of the cut rule`_), and passes with ``FIX_WITNESS``, which no
longer compares them. A path that is locked at the restart loses lock at
once in these copies. Old words more than 2 words behind the far end are
held at that distance.

In the copy with ``STAGGER`` the restart reaches one line first, as it does
when the line delays differ. The other line goes on carrying the old
stream, and its path goes on writing old words, locked and out of signal
fail, until the restart reaches it after its last old word. A locked path
that the restart reaches is in signal fail from then on (its first bad POH),
writes no more and loses lock in a later step (its third), and it may then
relock anywhere in the new stream. These steps cost no event. A path out of
lock may relock on the old stream while its line still carries it. The far
end sends at most 2 words of the new stream (``DMAX``) before the restart
has reached both lines, so the stagger is bounded by the lag, which stands
for the tolerated delay. The new stream may start anywhere within reach of
``R``: below the old words, as after a restart near the far end's own start
or after a wrap of the index, or above them, as just before a wrap. The
model's indices are relative, so those cases differ only in where the new
stream lies against the old words, and every such position is reachable.

The sizes of the other copies are enough for this case. The fault needs a
path steady on the old stream with an old word still to be read when the
other path commits its first new word, which a lag of 1 word gives, and the
new path's first word at ``R`` with its ``W`` above it while the old path
still serves ``R``, which a buffer of 2 words holds. With a lag of 2 words
and a buffer of 3, the copy also has a new path that is behind ``R`` and
waited for, one that is full, and one beyond reach. Every pair of indices
that the model compares (``R`` with a ``W`` or with the start of the new
stream, and each line's far end with its path's ``W``) stays within 5 words,
less than half the modulus of 12.

The copy runs with three events and without forced and manual commands. With
four events and the commands, a version with the rule of the seventh fault
had explored 98 million states when it was stopped after 900 s on eight
threads. The restart's own signal fail and loss of lock cost no event, so
three events still give the restart, a relock on the new stream and one
more failure or relock. Commands are checked by the other copies.

The stream rule is the RTL's of release 1.3 (`Aligner`_), with a switch
for each part. A path on probation is no witness (``FIX_SETTLED``). A first
word at or above ``EARLY`` (6 words, two laps, for word 4,096) takes the bit
of a steady other path at once only when no stream is recent
(``FIX_SHORTCUT_RECENT``). The model counts the words sent since a stream
was started up to ``N``, and ``N`` stands for 8,191 cycles. When both paths
would start a stream in one step, the selected path goes first
(``FIX_SELECTED_FIRST``): of two first words in one step the selected
path's is decided first, two probations end in the order of the selection,
and a probation that ends in the step of the other path's first word is
decided first, unless that path is selected and starts the stream itself.
The selection used is the one from before the step, as the RTL's decision
uses its registered selection. Where a first word
lies against ``EARLY`` matters only in the copy with ``STAGGER``, because
only there can a path on the old stream commit a first word beside a path
on the new one. That copy counts the far end's index, saturating at
``EARLY + DMAX`` (8 words), so that a relock up to ``DMAX`` words behind the
far end is still placed exactly. The old stream's index at the start is
any of 2 to 8, where 8 stands for any higher index, and the new stream
starts at 0. The restart is then placed from the count: the new stream
begins that many words below the far end's last old word, or, with a
saturated count, at least 8 words below it or anywhere above it, as just
before a wrap of the index. The other copies do not count the index. In
them both paths lose lock at the restart, so two paths on different streams
never commit first words side by side, and every first word may lie on
either side of ``EARLY``. That covers every index, and a wrap of the index
at any time, at the cost of first words that lie late right after the
restart, which cannot happen.

The two bounds on which the shortcut rests (`Aligner`_) come from the
model's sizes and are not built in. While a line still carries the old
stream the far end has sent at most ``DMAX`` words of the new one, and a
path cannot write word ``tx``, so a first word of the new stream beside a
path steady on the old one lies at word 1 at most, below ``EARLY``. A late
first word on the old stream beside a steady path on the new one lies at
least ``EARLY - DMAX`` words (4, beyond ``FULL``) above ``R``, or below the
whole new stream when the far end restarted just before a wrap of the
index. It is therefore never read while the other path serves ``R``. The
bound says nothing about a jump. Such a first word comes less than ``N``
words after the new stream was started, so with ``FIX_SHORTCUT_RECENT`` it
goes on probation, and no jump goes to it. Without that guard the copy with
``STAGGER`` fails there (`Faults of the cut rule`_, ninth fault).

The copy with ``BEYOND`` lets standby lag the far end by up to 5 words, so
that it can fall more than a buffer behind ``R``, and uses an index modulus
of 16 so that no compared pair of indices wraps. The copy with
``FAR_SEQUENCE`` starts the new stream at a saturated count, so every
first word of it is late. Both copies drop the runs that leave their
environment through a Murphi assumption: a step that leaves it stops
before any check, and its state is discarded. In ``protection_beyond``
that is a stream started beyond reach of ``R``, and in
``protection_far_sequence`` a first word of one stream less than a buffer
from the ``W`` of a locked path on the other. The copy with
``FORCED_START`` holds a forced switch to standby from the start, so that
the selector follows it in the first step and no command costs an event.

The model has two starts, each run on its own. In the first, both paths are
locked and on one stream, as after a normal start-up. In the second
(``ONE_DOWN``), one path is locked and the other is out of lock without old
words and locks later for the first time. The locked path gets its stream
bit with its first word, which covers the first path of a start-up. As in
the RTL, every path gets its bit with its first word, and a path without old
words looks at the other path's state at that moment.

A lock and its ``relock`` pulse are one step, because the aligner ignores a
path that is not current just as it ignores one whose first word is not yet
written. The copy with ``FIX_STALE`` off makes them two. From the lock to the
pulse, which is its own rule and comes while the path's lag allows, the path
writes nothing and the aligner sees the ``W``, ``F``, flags and stream bit
that the path had when it lost lock, as the RTL keeps them.

The model checks that:

- every word read from a path in the mask is word ``R`` of that path's current
  lock, written and not yet overwritten;
- a word delivered that does not follow the last one delivered in the same
  stream is a cut, a new stream starts with a cut, and an old stream never
  follows a new one;
- a read that is not the first after a jump is a cut only when its word does
  not follow the last word delivered in the same stream (no needless cut),
  or when it is the first read after a path was taken as a new stream;
- every word read is delivered, unless a forced request holds the selection
  on a path that is not usable and not in the word's mask;
- while both paths stay in the mask and keep their lock, every word is
  delivered without a cut;
- once a cut has been delivered after a stream was started, a further cut
  at a word that follows the last word delivered in the same stream needs a
  loss of lock, a signal fail, the far-end restart or its arrival on a line
  in between (no second cut);
- ``R`` never moves backwards within one stream;
- ``R`` stands still for at most 11 line words while a path is locked and not
  in signal fail, and never waits for a fresh path beyond reach on another
  stream bit than the last read (a path on the same bit is waited for, and
  the stall bound covers that wait);
- a forced switch waits at most 5 reads, counting only reads and cycles in
  which the selected path is not usable;
- a forced hold drops no word while its path was restarted, or put on
  probation, by a stream that the other path started in a decision in
  which the held path would have started it itself.

The check for a second cut is armed by a stream start only. A jump does
not arm it, because one signal fail can both give a path the margin, so
that ``R`` later jumps past it, and take the witness of a path on
probation, which then starts a stream. The copy with ``ONE_DOWN`` gave
that sequence when a jump armed the check. The check is armed at the start
of the stream rather than at the delivery of its cut, because an event can
come between the two when the egress has no room, and the first word after
the start ends no frame, so it arms nothing.

It leaves out the read pipeline (a decision acts at once), block contents,
error blocks and SEC-DED, and the egress credit (room is a free input in
every step). It also leaves out a second far-end restart, and in the copy
with ``STAGGER`` a wrap of the index during a run. The copy with
``STAGGER`` leaves out the blocks of the new stream that a path writes at
old indices between the restart and its first bad POH, which are block
contents to the aligner and are delivered as they arrived, the words that a
path writes in signal fail before it loses lock, which are never read, and
the time that a relock takes, so that its relocks come earlier than they
can at the real size. It has no commands and one event fewer than the
others, and while a line has not yet seen the restart its stall bound
counts only words sent. A step is always possible, so rumur's deadlock
check cannot fail here, and the stall and wait bounds above stand in for
it.

Pipeline model
~~~~~~~~~~~~~~

``model/buffer_pipeline.m`` runs cycle by cycle: the far end, the line delays,
pair packing in the demapper, the hold register, the write and read slots,
the committed pointer, the flags taken in the read slot, the decision, the
four read stages, the selector register with its odd block, the pause of a
forced switch, and the forced request that holds the selection on a path
that is not usable. Each path keeps its committed pointer from a loss of lock
to its next first word, and the stream bits are set when that word is
committed. A path that loses lock while it holds the even block of its first
word still presents that word. Old words more than two words behind the far
end are held at that distance only while the path is out of lock, since a
first word that is not yet committed can lie further behind. The far end
restarts at most once, below the old words of both paths and within a
buffer behind ``R``. Both paths lose lock, and blocks still on the line are
dropped with them. Every word read carries the stream
of each path in its mask. While no path is locked the far end may pause, and
it stays within two words ahead of ``R``, so that a path that relocks is
within the index range of the model.

A path without old words takes the other path's bit when that path was
locked with its first word committed in the cycle before, and otherwise
starts a new stream, as in the RTL. The model starts with both paths locked,
so it meets a path without old words only at the start and after a restart
of a path that had not yet been read. The start with one path out of lock,
and with it the case of bench case 10, is checked only in the protocol
model.

The model checks that writes and reads keep to their slots, that every path
in a read's mask returns word ``R`` at the SRAM, that the selector register
never gets two words at once, that words leave in order within one stream
with cuts exactly where needed and without loss while aligned, that a
delivered word was good on the path it came from, and that the read pipeline
is empty at the end of the pause. It also checks that every word read is
delivered, as in the protocol model, and that no word is lost at a switch
between usable paths. Its line delays stay within the tolerated difference.
At these sizes a path can still get the margin when it is already at
``FULL`` before it has started, just after ``R`` is loaded. A lock and its
``relock`` pulse are one step here as well. Between the two, within one
stream, the old pointers only show words that the path did write, so the
fault of the pulse needs a far-end restart and the relock of both paths,
three events, and this model has no switch for it. It leaves out
signal fail, the wait that follows the pause, a restart beyond reach, block
contents, and the decoder and egress after the selector register, whose
share of the pause is counted in `Receive client side`_.

Results
~~~~~~~

The pipeline model found one fault while the rules were written. A pause
that held every read let a full buffer run on, and word ``R`` was
overwritten before it was read. Since then a path that becomes full ends the
pause, and the switch is carried out at once.

Later rule changes came from testbench runs that lost frames the models had
passed:

- ``line_errors`` and ``switch_aligned``: a read of fresh paths only was a
  cut, so a path that relocked while ``R`` waited for it, and then took over
  when the other path failed, started with a cut. The rule became a cut
  after every path of the previous read had lost its lock.
- The same runs: the selector dropped a word whose mask did not include the
  selected path, so every signal-fail switch lost words. Such a word is now
  delivered from the other path, unless a forced request holds the
  selection on a path that is not usable. The pipeline model then showed
  that a hold on a usable path loses a word when a forced switch is carried
  out just as the paths align, which is why the hold is limited so.
- ``line_stop`` lost 4 frames under the rule of the previous read. Standby
  had relocked behind ``R``, ``R`` waited for it without reading, and when
  working failed no path of the last read was left, so standby's first read
  was a cut although standby continued the stream.

The models had passed that rule because their check for a needless cut
allowed a cut at any read after a loss of lock. The check is now exact (see
`Protocol model`_), and copies with the rule of the previous read fail it in
both models. The protocol model's trace has the cause of ``line_stop``.
Working is read alone at word 1 while standby has not yet started, working
loses lock, and standby's first read, word 2, is a cut although it follows
word 1.

The next rule took a read of fresh paths alone that had relocked behind
their own old words as a cut. Only a far-end restart gives such a relock,
so with the restart left out that rule never cuts. With the restart, the
protocol model found three ways in which it failed, described in `Faults of
the cut rule`_. The stream bits of `Aligner`_ close all three.

The bench case of stale pointers (run ``restarts``, case 5) later lost
frames after a far-end restart that both models had passed, because they
took a lock and its ``relock`` pulse as one step. It is the fourth fault in `Faults of the cut rule`_. A
copy of the protocol model that splits the two steps gives it (row
``FIX_STALE``).

The bench case of a first lock onto a restarted stream (run
``restart_first_lock``) then failed, because both models started with both
paths locked and never met a path without old words while the other was
down. It is the fifth fault in `Faults of the cut rule`_. The protocol
model's start with one path out of lock gives it (row ``FIX_FIRST_LOCK``).
The first version of the rule there let a guessed bit count as old words,
and the model found a gap without a cut in it (row ``FIX_GUESS``).

The copy with ``STAGGER`` found a seventh fault after the release. It is
described in `Faults of the cut rule`_ together with the rule that closes
it, whose two parts (``FIX_LAP`` and ``FIX_RECENT``) are on in every copy,
as the RTL has them.

The eighth fault came from the bench run ``resets`` and needed the shortcut
at word 4,096, which the model did not have. With the shortcut and a check
against a second cut (`Protocol model`_), the copies with ``FIX_SETTLED``
off give the fault. The copy with ``STAGGER`` then found a ninth fault in
the shortcut, which the review of the changed rule also found (design
review, E-3). The RTL of release 1.3 takes the shortcut only when no
stream is recent, and lets the selected path start a stream when both
would. The model has both parts (``FIX_SHORTCUT_RECENT`` and
``FIX_SELECTED_FIRST``), and every copy passes with them (`Model
checking`_).

Every rule was checked by turning it off in a copy of a model, which then
gives the counterexample in the table. The copies are made from the models
as they stand. The rows marked as earlier come from the models before the
stream bits and were not repeated, and two of them test cut rules that the
models no longer hold.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Rule turned off
     - Model
     - Error
     - States to the error
   * - a path starts only when ``R`` reaches ``F``
     - protection
     - word of an older lock read
     - 96
   * - the wait ends when the selected path is not usable
     - protection
     - forced switch waits too long
     - 5,063,629
   * - reload from a fresh path beyond reach
     - protection
     - ``R`` waits for a path beyond its reach
     - 10,764
   * - margin for a path that rejoins full
     - protection
     - overwritten word read
     - 44,101
   * - a path behind is left out of the mask
     - protection
     - unwritten word read
     - 331
   * - a relock behind the path's old words changes its stream (``FIX_RESTART_CUT``)
     - protection
     - gap without a cut
     - 39,425
   * - the same
     - buffer_pipeline
     - gap without a cut
     - 9,286,033
   * - the first word of a lock lost before its odd block is written (``FIX_FIRST_WORD``)
     - protection
     - gap without a cut
     - 706,197
   * - a restarted relock flips the path's own bit, not the last read's (``FIX_SAME_RESTART``)
     - protection
     - needless cut
     - 2,812,773
   * - a relock ahead of the old words keeps the path's bit (``FIX_KEEP_STREAM``)
     - protection
     - gap without a cut
     - 1,657,119
   * - a path without old words copies only a steady path's bit (``FIX_FIRST_LOCK``)
     - protection, ``ONE_DOWN``
     - gap without a cut
     - 25,412
   * - the other path's old words are then forgotten (``FIX_FORGET``)
     - protection, ``ONE_DOWN``
     - needless cut
     - 382,730
   * - a guessed bit gives no old words until a read (``FIX_GUESS``)
     - protection, ``ONE_DOWN``
     - gap without a cut
     - 142,256
   * - earlier: the cut rule of the previous read instead of the stream bits
     - protection
     - needless cut
     - 6,343
   * - the same
     - buffer_pipeline
     - needless cut
     - 2,586,738
   * - earlier: the first cut rule (a read of fresh paths only)
     - protection
     - needless cut
     - 6,341
   * - the same
     - buffer_pipeline
     - needless cut
     - 2,451,095
   * - a path counts only from its ``relock`` pulse (``FIX_STALE``)
     - protection
     - overwritten word read
     - 1,714,995
   * - a word without the selected path comes from the other path
     - protection
     - word read but not delivered
     - 3,141
   * - the same
     - buffer_pipeline
     - word read but not delivered
     - 895,225
   * - the forced hold applies only while the selected path is not usable
     - buffer_pipeline
     - loss at a switch between usable paths
     - 861,669
   * - a full path ends the pause
     - buffer_pipeline
     - overwritten word read
     - 679,091
   * - ``FULL`` at the buffer size instead of one word below it
     - buffer_pipeline
     - overwritten word read
     - 472,831
   * - earlier: the selector delivers by the path's state now, not by the mask
     - buffer_pipeline
     - wrong word delivered
     - 2,907,956
   * - a path on probation is no witness (``FIX_SETTLED``)
     - protection
     - second cut
     - 10,729,663
   * - the same
     - protection, ``ONE_DOWN``
     - gap without a cut
     - 300,795 (commit 96a4035)
   * - the same
     - protection, ``SILENT_RESTART``
     - second cut
     - 9,515,176 (commit 96a4035)
   * - the same
     - protection, ``STAGGER``
     - none
     - 12,682,768 explored
   * - the shortcut only when no stream is recent (``FIX_SHORTCUT_RECENT``)
     - protection, ``STAGGER``
     - old stream after new stream (ninth fault)
     - 4,957,842 (commit 49b1b78); none with the distance bound, 12,956,390 explored
   * - the same and the distance bound (``FIX_DISTANCE``)
     - protection, ``STAGGER``
     - old stream after new stream
     - 6,435,231
   * - a jump beyond reach only to another stream (``FIX_BEYOND``)
     - protection, ``BEYOND``
     - ``R`` moves backward in one stream (tenth fault)
     - 7,607
   * - the shortcut only less than a buffer from the other ``W`` (``FIX_DISTANCE``)
     - protection, ``FAR_SEQUENCE``
     - gap without a cut (eleventh fault)
     - 5,111,496
   * - the selected path starts a stream when both would (``FIX_SELECTED_FIRST``)
     - protection, ``FORCED_START``
     - forced hold on a path restarted at its turn
     - 28,049

The protocol model gives no error with a forced hold on a usable path
(6,991,647 states) or with no hold at all (5,313,601 states), because no
check covers what a forced switch promises the operator. Copies of the
pipeline model with ``FIX_FIRST_WORD``, ``FIX_SAME_RESTART`` or
``FIX_KEEP_STREAM`` turned off give no error either (14,279,692, 14,318,968
and 14,318,968 states), because each of those faults needs three events. Nor does a
copy with ``FIX_FIRST_LOCK`` turned off (13,548,575 states), because the
pipeline model has no start with one path out of lock.

The rows of ``FIX_SETTLED`` and ``FIX_SHORTCUT_RECENT`` come from commit
49b1b78, except the two marked with commit 96a4035, whose copies were not
run again with the shortcut's guard for a recent stream and the selected
path first. The gap without a cut of the copy with ``ONE_DOWN`` there needs
a first word that lies late two words after the far-end restart, which that
copy allows because it does not count the index. Working's probation there
comes from the stream that standby started before the restart. At the real
size the new stream reaches word 4,096 only more than 8,191 cycles after
the restart, when that stream is no longer recent. The copy with
``STAGGER`` passes with ``FIX_SETTLED`` off, with the same states as with
it, because its three events without commands cannot make a second cut.
The copy ``protection`` with ``FIX_SELECTED_FIRST`` off gave no error
at commit 49b1b78 (12,167,891 states), because the words that a forced
hold drops are exempt from the check that every word read is delivered.
The model now also checks that a forced hold drops no word while its
path was restarted, or put on probation, by a stream that the other
path started in a decision in which the held path would have started it
itself. The case needs a forced switch to standby and three more events
(a far-end restart and two relocks), so the copy ``protection_forced``
gives the switch before the start, and it fails without the order
(design review E-4).

The rows from ``FIX_START`` to ``FIX_OTHER_PATH``, ``FIX_WAIT_END``,
``FIX_FIRST_LOCK``, ``FIX_WITNESS``, ``FIX_SETTLED`` (in ``protection``
and with ``SILENT_RESTART``), ``FIX_LAP`` with ``FIX_RECENT`` (gap without
a cut, 1,548,479 states) and the four new rows were run again on the
cut-down copies at commit db9b1a5, and each still fails with its error.
Their states now are: ``FIX_START`` 191, ``FIX_RELOAD`` 15,448,
``FIX_REJOIN`` 44,382, ``FIX_READ_MASK`` 223, ``FIX_STALE`` 963,465,
``FIX_OTHER_PATH`` 1,364, ``FIX_SETTLED`` 2,491,777 (second cut),
``FIX_WAIT_END`` 2,073,915 in ``protection_commands``, ``FIX_FIRST_LOCK``
16,022, ``FIX_WITNESS`` 143,540 and ``FIX_SETTLED`` with
``SILENT_RESTART`` 4,283,241 (second cut). Two rows no longer act:
``FIX_FORGET`` gives no error with ``ONE_DOWN`` (4,361,227 states without
commands, and 15,505,347 with them at commit 81924e6, before the cut), and
nor does ``FIX_SETTLED`` with ``ONE_DOWN`` (4,211,023 states). Both rows
predate the probation rule. ``FIX_SHORTCUT_RECENT`` alone no longer fails
in the copy with ``STAGGER``, because at the model's size the ninth
fault's old first word also lies a buffer or more from the new path's
``W``, so the distance bound puts it on probation as well. At the real
size it can lie closer, so both rules stay.

Faults of the cut rule
~~~~~~~~~~~~~~~~~~~~~~

The earlier cut rule failed in three ways after a far-end restart, all found
by the protocol model. In each, a path's own old words did not tell whether
the stream at ``R`` had changed. Each part of the stream rule closes one of
them, and a copy of the protocol model with that part turned off gives the
fault again (rows of the table in `Results`_).

#. A lock without a word (gap without a cut, ``FIX_FIRST_WORD``). Working
   is locked at lag 0 and standby at lag 2. ``R`` is loaded from standby,
   and word 0 is delivered from standby while working has not yet written a
   word. The far end restarts at word 1. Working relocks there, and since it
   had no old words its read of word 1 was no cut, so the new stream
   followed word 0 of the old one. In the RTL this needs a lock that the
   demapper completes at the last POH before the far end stops, so that its
   first word is never formed and the aligner never learns of the lock. The
   demapper now writes that word with an error block as its odd half, and
   the path's old words come from it. Working is now also taken as a new
   stream there, since standby is out of lock. The copy without the first
   word still fails: standby relocks after the restart, loses lock before
   its first word and relocks again, and without that word it is compared
   with the old stream's words once more, so its bit flips back.
#. A second restarted path (needless cut, ``FIX_SAME_RESTART``). Standby
   (lag 2) writes word 0 and loads ``R``. The far end restarts at word 0,
   working relocks there and its read of word 0 starts the new stream with
   a cut. Standby then relocks at word 1, behind its own old words. Under
   the earlier rule its read of word 1 was a cut as well, although word 1
   follows word 0 in the new stream, and the frames open then were lost.
   With the stream bits, standby's own bit flips and so equals the bit of
   the last read. A copy in which a restarted relock takes the opposite of
   the last read's bit, which is what the earlier rule amounted to, gives
   the needless cut.
#. A restarted path that relocks again before it is read (gap without a cut,
   ``FIX_KEEP_STREAM``). Standby loads ``R`` and delivers word 0. The far end
   restarts at word 0, and working relocks there, behind its old words, so
   its bit flips. Working loses lock before it is read and relocks at word
   1, ahead of the word 0 that it has just written. Under the earlier rule
   the second relock was compared with the words of the first only, so
   working was not taken as restarted and its read of word 1 followed word 0
   of the old stream without a cut. Its bit is now kept. A copy in which a
   relock ahead of the old words takes the last read's bit gives the gap.

A fourth fault came from the testbench (run ``restarts``, case 5, bench
case 14). It lies in when a relocked path is used rather than in the stream
rule. The far end restarts beyond reach, working relocks and ``R`` jumps
back to it. Standby was out of lock at the jump and keeps its started flag,
and it locks as soon as the first new frame has left ``m_axis``. In the
decisions before its ``relock`` pulse the aligner took it as usable with the
``F`` and ``W`` of its old lock. Its old ``W`` was ahead of the new ``R``, so
words were read with both paths in the mask, and each read was a cut because
standby's stream bit was still the old one. Frames were lost or ended with
TUSER bit 1 although ``R`` had waited. A path is now used only once it is
current (see `Aligner`_). A copy of the protocol model that splits the two
steps gives the same fault. After a restart beyond reach ``R`` jumps back to
working's first word, and standby locks. Before its pulse the aligner takes
it as started and full with the ``W`` of its old lock, and reads a word that
its buffer has already overwritten. Before the rule for a path without old
words, the first error that this copy found was a needless cut within
reach, where working's new word was read together with standby's old word
at the same index.

A fifth fault came from the testbench (run ``restart_first_lock``, bench
case 10). Working is out of lock from the core reset, so standby alone
loads ``R`` and delivers. The far end restarts within its first four frames,
standby's line stops at the restart and working's starts, so working first
locks on the new stream less than 2,048 words behind ``R``. Working had no
old words and copied standby's bit, ``R`` waited for it, and its first read
completed the frames open at ``R`` with blocks of the new stream. Nothing at
the ports tells this apart from the old stream on a path with a longer line
delay, so no rule on indices can close it. The rule for a path without old
words in `Aligner`_ takes working as a new stream, because standby is not
steady. The protocol model reaches the case from its start with one path out
of lock, and the rule has three parts, each with its own row in `Results`_:

- Without the rule (``FIX_FIRST_LOCK``) the new stream follows the old one
  without a cut, as on the bench.
- Without forgetting the other path's old words (``FIX_FORGET``), working
  delivers alone and loses lock, standby first locks and is taken as a new
  stream, and working relocks ahead of its old words and keeps its own bit.
  Its read is then a cut although it follows the last word, and every read
  with both paths in the mask would be one.
- Without the rule that a guessed bit gives no old words (``FIX_GUESS``),
  standby locks while working alone delivers, and loses lock at a far-end
  restart before its odd block. Its first word is written after working has
  lost lock too, so it is taken as a new stream, and that word of the old
  stream becomes its old words. Its relock on the new stream is behind them,
  the bit flips back to that of the last read, and the new stream follows
  the old one without a cut.

A sixth fault was found after RTL freeze. It was suspected from the rules
and then shown by the copy of the protocol model with ``SILENT_RESTART``,
and the rule in `Aligner`_ (``FIX_WITNESS``) closes it. Under the earlier
rule, a relock ahead of the old words kept
the path's stream, which holds only within one stream. After a far-end restart the
first word of a lock is ``512 x s``, where ``s`` is the new sequence at which
the lock completes, while ``previous_index`` still holds the old stream's
last word. A path that stays out of lock until the new stream has passed
its old words therefore relocks ahead of them and keeps its bit. The same
holds right after the restart when the old words lie more than
2\ :sup:`24` words above the new stream, since only the sign of the 25-bit
difference is used. Nothing bounds how long a path stays out of lock, so no
distance between the indices rules the case out. When both paths keep their
bits this way and relock above ``R``, neither is started, and ``R`` jumps to
the first with a cut. Frames are lost when the two paths decide
differently, or when a path that keeps its bit relocks at or below ``R``.
The copy's trace (gap without a cut) is:

#. Working is locked at lag 0 and standby at lag 2. ``R`` is loaded from
   standby, and word 0 is delivered from standby, which leaves ``R`` at
   standby's ``W``, word 1.
#. The far end restarts at word 0, and both paths lose lock.
#. After the new word 0, standby relocks at word 1. That is not behind its
   old words, so it keeps its bit.
#. Standby's word 1 is read at once, and word 1 of the new stream follows
   word 0 of the old one without a cut.

The trace uses ``GUARD`` 0, at which a path's own reads bring ``R`` up to its
``W``. With the RTL's ``GUARD`` of 4, its own reads leave ``R`` at least four
words below its old words, so such a relock is not started, and ``R`` jumps
to it with a cut when no other path is usable. The gap then needs ``R`` to
have been moved past the old words by the other path. A copy with ``GUARD``
1 also fails with a gap without a cut (1,916,005 states). Working alone
moves ``R`` to word 2, and the far end restarts at word 2. Working relocks
at its old ``W``, word 3, and keeps its bit. Standby, which has no old
words, relocks at word 2 after working's first word and copies that bit, so
word 2 of the new stream follows word 1 of the old one.

With the gap check taken out of the copy, it stops at the case that was
first suspected (needless cut, 3,142,314 states). Both paths are read
together, the far end restarts within reach, working relocks behind its old
words and flips its bit, and ``R`` reads the new stream from it with a cut.
Standby relocks later at its old ``W`` and keeps its bit, so its first read
with working is a cut although the word follows the last one. Because the
two bits now differ, every read with both paths in the mask is a cut until
one of them relocks again. In the RTL this needs standby to lock at least
one frame after working, on a frame at or above its old words, or, after a
restart beyond reach, to stay out of lock until the new stream passes its
old words.

A further copy, in which every relock after the restart flips the bit as
if the aligner were told of the restart, passes with the old words kept
(9,888,887 states in 230 s). The decision at such a relock is therefore the
only fault that the kept words expose in this model. It cannot rest on the
path's own old words, because they say nothing once the far end has
restarted. With ``FIX_WITNESS`` a relocked path takes the bit of a steady
other path and is otherwise a new stream, and the old words are no longer
compared. The copy with ``SILENT_RESTART`` then passes, and so do both
starts of the protocol model (`Results`_). ``FIX_RESTART_CUT``,
``FIX_SAME_RESTART``, ``FIX_KEEP_STREAM`` and ``FIX_GUESS`` no longer act
with it, and the rows of the first three faults and of ``FIX_GUESS`` in
`Results`_ were run before it. The RTL follows the rule from commit 32b0cb1.

A seventh fault was found after the release by the copy of the protocol
model with ``STAGGER``, in which the restart reaches one line before the
other. A relocked path took the bit of a steady other path, but that path can be
steady on the old stream while the restart has not yet reached its line
(see `Aligner`_). The copy's trace (gap without a cut, 759,991 states) is:

#. Working is locked at lag 0 and has not yet written a word, and standby is
   locked at lag 2. Standby writes word 0 and loads ``R``, and word 0 of the
   old stream is delivered from standby.
#. Standby loses lock. The far end restarts at word 1, below working's next
   old word, word 2, and the restart reaches standby's line first.
#. Standby relocks on the new stream at word 1. In the next step working
   writes its first word, old word 2, and standby writes new word 1. Working
   is steady, so standby copies its bit.
#. ``R`` is at word 1, which standby serves, and new word 1 is read from
   standby after old word 0 without a cut.

At the real size the same happens when working's line is faster than
standby's and working is out of lock at the restart. Bench case 17 (`Bench
scenarios`_) is built from it, with standby's line 4,000 blocks later than
working's. Times are in frames of working's line from the far end's start,
and indices are words of the stream on each line:

.. list-table::
   :header-rows: 1
   :widths: 8 14 24 24 12 18

   * - Frame
     - Far end
     - Working
     - Standby
     - ``R``
     - Read
   * - 4.9
     - word 2,512
     - out of lock (valid low)
     - locks at sequence 1, ``F`` 512, starts a stream (bit 1)
     - loaded at 512
     - standby alone
   * - 5.0
     - restart, new word 0
     - valid restored, hunts on the new stream
     - ``W`` 560, old stream
     - 555
     - standby alone
   * - 6.0
     - new word 512
     - locks at sequence 1, ``F`` 512, copies standby's bit 1
     - ``W`` 1,072, steady
     - 1,067, waits for working 554 words behind
     - none
   * - 7.1
     - new word 1,071
     - ``W`` 1,072, serving
     - ``W`` 1,631
     - 1,067
     - both, bit 1, delivered from standby (old stream)
   * - 8.9
     - new word 2,000
     - ``W`` about 2,000
     - first bad POH (sequence 0 where 5 is due), signal fail
     - about 1,995
     - working, new stream, no cut
   * - 10.9
     -
     - ``W`` about 3,000
     - third bad POH, out of lock
     -
     - working
   * - 11.9
     -
     -
     - relocks at sequence 3, ``F`` 1,536, copies working's bit
     -
     - working, then both

The frame open at ``R`` when standby fails is completed with blocks of the
new stream and leaves without TUSER bit 1. The path that relocks has to be
out of lock at the restart, so that it locks one frame after the restart
reaches its line. A path that was locked needs three frames, and then the
lines must differ by more than two frames.

Nothing at the ports tells working's first word from one of the old stream
on a line that is 2,048 words later, so no rule on indices closes the case
for first words near the far end's start. The rule that closes it in the
model waits for the restart to show. The far end's restart reaches every
line within the tolerated delay (2,032 words) of the first one, a path's
first word comes at least a frame after the restart reached its line, and
the other path is in signal fail at most a frame after the restart reaches
it. A whole lap of 2,048 words after the first word is therefore enough for
a steady other path on the old stream to fail. The rule has two parts, each
with its switch in the model:

- ``FIX_LAP``: a path whose first word comes while the other path is steady
  is on probation. It is not usable and no jump goes to it until it has
  written a whole lap since ``F``. It then takes the other path's bit if
  that path stayed steady throughout, and otherwise starts a new stream. A
  path that starts a new stream also restarts a locked other path with
  words and puts it on probation, since that path may still be on the old
  stream.
- ``FIX_RECENT``: a first word without a steady other path that comes less
  than a lap after a stream was started can still be of the old stream,
  read after the new one. It is on probation as well, and it starts a new
  stream once it has written a lap or no stream has been started for a lap.

With both, the copy with ``STAGGER`` passes (8,807,045 states in 147 s on
four threads). With ``FIX_LAP`` alone it fails with an old stream after a
new stream (2,405,008 states). Working relocks on the new stream, starts it
and is read, standby's first word of the old stream is on probation beside
working, working loses lock again, and standby then starts a stream at once
and is read after the new one. The other copies pass with both parts
(``protection`` 9,108,112 states in 329 s, with ``ONE_DOWN`` 10,088,713
states in 372 s, and with ``SILENT_RESTART`` 13,292,265 states in 468 s).

The RTL has the rule from commit 77efd9e (`Aligner`_). It keeps a probation
flag and a flag for a lost witness per path, takes ``W - F >= 2048`` in the
read slot beside ``R - F``, counts 8,191 cycles after a stream starts, and
restarts the other path through the buffer's restart. Up to release 1.2 it
took the other path's bit at once when the first word lay at word 4,096 or
above, which the model did not have until the eighth fault below. With the rule, the bench first
failed 5 of 18 runs (run 13), all on its own waits: every start-up waits a
lap for the second path, so the paths aligned 6,780 ns after the start where
the bench allowed 6,000 ns, a restart within reach came before the second
path's probation ended, and after the line reset of the run ``resets`` the
new stream started a lap later, outside the window in which the bench let
frames be cut. The bench now adds a lap to those waits and windows, arms
the restarts of the cases with a far path once both paths are aligned, and
waits for a probation to end before it stops the other path (run 14). Each
case still reaches its scenario. Bench case 17 (`Bench scenarios`_) is the
counterexample at the real size: it fails with the aligner of release 1.0,
whose frame open at ``R`` holds blocks of both streams, and passes with the
rule.

An eighth fault was left open in release 1.2 and is closed by the ECO of
release 1.3. The run ``resets`` showed it, and no model had it, because the
shortcut at word 4,096 needs an absolute index. The line reset of that run
comes less than 8,191 cycles after the stream of the preceding core reset
started, and both paths lose lock:

#. The first path to relock has no steady other path and a recent stream,
   so it goes on probation with its witness lost.
#. The second path's first word lies above word 4,096 (the bench's far end
   numbers its sequences from 9,029), and the first path is locked, current
   and out of signal fail. Under the rule of release 1.2 it copied the
   first path's bit at once, was usable, and ``R`` jumped to it with a cut.
#. No stream had been started for 8,191 cycles, so the first path's
   probation ended in a new stream. The second path was restarted, and the
   next read, from the first path, was a cut again although its words
   followed the ones just delivered.

Each cut ends the frame open on each client, so 10 frames ended with TUSER
bit 1 where one cut ends 5. The bit that the second path copied was the old
stream's, which the first path had not yet confirmed or replaced. A path on
probation is now no witness (`Aligner`_), so the second path goes on
probation too, or starts the stream itself when no stream is recent, and
one stream is started with one cut. A review of the changed rule then found
that the shortcut at word 4,096 also took an old stream's first word
beside a new stream that had just started, and that it rests on streams
that start at sequence 0 (`Aligner`_). The shortcut now needs a stream
start more than 8,191 cycles ago, and the sequence-0 condition is stated.
The same review found that two probations that end in one decision could
both start a stream in the RTL, where the protocol model always let working
go first, and that working went first even under a forced switch to
standby. The selected path now goes first, and the other is restarted. The
findings of that review are listed in the design review (E-1 to E-5).

The protocol model has the shortcut since commit 96a4035 (`Protocol
model`_). Its copy with ``FIX_SETTLED`` off then had the rule of release
1.2, since the model had neither the shortcut's guard for a recent stream
nor the selected path first, and it failed with a second cut (6,961,649
states). In its trace standby starts the stream that makes working's first
word recent, so only standby fails:

#. Both paths are locked on one stream, working at lag 0 and standby at lag
   1, and neither has written a word. Standby writes word 1 and loads
   ``R``, and word 1 is delivered.
#. Standby loses lock, relocks at word 2 and loses lock again before its
   odd block. The demapper writes its first word, word 2, and since
   working has no word yet and no stream is recent, standby starts a
   stream.
#. Standby relocks at word 3, which is late. In one step working writes its
   first word, word 2, and standby writes word 3. Working has no witness
   and the stream is recent, so it goes on probation with its witness
   lost. Standby takes working's bit by the shortcut, and ``R`` jumps to
   word 3, which is delivered with a cut.
#. No stream has been started for a lap, so working's probation ends in a
   new stream and standby is restarted. Word 4 is read from working and
   delivered with a cut, although it follows word 3.

With ``FIX_SETTLED`` standby's first word finds no witness beside working's
probation, so it goes on probation too. When no stream has been started for
a lap, working starts the stream, standby is restarted on probation with
working as its witness, and the stream has one cut. The guard for a recent
stream alone also keeps standby from the shortcut in this trace.

With the rest of release 1.3's rule in the model (commit 49b1b78), the copy
with ``FIX_SETTLED`` off still fails with a second cut (10,729,663 states).
The fault now comes through a lap instead of the shortcut:

#. Both paths are locked on one stream at lag 0, and neither has written a
   word. Standby writes word 2 and loads ``R``, and word 2 is delivered.
#. Standby loses lock, relocks at word 3 and loses lock again before its
   odd block. The demapper writes its first word, word 3, and since
   working has no word yet and no stream is recent, standby starts a
   stream.
#. Standby relocks at word 4. In one step standby writes its first word,
   word 4, and working writes its first word, word 2. Standby is selected
   and decides first. It has no witness and the stream is recent, so it
   goes on probation with its witness lost. Working's first word is late,
   but the stream is recent, so it goes on probation too, with standby as
   its witness.
#. Working writes a lap, and standby stayed locked and out of signal fail,
   so working takes standby's bit. Word 3 is read from working and
   delivered with a cut.
#. No stream has been started for a lap, so standby's probation ends in a
   new stream and working is restarted. Word 4 is read from standby and
   delivered with a cut, although it follows word 3.

The bit that working took was again one that a path on probation had not
confirmed.

A ninth fault was found by the copy of the protocol model with ``STAGGER``
once it had the shortcut, and the review of the changed rule found the same
case (design review, E-3). It is closed in the RTL of release 1.3 by the
shortcut's guard for a recent stream (`Aligner`_). The shortcut rests on
the bound that a late first word on the old stream is never read while the
path on the new stream serves ``R``. A jump ignores that bound: a path that
is not started, is full, or is fresh and beyond reach is a jump target once
no path is usable. The copy's trace (old stream after new stream, 4,322,099
states at commit 96a4035, with ``FIX_SETTLED``) is:

#. Working is locked at lag 0 and standby at lag 1, and neither has written
   a word. The far end has sent old words up to word 7 or above, and the
   new stream starts 3 words above the last of them, as it can just before
   a wrap of the index.
#. The restart reaches working's line first. Working is in signal fail,
   loses lock at its third bad POH and relocks on the new stream at word 0.
   No path is steady and no stream is recent, so working starts a stream,
   ``R`` is loaded from it, and new word 0 is delivered.
#. Standby, still on the old stream, writes its first word, old word 7.
   That is late and working is steady and settled, so standby takes
   working's bit at once. Its words lie more than a buffer below ``R``.
#. Working loses lock. No path is usable and standby is fresh and beyond
   reach, so ``R`` reloads from it, and old word 7 is delivered after new
   word 0.

At the real size the restart reaches standby's line up to 3.96 frames after
working's, and working can commit a first word of the new stream one frame
after the restart reached its line if it was out of lock then, so the
window exists. It does not need the wrap: an old first word at 4,096 or
above and less than 2\ :sup:`24` words above ``R`` is not started and full,
which also makes it a jump target. It needs three failures close together
(working out of lock at the restart, standby's lock on the old stream and
working's loss of lock before the restart reaches standby's line), so it is
outside the hitless requirement, but it breaks the order of the streams.

Standby's first word in step 3 comes less than 8,191 cycles after working
started the new stream in step 2, so under the guard it goes on probation
beside working. No jump goes to it there, and the restart reaches its line,
which puts it in signal fail, before its lap ends. In the model the guard
is ``FIX_SHORTCUT_RECENT``. With it the copy with ``STAGGER`` passes
(12,682,768 states at commit 49b1b78), and without it the copy fails with
an old stream after a new stream as above (4,957,842 states). The model had
earlier closed the fault with another rule, under which a path that took
the other path's bit by the shortcut was no jump target for a lap. The RTL
does not have that rule, and it was taken out of the model.

A tenth fault is the jump of release 1.3 to a later path beyond the
buffer (design review E-2). The copy with ``BEYOND`` and ``FIX_BEYOND``
off fails with ``R`` moving backward in one stream:

#. One stream on both lines. Working lags the far end by 0 words and
   standby by 3, a whole buffer, and standby is on working's stream.
#. Working writes its first word, word 2, which loads ``R``, and word 2 is
   delivered from working.
#. Working loses lock. Standby writes its next word, more than a buffer
   behind ``R``, fresh and never read.
#. No path is usable, so ``R`` jumps back to standby, and word 2 is read
   and delivered again.

With the rule of release 2.0 ``R`` waits for standby, which is then read
from word ``R`` on. The model has the first form of that rule, in which a
jump back needs only another stream than the last word read. The RTL adds
three parts after the review of the rule (design review J-1 to J-5): the
jump back also needs a first word below word 6,144 or a path two buffers
behind ``R``, a probation whose first word lay two buffers from its witness
ends in a new stream, and a behind path loses the margin once the other
path is back within the tolerated delay. The model's sizes (a buffer of
three words) cannot tell two buffers from one, so these parts are checked
by the protection bench at the real size only, and not by a model copy. A
later path that itself starts a stream beyond reach is still jumped to in
the model, because at the ports it looks like a far-end restart.
The copy leaves that case out, and ``protection_alone_beyond`` shows it
(``make -C model open``): standby, 4 words behind, loses lock and relocks
at the same lag while working is out of lock, its first word has no
witness, so it starts a stream, and ``R`` jumps back over the word already
delivered. It needs a differential delay beyond the requirements and two
failures, and it stays open.

An eleventh fault is the shortcut of release 1.3 after a far end restarts
at another sequence than 0 (design review E-1). The copy with
``FAR_SEQUENCE`` and ``FIX_DISTANCE`` off fails with a gap without a cut:

#. Both lines carry the old stream. Working lags 1 word and standby 0.
   Working's first word, word 1, loads ``R``.
#. The far end restarts 3 words, a buffer, below its last old word, at a
   sequence of 8 or more, and the restart reaches standby's line first.
   Standby is in signal fail, loses lock at its third bad POH and relocks
   on the new stream at new word 0.
#. Working, steady and settled on the old stream, writes old word 2, and
   standby commits new word 0, a late first word a buffer below working's
   ``W``. No stream is recent, so the shortcut copies working's bit. Old
   word 1 is delivered from working.
#. The restart reaches working's line, standby becomes serving, and new
   word 2 follows old word 1 without a cut.

With the distance bound standby's first word is on probation, working
fails within the lap, and standby starts a new stream with a cut. The copy
keeps only runs in which no first word of one stream is committed less
than a buffer from the ``W`` of a locked path on the other stream, which
is what a restart more than eight frames from the old sequence gives at
the real size (`Aligner`_). The model cannot check that relation between
sequences and distances at its size. Without that assumption
(``protection_near_restart``, ``make -C model open``) the copy fails with
a gap without a cut even with the bound: the far end restarts 1 word
below its last old word, standby relocks on the new stream at ``R``, its
first word lies less than a buffer from working's ``W``, the shortcut
copies working's bit, and the new word follows the old one without a cut.
This is the residual case that the far end's condition excludes.

What the writer of the rules had to decide:

- When a path is new enough to be read: from the first word that it wrote
  after its last relock, and only once ``R`` has reached that word. A jump
  restarts the other path at its ``W`` rather than trying to keep it.
- Which backward move of ``R`` is allowed: only a jump to a fresh path beyond
  reach, which we take as a new stream. A late path is waited for, so a
  differential delay beyond the buffer is never mistaken for a far-end
  restart unless the path has relocked as well.
- What a read carries: the mask of paths that can deliver word ``R``, fixed
  at the decision. Every later choice is made within it.
- When a discontinuity needs a cut: after a jump, after words that were not
  delivered, and at a read of a path whose stream bit differs from that of
  the last read. A relocked path keeps the stream only when a steady
  other path vouches for it, since its own old words cannot tell a
  far-end restart (the sixth fault above). A read in drop mode keeps its
  position and is not a cut.
- When a relocked path may be used: from its ``relock`` pulse, not from
  the rise of ``locked``, because until the pulse the buffer shows the old
  lock's pointers. The buffer keeps them over the loss of lock for the
  stream bit, so the aligner ignores them instead of clearing them.
- Why the demapper writes the first word of a lock that is lost before its
  odd block arrives: so that every lock that it completed sets the path's
  bit, and no lock goes unseen by the aligner.
- What a relocked path joins: the other path's stream while that path is
  steady, and otherwise a new stream. A path that locks while the other
  path is down cannot be told from the old stream on a longer line delay,
  and where continuity cannot be shown a cut is the safe outcome. This
  costs a needless cut only after two failures at once, which the hitless
  requirement does not cover. The other path's bit is set to the new
  stream too, so that its next relock joins the new path.
- Which path delivers a word: the selected one when it is in the word's
  mask, and otherwise the other one, unless a forced request holds the
  selection on a path that is not usable.
- When a forced switch may stop waiting: the set is taken after a pause of
  the read pipeline, and the wait also ends when the selected path stops
  being usable or a path becomes full.
- The guard is not needed for correctness, since the models check every
  rule with ``GUARD`` 0. It is kept at 4 words as margin, and the tolerated
  delay is derived with it.

Bench scenarios
~~~~~~~~~~~~~~~

Each counterexample is a testbench case at the block's ports. Delays are
those of the line stream of each path, and "the far end" is the stream that
the bench sends on both lines.

#. Relock ahead of ``R``. Standby 800 cycles later than working. After
   alignment, hold ``line_rx_working_valid`` low for 3,000 cycles and then
   restore it. As soon as ``PATH_STATUS`` bit 0 is set again, write
   ``PROTECTION_COMMAND`` 0x1. Expect no frame twice or out of order at
   ``m_axis``, bit 4 low until ``R`` has reached working's first word, the
   frames open at the switch closed with TUSER bit 1, and traffic from
   working afterwards.
#. Wait ended by a failure. Align with working selected, then hold
   ``line_rx_standby_valid`` low. Start a 9,600-byte express frame on one
   client and write ``PROTECTION_COMMAND`` 0x2 in its middle. Expect
   ``PATH_STATUS`` bit 6 set and bit 5 clear. Then hold
   ``line_rx_working_valid`` low. Expect bit 6 to clear and bit 5 to set
   within 40 cycles of working's loss of lock, and the express frame to end
   with TUSER bit 1.
#. Far-end restart beyond reach. Align, then restart the far end's stream at
   sequence 0 once it is past sequence 8. Expect both paths to relock, frames
   to flow again within one frame of the first relock, the frame open at the
   restart to end with TUSER bit 1, and no frame of the old stream after the
   first frame of the new one.
#. Rejoin past ``FULL``. Working 4,300 blocks earlier than standby, with
   ``line_rx_working_valid`` held low for the first 10,000 cycles so that
   standby locks first and loads ``R``. Expect working to be set in signal
   fail by the margin (bit 2) and never used, bit 4 to stay clear, and every
   frame from standby to be intact and in order.
#. Path behind left out of a read. Standby 4,100 blocks later than working,
   with sync-header errors on working's line so that the selector takes
   standby's blocks where it can. Hold ``line_rx_standby_valid`` low for
   3,000 cycles so that standby relocks just within reach behind ``R``.
   Expect standby to get the margin when working becomes full, and no
   corrupted or repeated frame at ``m_axis``.
#. Far-end restart within reach. Start the far end and both lines together,
   and restart the far end's stream at sequence 0 within its first four
   frames, so that the paths relock less than 2,048 words behind ``R``.
   Expect the frame open at the restart to end with TUSER bit 1 rather than
   being completed with blocks of the new stream.
#. Full buffer during a pause. Hold ``line_rx_standby_valid`` low so that
   standby is not usable, hold ``m_axis_tready`` low until the working buffer
   is within 10 words of ``FULL`` (about 5.1 us after the egress FIFO
   fills), then write ``PROTECTION_COMMAND`` 0x2 while the stall goes on.
   Expect the switch (bits 5 and 6) as soon as working is full, intact frames
   after the stall and the dropped frames in ``EGRESS_DROPPED``. At the real
   size the 16 spare words also cover a whole pause, so this case checks the
   switch rather than an overrun.
#. Words in flight at a signal-fail switch. Lock working first and standby one
   frame later, so that standby is not started when ``R`` loads. A few
   hundred cycles after ``R`` loads, hold ``line_rx_working_valid`` low.
   Expect the switch to standby, the words already read from working to be
   delivered from working, and no block of standby's buffer from before its
   first word at ``m_axis``.
#. Forced switch as the paths align (the forced hold on a usable path). Hold
   ``line_rx_standby_valid`` low so that working alone loads ``R``, with
   traffic on every client and a 9,600-byte express frame on a client of one
   slot. Write ``PROTECTION_COMMAND`` 0x2 early in that frame, so that the
   selector waits, then restore standby's valid so that standby locks and
   becomes usable before the frame ends. Expect the switch as the paths
   align, and every frame, the express one included, intact at ``m_axis``.
   The loss needs a read at the decision before standby becomes usable,
   which full traffic gives at most decisions.
#. First lock onto a restarted stream (the fifth fault in `Faults of the
   cut rule`_). Hold
   ``line_rx_working_valid`` low from the core reset, so that standby alone
   loads ``R`` and carries traffic. Restart the far end's stream at sequence
   0 within its first four frames, hold ``line_rx_standby_valid`` low from
   the restart, and restore working's valid at the restart, so that working
   first locks on the new stream less than 2,048 words behind ``R``. Expect
   the frame open at the restart to end with TUSER bit 1, and no frame at
   ``m_axis`` that holds blocks of both streams.
#. Second restarted path (fault 2). Standby 3,000 blocks later than
   working. After alignment, restart the far end's stream at sequence 0 once
   it is past sequence 8, and hold ``line_rx_standby_valid`` low from the
   restart until a frame of the new stream has left ``m_axis``. Once standby
   has relocked, hold ``line_rx_working_valid`` low. Expect every frame after
   the first frame of the new stream intact, with TUSER bit 1 clear.
#. Relock twice after a restart (fault 3). Hold
   ``line_rx_standby_valid`` low so that working alone carries traffic.
   Restart the far end's stream at sequence 0 late in its fourth frame, so
   that working relocks about 1,500 words behind ``R`` and ``R`` waits for
   it. Before working's words reach ``R``, hold ``line_rx_working_valid`` low
   for 100 cycles, so that working loses lock and relocks once more, still
   behind ``R``. Expect the frame open at the restart to end with TUSER bit 1.
#. Lock lost before its first word (fault 1). Hold ``line_rx_working_valid``
   low from the core reset, so that standby alone loads ``R``. Restart the
   far end's stream at sequence 4, with the 1,023 blocks after the POH of
   sequence 3 muted on both lines, and restore working's valid just before
   the POH of sequence 2, so that working completes its lock at the POH of
   sequence 3 and loses it in the gap. Hold ``line_rx_standby_valid`` low
   from the restart. Expect working to relock on the new stream, the frame
   open at the restart to end with TUSER bit 1, and no frame at ``m_axis``
   that holds blocks of both streams.
#. Second restarted path, standby back at once (stale pointers). As case
   11, but restore ``line_rx_standby_valid`` as soon as the first frame of
   the new stream has left ``m_axis``, and pause standby's line for six
   blocks after every POH, so that the block after the POH that completes
   its lock comes several decisions later. Expect every frame after the
   first frame of the new stream intact, with TUSER bit 1 clear.
#. Late relock after a restart (the sixth fault). As case 11, but hold
   ``line_rx_standby_valid`` low from the restart until standby's line
   carries the first sequence whose first word lies above standby's last
   word before the restart, worked out from its line position when it was
   stopped (sequence 7, word 3,584, against old words of at most 3,108), so
   that standby relocks ahead of its old words while working is steady.
   Expect standby to be read together with working, and every frame after
   the first frame of the new stream intact, with TUSER bit 1 clear. Under
   the rule that compared a relock with the path's old words, standby kept
   its bit and the first frame read from both paths ended with TUSER bit 1.
#. Relock while the other path is in signal fail. Standby 3,000 blocks
   later than working, with working selected. After alignment, hold
   ``line_rx_standby_valid`` low for about 14 us, so that standby loses lock
   and working alone brings ``R`` up to its own words. Then corrupt the
   BIP-8 of working's next six POH blocks, and restore standby's valid when
   the third of them leaves the line. Working is then in signal fail and
   still locked, and standby relocks about one frame behind ``R``, before
   working's first good frame. Expect ``PATH_STATUS`` to show working locked
   and in signal fail with standby selected, and standby's first read to
   be a cut. TUSER bit 1 must end exactly the frames open at ``R``, which
   are those open at ``m_axis`` when the reads stopped and any frame whose
   start was read but whose first beat had not yet left. No frame may be
   lost that was taken after the POH that set signal fail left working's
   line. Working must rejoin without a cut once its BIP-8 is good again,
   with ``WORKING_BIP_ERRORS`` at 6 and ``SWITCH_COUNT`` at 1. A copy of
   the RTL without the signal-fail term in the steady test passed every run
   of the bench before this case, and fails the case because the frames
   open at ``R`` end without TUSER bit 1.
#. Relock beside a path still on the old stream (the seventh fault). Hold
   ``line_rx_working_valid`` low from the core reset, and give standby's line
   4,000 blocks more delay than working's, so that standby alone locks at
   sequence 1, loads ``R`` and carries traffic. Restart the far end's stream
   at sequence 0 in place of its sequence 5, without a gap in the blocks,
   and restore working's valid in the last blocks of sequence 4. Working
   locks at the new sequence 1 while standby still carries the old stream,
   and goes on probation, so ``R`` goes on reading standby alone until
   standby's first bad POH, about 3.9 frames after the restart. Working then
   ends its lap with the witness lost and starts a new stream. Expect the
   frames open at ``R`` when standby failed to end with TUSER bit 1, and no
   frame at ``m_axis`` that holds blocks of both streams. With the aligner
   of release 1.0 the case fails: working copies standby's bit, and a frame
   of client 1 leaves with blocks of both streams and without TUSER bit 1.
#. Jump to standby while working is current. Standby 3,000 blocks later
   than working. After alignment, write ``PROTECTION_COMMAND`` 0x8, then
   corrupt two bits of one BIP-8 column in every data block of working's
   line and the BIP-8 of every POH, so that working goes into signal fail
   and stays locked with corrupted words in its buffer. Write
   ``PROTECTION_COMMAND`` 0x4, which is held while working is not usable.
   Then corrupt the BIP-8 of standby's next eight POH blocks. ``R`` stops at
   the third, and standby passes ``FULL`` before its first good POH. Make
   working's line good about 300 blocks before that POH, so that working
   leaves signal fail just after it. ``R`` then jumps to standby about 1,500
   words below working's ``W``. Expect the frames open at ``R`` when it
   stopped to end with TUSER bit 1, bit 4 clear and bit 5 set until ``R``
   has reached working's first word after the jump (about 3.8 us), then the
   switch to working, and no corrupted frame at ``m_axis``. A copy of the
   RTL in which working's restart at the jump takes ``jump_path`` as 0
   passed every other case of the bench and fails this one: bit 4 is set
   270 ns after the jump, and without that check a corrupted frame leaves
   ``m_axis``.
#. Relock beside a path on probation (the eighth fault). Number the far
   end's sequences from 9,029 after the core reset, so that every first word
   lies above word 4,096, and hold ``line_rx_working_valid`` low from the
   core reset, so that standby alone starts the stream and loads ``R``.
   Restore working's valid just before its next POH. Hold
   ``line_rx_standby_valid`` low from half a frame after standby's next POH,
   so that standby loses lock before working locks and working's first word
   comes with no witness, less than 8,191 cycles after the start. Restore
   standby's valid just before the following POH of its line, so that
   standby relocks about 4 us after the start, with working still on
   probation. Expect the frames open at ``m_axis`` when standby stopped to
   end with TUSER bit 1, and each client to end at most one frame with
   TUSER bit 1 from standby's stop to the end of the case. With the aligner
   of release 1.2 the case fails: standby takes working's bit by the
   shortcut and is read after a cut, and the end of working's probation
   starts a new stream and cuts again, so 10 frames end with TUSER bit 1,
   two of each client. With the rule of release 1.3 standby goes on
   probation as well, working's probation ends at its lap in the one
   stream start, and 5 frames end with TUSER bit 1, one of each client
   (run ``restarts`` of the ECO's bench).

The rule changes are covered by the runs ``line_errors``,
``switch_aligned`` and ``line_stop``, which found them. The run ``restarts``
carries the cases of a restart within reach, of faults 1 to 3, of the
stale pointers and of the late relock, as its case 7 the relock while
the other path is in signal fail, as its case 8 the relock beside a path
still on the old stream, and as its case 9 the jump to standby while
working is current. The bench of the ECO of release 1.3 adds the relock
beside a path on probation as its case 10 (``+restart_case=10``), which
the bench of release 1.2 does not have. The first lock onto a restarted stream is
the run ``restart_first_lock``. The sign-off bench takes twelve runs at most, so the
runs ``cases`` and ``clients`` share one (``+test=cases +then=clients``). The
second test finds the block up and aligned with the line delays of the first,
and its checks start from fresh totals.

Two checks of the bench follow the selector and the egress FIFO at the ports:

- At the forced switch to the far path (run ``switch_unaligned``), every
  express frame open at ``m_axis`` when the request is written must end
  without TUSER bit 1, and must have ended when ``PATH_STATUS`` shows the
  switch. The run fails if no express frame is open at the request.
- The run ``clients`` disables every client 16 times while ``m_axis_tready``
  is low, each time after a short release that leaves a backlog in the
  buffers, so that the closing beats fill the egress FIFO to its last entries.
  Frames already whole in the FIFO must leave intact, and each client may end
  at most one frame with TUSER bit 1 after one disable.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 1.000 ns
     - chip PLL through controller A
     - all core logic and the SRAMs
   * - ``clk_line``
     - 1.280 ns
     - MTN shim through controller B
     - line side of the FIFOs, line outputs
   * - ``clk_ring``
     - 10.0 ns
     - ring, through ``clock_mux`` in ``func``
     - ring node, configuration, status copies
   * - ``scan_clk``
     - 10.0 ns
     - tester, pulsed in ``shift`` and once in the ring window of
       ``capture``
     - every chain, through A, B and the ring mux

In ``func``, ``test_mode`` is 0 and the controllers pass their clocks. In
``shift``, ``test_mode`` and ``scan_en`` are 1 and every controller passes
``scan_clk``. In ``capture``, ``test_mode`` is 1 and ``scan_en`` is 0. After
``scan_en`` falls, a controller whose capture select is high lets exactly two
functional pulses through its clock gate and stops. Controller B's select is
``test_capture_line`` and not ``test_capture_core``, so the two domains are
never pulsed in one window. The ring mux is selected by ``test_mode`` alone,
so the ring domain stays on ``scan_clk``. The tester holds ``scan_clk`` low
through the core and line windows and captures the ring domain in a window
of its own, with both capture selects at 0 and one ``scan_clk`` pulse.

Each controller is a functional clock gate on its clock and a clock mux that
selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are both 1. The
gate's enable is 1 in ``func`` and the capture pulse enable in test modes.
Its test enable is tied low, so the gated clock is stopped throughout
``shift``. The tester changes ``scan_en`` only while ``scan_clk`` is low, and
the gated clock is low then too, so the mux never cuts a pulse.

The capture control runs on the ungated functional clock, has no reset and is
not on a scan chain. Its pulse window is emptied in every cycle in which
``test_mode`` is 0 or the synchronized ``scan_en`` is 1, so it holds no pulse
when ``scan_en`` falls. ``scan_en`` passes a two-flop synchronizer, and its
fall opens the window when the capture select is high. The two pulses come
at the fourth and fifth rising edges of the functional clock after
``scan_en`` falls, or one edge later if the synchronizer resolves late.
``scan_en`` must then stay low for at least eight functional periods before
it rises.

``scan_en`` is held by case analysis in every sign-off mode, so its paths to
the scan enables (SE) of the flops and the test enables (TE) of the
functional clock gates are never timed there. ``make clock-report`` times them
against the capture window instead, with the controllers' muxes held on the
functional clock. We count from the fall of ``scan_en`` at its port. The
window is shortest when the synchronizer takes the fall at the first edge E1,
the fall reaching its first stage at the end of the hold aperture. The launch
edge E4 follows three periods later. With T the period, d the delay from the
``scan_en`` port, L the clock insertion delay and u the setup uncertainty, each
delay derated by the 5% OCV against the check, the fall must reach every SE and
TE pin within

``W = 3T + d(sync, min) - L(sync, max) - hold(sync) + L(pin, min) - setup(pin) - u``

The capture selects are read at E3, so they get the same sum with 2T, and a
select may change as late as the fall of ``scan_en``. With d(sync) and
L(pin) at zero, L(sync) at the 350 ps insertion target, 15 ps of hold and
60 ps of setup, W is at least 2,545 ps in ``clk_core`` and 3,375 ps in
``clk_line``, which is the budget of the ``scan_en`` buffer tree.

The rise of ``scan_en`` is the hold side. In the late case the fall meets the
setup aperture of an edge, which keeps the old value, and the capture edge
reaches a register up to ``5T + d(sync, max) - L(sync, min) + setup(sync) +
L(pin, max)`` after the fall. ``scan_en`` rises 8T after its fall at the
earliest, so the rise must not reach an SE or TE pin before that edge plus
its hold time and the hold uncertainty. With L(pin) at the 350 ps target, the
margin is at least 3T less d(sync, max) and about 0.4 ns.

The routed figures are below. The window is the shortest of any pin in the
row and the margin the least of any pin. The hold side is given at both
corners, because the late capture edge, which follows the slow ``scan_en``
tree, makes SS the worse one. The ring window follows the table. Run 14
had no clock gates on ``clk_line``, so the table has no row for their test
enables. The gates of the receive FIFO words came after it (Clock gating),
and ``make clock-report`` times them with the others on the next layout.
The hand-over of the controllers' muxes and the rise of ``scan_en`` before
the first shift edge are not timed.

.. list-table::
   :header-rows: 1

   * - Domain and pins
     - Window, SS
     - Latest arrival, SS
     - Setup margin, SS
     - Hold margin, SS and FF
   * - ``clk_core``, SE of 13,661 flops
     - 3,397 ps
     - 1,049 ps
     - 2,356 ps
     - 2,339 and 2,625 ps
   * - ``clk_core``, TE of 695 gates
     - 3,343 ps
     - 959 ps
     - 2,433 ps
     - 2,867 and 2,919 ps
   * - ``clk_core``, capture selects at controller A
     - 2,476 ps
     - 293 ps
     - 2,184 ps
     -
   * - ``clk_line``, SE of 1,177 flops
     - 4,254 ps
     - 1,224 ps
     - 3,034 ps
     - 3,612 and 3,691 ps
   * - ``clk_line``, capture selects at controller B
     - 3,035 ps
     - 300 ps
     - 2,737 ps
     -

The figures come from ``make clock-report`` on the layout of commit b891187
(run 14) and its SPEF.

The ring window has no controller and no synchronizer. ``scan_en`` reaches
the SE pins of the ring flops through its buffer tree, and ``scan_clk``
reaches their clock pins through the ring mux, so the tester sets both
edges of the window. The ring pulse must come at least one ``scan_clk``
period (10 ns) after the last load pulse, because the capture constraints
time the ring domain at that period. It must also come at least

``R = d(SE, max) - L(ring, min) + setup(SE) + u``

after the fall of ``scan_en`` at its port, and the rise of ``scan_en`` must
reach no SE pin before the ring pulse at that flop plus its hold time and
the hold uncertainty. On run 14, with the 5% OCV derate, R is 510.8 ps at
SS (d(SE, max) is 550.6 ps) and 356.1 ps at FF. The sequence gives 5 ns for
R and raises ``scan_en`` only after the ring pulse has fallen, 5 ns after its
rise:

.. list-table::
   :header-rows: 1

   * - Pins
     - Latest arrival, SS
     - Limit, SS
     - Setup margin, SS and FF
     - Hold margin, SS and FF
   * - ``scan_clk``, SE of the 322 ring flops
     - 551 ps
     - 5,038 ps
     - 4,489 and 4,644 ps
     - 5,045 and 4,989 ps

The hold margin counts from the rise of ``scan_en`` 5 ns after the ring
pulse. A rise at the same instant as the ring pulse would leave 45 ps at SS
but miss by 11 ps at FF, which is why the sequence waits for the pulse to
fall. The figures come from ``make clock-report`` on the
layout of commit b891187 (run 14) and its SPEF.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``: 1.0 ns for Gray pointers launched on ``clk_core``,
so that bits of two increments are never sampled together, and 1.28 ns for
those launched on ``clk_line``. The crossings are the Gray pointers and words
of the three FIFOs, the client enables, protection commands, arm bit and
commit bit (two-flop synchronizers), the quasi-static calendar, group
identifier and injection fields (loaded at the commit edge or the arm edge),
the status handshake, and the three reset inputs.

Each domain's reset is asserted asynchronously and released by
``reset_sync``. All other flops reset synchronously. A reset of either side of
a FIFO flushes both sides. In the other domain the reset passes one more
register of that domain's clock before it reaches logic that it does not
clear (the FIFO's valid, the transmitter, the demappers' lock), so it never
reaches such logic between two edges. The transmit FIFO's ``wr_ready`` is
held low by a register loaded from the write-side reset, not by the reset
itself, for the same reason. A register that goes metastable at
the asynchronous assertion has a whole cycle to settle, and the reset is
then held for at least two more edges. Within its own domain a reset reaches
only registers that it clears or sets, and the crossing entry of the core reset
lists each of them (``make reset-clears``). ``s_axis_tready`` takes the core
reset chain itself, so it is low at the first ``clk_core`` edge of a reset. What a reset of each domain alone does is in the
interface document. In ``shift`` the resets are tester pins like the others,
timed against ``scan_clk``, and the clears of the ``reset_sync`` stages are
false paths there: with ``test_mode`` high each synchronizer passes its input
through the bypass, and its stages, which are not on a chain, drive only the
deselected input of that mux.

``make clock-report`` proves this on the routed netlist. Synthesis merged the
bypass of ``u_core_reset_sync`` into an OA222 in which the second stage enters
two terms, one of them beside the reset input, so case analysis alone leaves
more than 1,000 timing paths from that stage to registers. The check therefore
evaluates the Liberty function of every cell where a stage ends, with the
inputs that case analysis holds in ``shift``, and passes when no output of the
cell depends on the stage. With those arcs disabled, no timing path leads from
any of the ten stages to a register or port other than the next stage.

Timing exceptions
~~~~~~~~~~~~~~~~~

The table lists every exception of the three sign-off modes as the
constraints hold them. A crossing bound is a ``set_max_delay
-ignore_clock_latency`` paired with a ``set_false_path -hold`` over the same
cells, so it takes one row. Cell names are those of the flat netlist, and a
trailing ``*`` stands for the bits and the flop suffix. The crossing entry is
the ``[[crossing]]`` entry of the sign-off configuration that covers the path,
named by its scheme and the head of its ``from`` list. The last column gives,
for capture mode, the requirements' case that admits the exception.

.. list-table::
   :header-rows: 1

   * - Modes
     - Command
     - From
     - To
     - Bound
     - Reason
     - Crossing entry
     - Basis in capture
   * - func
     - case analysis
     - ``test_mode`` and ``scan_en`` at 0
     -
     -
     - both controllers pass their own clocks and the ring mux takes
       ``clk_ring``, so ``scan_clk`` reaches no register
     - none (mode setting)
     -
   * - shift
     - case analysis
     - ``test_mode`` and ``scan_en`` at 1
     -
     -
     - both controllers and the ring mux pass ``scan_clk`` to every register
     - none (mode setting)
     -
   * - capture
     - case analysis
     - ``test_mode`` at 1
     -
     -
     - the controllers pass their gated functional clocks and the ring mux
       keeps the ring domain on ``scan_clk``
     - none (mode setting)
     - defines the mode
   * - capture
     - case analysis
     - ``scan_en`` at 0
     -
     -
     - scan enable is low for the whole capture window
     - none (mode setting)
     - defines the mode
   * - capture
     - clock groups, asynchronous with ``-allow_paths``
     - ``clk_core``
     - ``clk_line``
     - every path stays timed or bounded
     - the two controllers are never pulsed in one window
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``,
       ``qualified/u_tx_fifo.memory``
     - clock groups between the two controller domains
   * - func, capture
     - max delay, hold false path
     - ``core_rst_n``, ``line_rst_n``, ``ring_rst_n``
     - any
     - 1.0 ns
     - asynchronous assertion, release through ``reset_sync`` in ``func``
       and through the bypass from the tester in ``capture``
     - ``reset/core_rst_n`` (func), ``other/core_rst_n``
     - bounded asynchronous input
   * - shift
     - false path
     - any
     - ``RESETN`` of ``*_sync.release_stage*``
     -
     - with ``test_mode`` high the stages drive only the deselected input of
       the bypass mux
     - none, both ends on ``scan_clk``
     -
   * - shift, capture
     - max delay, hold false path
     - ``test_capture_core``, ``test_capture_line``
     - any
     - 1.0 ns
     - set during shift and held through capture, read only after the
       ``scan_en`` synchronizer has seen ``scan_en`` fall
     - ``static/test_capture_core``
     - bounded asynchronous input
   * - func, capture
     - max delay, hold false path
     - ``u_tx_fifo.write_gray*``
     - ``u_tx_fifo.u_write_pointer_sync.first_stage*``
     - 1.0 ns
     - Gray pointer, one period of its launching clock
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
     - Gray pointer bound
   * - func, capture
     - max delay, hold false path
     - ``u_tx_fifo.memory*``
     - ``u_line_transmitter.*``
     - 1.0 ns
     - FIFO words, read only behind the synchronized write pointer
     - ``qualified/u_tx_fifo.memory``
     - bounded crossing, ``clk_core`` to ``clk_line``
   * - func, capture
     - max delay, hold false path
     - ``u_tx_fifo.read_gray*``
     - ``u_tx_fifo.u_read_pointer_sync.first_stage*``
     - 1.28 ns
     - Gray pointer
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
     - Gray pointer bound
   * - func, capture
     - max delay, hold false path
     - ``g_path*.u_rx_fifo.write_gray*``
     - ``g_path*.u_rx_fifo.u_write_pointer_sync.first_stage*``
     - 1.28 ns
     - Gray pointer
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
     - Gray pointer bound
   * - func, capture
     - max delay, hold false path
     - ``g_path*.u_rx_fifo.overflow_toggle*``
     - ``g_path*.u_rx_fifo.u_overflow_sync.first_stage*``
     - 1.28 ns
     - toggle into a two-flop synchronizer
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
     - bounded crossing, ``clk_line`` to ``clk_core``
   * - func, capture
     - max delay, hold false path
     - ``g_path*.u_rx_fifo.memory*``
     - ``g_path*.u_path_demapper.*``
     - 1.28 ns
     - FIFO words, read only behind the synchronized write pointer
     - ``qualified/u_tx_fifo.memory``
     - bounded crossing, ``clk_line`` to ``clk_core``
   * - func, capture
     - max delay, hold false path
     - ``g_path*.u_rx_fifo.read_gray*``
     - ``g_path*.u_rx_fifo.u_read_pointer_sync.first_stage*``
     - 1.0 ns
     - Gray pointer
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
     - Gray pointer bound
   * - func, capture
     - max delay, hold false path
     - ``u_config_registers.`` ``client_enable*``, ``calendar_commit*``,
       ``protection_command*``, ``inject_arm*``
     - first stages of ``u_enable_sync``, ``u_commit_sync``,
       ``u_command_sync`` and ``u_arm_sync`` in ``u_config_sync``
     - 1.0 ns
     - one two-flop synchronizer a bit, so a change of several bits may
       arrive in two steps
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
     - ring fields to their first core flop
   * - func, capture
     - max delay, hold false path
     - ``u_config_registers.`` ``calendar*`` (without
       ``calendar_commit``), ``group_id*``
     - ``u_config_sync.`` ``calendar*``, ``group_id*``
     - 1.0 ns
     - loaded only at the synchronized commit edge, while the ring
       registers stand still
     - ``qualified/u_config_registers.calendar``
     - ring fields to their first core flop
   * - func, capture
     - max delay, hold false path
     - ``u_config_registers.`` ``inject_path*``, ``inject_double*``,
       ``inject_bits*``
     - ``u_config_sync.`` ``inject_request*``, ``inject_double*``,
       ``inject_bits*``
     - 1.0 ns
     - taken only at the synchronized change of the arm bit
     - ``qualified/u_config_registers.calendar``
     - ring fields to their first core flop
   * - func, capture
     - max delay, hold false path
     - ``u_status_bridge.request*``
     - ``u_status_bridge.u_request_sync.first_stage*``
     - 1.0 ns
     - request toggle into a two-flop synchronizer
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
     - bounded crossing, ``scan_clk`` to ``clk_core``
   * - func, capture
     - max delay, hold false path
     - ``u_status_bridge.acknowledge*``
     - ``u_status_bridge.u_acknowledge_sync.first_stage*``
     - 1.0 ns
     - acknowledge toggle into a two-flop synchronizer
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
     - bounded crossing, ``clk_core`` to ``scan_clk``
   * - func, capture
     - max delay, hold false path
     - ``u_status_bridge.holding_*``
     - ``u_status_bridge.copy_*``
     - 1.0 ns
     - held from the acknowledge until the next request, copied only after
       the synchronized acknowledge
     - ``qualified/u_status_bridge.holding_status``
     - bounded crossing, ``clk_core`` to ``scan_clk``

The FIFO bounds take the period of the launching clock, and the ring and
status bounds one ``clk_core`` period. The Gray pointer bounds are within the
specification's limit of one ``clk_line`` period.
In ``capture`` the ring domain runs on ``scan_clk``, which the tester pulses
only in the ring window, where neither controller pulses. A crossing
between the ring and the core is therefore launched by the last load pulse
and captured at least 8 ns later (half a ``scan_clk`` period before
``scan_en`` falls and three functional periods after it, or 10 ns before
the ring pulse), so its bound of one ``clk_core`` period holds there too.
``clk_core``, ``clk_line`` and ``scan_clk`` come from the chip PLL, the MTN
shim and the tester, and are unrelated.

The layout reads a constraint set of its own. It times the functional mode
with ``test_mode`` and ``scan_en`` left free, so that shift paths get their
hold repair too, and in place of the crossing bounds it declares
``clk_core``, ``clk_line`` and ``clk_ring`` asynchronous to one another.
``scan_clk`` is physically exclusive with the functional clocks, and the
paths from ``test_mode`` and ``scan_en`` are false. None of this reaches
sign-off, which reads the three mode files above.

Clock gating
~~~~~~~~~~~~

A register bank of 16 bits or more that holds its value in a good share of
the cycles is clocked through the ``clock_gate`` wrapper, with the condition
that loads it as the enable and ``scan_en`` as the test enable. A gate is
therefore open in every ``shift`` cycle, and follows its enable in ``func``
and in the capture windows. Where a bank held its value through a feedback
multiplexer, the gate takes the place of the multiplexer, and a bank with a
synchronous reset has the reset in its enable. Banks under 16 bits are not
gated. A gate costs about 1.4 uW at 1 GHz and a flop saves about 0.9 uW in a
cycle in which its gate is closed, so a small bank gains little. The larger
banks that stay ungated are listed below with their reasons.

A data register whose reader looks at it only with a valid bit loads only
with that valid bit, and holds its last value otherwise. This is so for
the pass-through data stages (interface document, Ports), the encoder
blocks, the demapper's input block, the calendar demapper's block, the
decoder's payload and its two output beats.

The gated banks, with the share of core cycles in which the enable is high
in the workload run of the testbench (``clk_line`` cycles for the receive
FIFOs):

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 22 20

   * - Unit
     - Bank
     - Bits (gates)
     - Enable
     - Enable high
   * - ``passthrough_bus``
     - ``west_data``
     - 512 (8)
     - ``tm_in_valid``
     - 75% (three cycles in four)
   * - ``passthrough_bus``
     - ``out_data``
     - 512 (8)
     - ``west_valid``
     - 75%
   * - ``u_tx_fifo``
     - ``memory``, a gate a word
     - 528 (8)
     - write of the word
     - 9.8% (78.125% over eight words)
   * - ``g_path[*].u_rx_fifo``
     - ``memory``, a gate a word
     - 1,056 (16)
     - write of the word
     - 12.5% (one word in eight)
   * - ``client_ingress``
     - entry beats, a gate an entry
     - 154 (2)
     - accept into the entry
     - 39%
   * - ``encoder_66b``
     - ``enc_block0``, ``enc_block1``
     - 132 (1)
     - beat taken (``take``)
     - 77%
   * - ``rate_adapter``
     - entries, a gate an entry
     - 5,280 (80)
     - write of the entry
     - the client's share of the writes
   * - ``rate_adapter``
     - one-hot read pointer, a gate a client
     - 80 (5)
     - reset, flush or read of the client
     - the client's share of 78%
   * - ``calendar_mapper``
     - head block and flag
     - 67 (1)
     - ``head_load``
     - 78%
   * - ``calendar_mapper``
     - tail block and flag
     - 67 (1)
     - ``produce`` without ``head_load``
     - 22%
   * - ``calendar_mapper``
     - ``sequence_number``
     - 16 (1)
     - reset, or a POH built
     - once a frame
   * - ``path_demapper``, each path
     - ``in_block``
     - 66 (1)
     - ``rx_valid``
     - 78%
   * - ``path_demapper``, each path
     - ``even_block``
     - 66 (1)
     - ``even_load``
     - 39%
   * - ``path_demapper``, each path
     - ``wr_word[131:0]``, ``wr_index``
     - 157 (1)
     - ``odd_load``
     - 39%
   * - ``path_demapper``, each path
     - ``frame_sequence``, ``next_sequence``
     - 32 (1)
     - reset, a new verification, or position 0 in lock or verification
     - once a frame
   * - ``delay_buffer``, each path
     - ``hold_word``, ``hold_index``
     - 166 (1)
     - ``wr_valid``
     - 39%
   * - ``delay_buffer``, each path
     - ``commit_index``
     - 25 (1)
     - reset, or a word committed
     - 39%
   * - ``delay_buffer``, each path
     - ``first_index``
     - 25 (1)
     - first word of a lock, or a restart
     - at a lock or restart only
   * - ``delay_buffer``, each path
     - ``rd_word``
     - 141 (1)
     - ``read_done``
     - 39%
   * - ``secded_decoder``, each path
     - syndrome stage
     - 266 (1)
     - ``in_valid``
     - 39%
   * - ``calendar_demapper``
     - ``cb_block``
     - 66 (1)
     - ``sel_valid``
     - 78%
   * - ``decoder_66b``
     - ``block_payload``
     - 64 (1)
     - ``cb_valid``
     - 78%
   * - ``decoder_66b``
     - held payload, a gate a client
     - 320 (5)
     - data block of the client's open frame
     - the client's share of the data blocks
   * - ``decoder_66b``
     - ``out_beat0``
     - 78 (1)
     - at least one beat due
     - 76%
   * - ``decoder_66b``
     - ``out_later``
     - 77 (1)
     - two beats due
     - under 1%
   * - ``client_egress``
     - entries, a gate an entry
     - 2,336 (32)
     - write of the entry
     - 1/32 of the beats each
   * - ``status_bridge``
     - event counters, a gate a counter
     - 176 (11)
     - core reset, or the counter's event
     - none in the workload
   * - ``status_bridge``
     - ``holding_count``, ``holding_status``
     - 184 (1)
     - request answered
     - one cycle a handshake round (about 3%)
   * - ``config_sync``
     - ``calendar``, ``group_id``
     - 48 (1)
     - reset, or the shadow load
     - at a commit only
   * - ``config_sync``
     - ``inject_bits``, ``inject_double``
     - 17 (1)
     - reset, or a change of the arm bit
     - at an arm only
   * - ``delay_buffer``, each path
     - the clock pins of its four SRAMs, a gate an SRAM
     - 4 SRAMs (4)
     - ``ce_in`` of the SRAM (a read or a write)
     - 75% working, 66% standby

The ungated banks of 16 bits or more:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Bank
     - Bits
     - Reason
   * - ``u_line_transmitter.block`` (``clk_line``)
     - 66
     - loads in every line cycle, because the mapper fills every free slot
       with an idle block and the transmit FIFO is never empty in operation
   * - ``u_client_egress.m_axis_tdata`` and ``read_select``
     - 64 and 32
     - the load (``pop``) follows ``m_axis_tready``, whose 400 ps input
       delay makes it the latest input path of the block
   * - ``u_aligner.read_pointer``
     - 25
     - the enable is the aligner's decision (a jump or a read), which must
       settle in one cycle
   * - ``u_aligner`` differences (``distance``, ``target``, ``reached``,
       ``lap``, ``next_pointer``)
     - 129
     - ``read_slot`` would leave them idle half the time (about 60 uW), but
       ``make mutant-proof`` reads the aligner and selector as logic on one
       clock, and a gate there stops the proof of the aligner's surviving
       mutant (Verification, Mutants)
   * - ``u_path_selector.sel_block`` and ``odd_block``
     - 132
     - as for the aligner (about 40 uW)
   * - ``u_status_bridge.copy_count`` and ``copy_status``
     - 184
     - ring domain (see below)
   * - ``u_config_registers.calendar`` and ``inject_bits``
     - 40 and 16
     - ring domain, loaded by register writes in words of 16 bits or less
   * - ``u_ring_node.stage_data``, ``ring_out_data`` and ``packet_address``
     - 16 each
     - ring domain, and the first two load in every ring cycle

The ring domain runs at 100 MHz, so a ring flop costs about a tenth of a
core flop, and its 322 flops together an estimated 30 uW. The ring tree has
no gate, and in ``shift`` the latest ``scan_clk`` sink lies behind the ring
mux, 8 ps inside the insertion limit (Clock trees). A gate level in that
tree is not worth the risk.

The synthesized netlist of commit af87b95 (``make synth``) has 206 clock
gates, 86 more than before, and 13,626 of its 15,180 flops are behind one.
Without the hold multiplexers that the gates replace, it has 34,758 cells,
4,287 fewer than at commit 881f89a.

We estimate the saving from the register power of run 14 at SS (about
1.05 uW for an ungated core flop, 0.8 uW on ``clk_line``, 0.13 uW for a
flop behind a closed gate, 1.4 uW for a gate) and the enable shares above.
The new gates should save about 2.9 mW of register power. The leaf nets and buffers of the clock tree behind a
closed gate stop too, which should add a few hundred microwatts, less the
copies that the tree builder makes of each gate. These are estimates, and
the power check of the next layout gives the figure. The figures of run 14
in the rest of this section and in Scan come from the layout before these
gates.

Release 1.1 (run 16) measured the result. The register clock pins draw
3.14 mW, against 6.09 mW in run 14, and the block without its SRAMs draws
17.81 mW, against 23.30 mW, with the hold cells and the leakage recovery of
that release counted in. The SRAM gates hold each SRAM's clock pin while
its ``ce_in`` is low, and the SRAMs' Liberty power fell from 22.78 to
16.43 mW. That figure rests on the clock-pin energy of the SRAM's abstract
view, which the integration notes do not trust, so it is reported apart
and is not part of the block's own figure.

Clock trees
~~~~~~~~~~~

``clk_core`` and ``scan_clk`` enter at the middle of the south edge and
``clk_line`` at the middle of the north edge. Each port runs as a trunk on
M7 and M6 to the controllers, which stand side by side at the centre of the
die. The trunk rule is 0.160 um wide with 0.072 um spacing: the width table
of M6 and M7 allows no width between 0.032 and 0.160 um, so a double width
of 0.064 um is not drawable, and 0.160 um is the nearest legal wide rule.
Every clock cell is SLVT (BUFx4 to BUFx12f in the tree, BUFx16f at the
roots, every ICG and the AO22 of the controllers). The SRAM clock pins hang
on the register tree. In ``shift`` the three ``scan_clk`` branches to the
two controllers and the ring mux are delayed by the tree builder to match
the trees behind them. The tree builder works to a skew limit of 56 ps,
which leaves it room for its own margin. At 40 ps it balanced with extra
levels and took the latest register to 350.2 ps (run 11).

The registers that capture the pass-through bus's inputs stand at the west
edge, 137 um from the controllers. The port budgets count from the mean
clock arrival, so a register there that clocks after the mean would need
two or three delay cells a bit for hold. After the tree is built, each
subtree whose registers all capture ``tm_in_data`` or ``tm_in_valid`` gets
a buffer of its own beside the driver of an ancestor net, with the trunk
rule and layers on its net (``flow/port_registers.tcl``). The stage
chooses the net and the buffer size, from BUFx16f to BUFx3, so that the
subtree's latest register clocks at least 25 ps before the mean at FF and
no register clocks more than 45 ps before the mean at any corner, by the
layout's estimate on the placement. Hold at FF needs about 20 ps of lead,
and the routed registers come a few ps later than estimated. A lead grows
with the corner's delays, to about 1.6 times at SS what it is at FF, so the
bound at SS is the one that binds; the port skew bound is 5% of the period
(50 ps) at every corner. On the routed layout of run 26 the largest lead,
which sign-off reads as the port skew of ``clk_core``, is 45.8 ps at SS and
30.2 ps at FF, and the skew of ``clk_core`` over all its registers is 69.0
ps at SS.
The other input buses keep their place: their first registers feed the
next stage over short paths, and clocked ahead in a trial they moved the
hold cells there.

The plan had every functional clock gate as the last cell before its
registers. The tree builder copies a gate whose registers one cell cannot
drive, and otherwise keeps the gate and buffers behind it. In the routed
layout of run 14, 639 of the 695 functional gates (copies included) drive
3 to 19 registers directly, and 56 drive a buffer stage (``make
clock-gates``). Copying every gate to at most 16 registers before the tree
was tried once (run 10): it left one gate with a buffer stage, but gained
nothing on the insertion delay of ``clk_core``, added 13 ps on
``clk_line`` and 98 hold buffers, so it was not kept. The shares below are
those of the built tree.

.. list-table::
   :header-rows: 1

   * - Part of the ``clk_core`` path
     - Plan share (derated)
     - Routed, SS, func, latest register behind A
   * - port to controller A
     - 60 ps
     - 68.9 ps (port wire and two trunk buffers)
   * - controller A (gate and mux)
     - 55 ps
     - 37.9 ps
   * - tree, clock gate and leaf
     - 200 ps
     - 222.5 ps (six buffer levels and the gate)
   * - port to any register or SRAM
     - 350 ps
     - 282.9 to 330.5 ps

The routed figures are those that ``make clock-report`` prints on the layout
of commit b891187 (run 14). It splits the late arrival of the latest and the
earliest sink of each clock at two points, which it finds from the fanout of
the clock port: the clock input of the controller and the output of its mux.
For ``clk_core`` and ``clk_line`` that input is the clock pin of the
controller's gate, so the trunk includes the wire to it. For ``scan_clk``
and ``clk_ring`` it is the mux input. The trunk and the tree each take more
than their share of the plan, and the latest register behind controller A
stays 20.8 ps under the target of the specification, at 329.2 ps. The
latest ``clk_core`` sink of all is a flop of the capture control at
330.5 ps (see below). The earliest ``clk_core`` sink, an SRAM clock pin, has
the same trunk and controller and 176.2 ps of tree (six buffer levels). The
skew target of 80 ps holds in every domain, mode and corner, with 59.1 ps at
most (``scan_clk`` in ``shift`` at SS), and 47.6 ps for ``clk_core`` in
``func`` and ``capture`` at SS.

The other trees split as follows, at SS on the latest sink behind each
controller:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Trunk
     - Controller
     - Tree
     - Latest sink
   * - ``clk_line``, ``func``
     - 69.4 ps
     - 39.1 ps (gate and mux of B)
     - 132.3 ps
     - 240.7 ps
   * - ``clk_ring``, ``func``
     - 44.5 ps
     - 29.8 ps (ring clock mux)
     - 77.6 ps
     - 151.8 ps
   * - ``scan_clk``, ``shift``
     - 238.3 ps
     - 26.1 ps (ring clock mux)
     - 77.6 ps
     - 342.0 ps
   * - ``scan_clk``, ``capture`` (ring domain)
     - 238.3 ps
     - 26.1 ps (ring clock mux)
     - 77.6 ps
     - 342.0 ps

The ``scan_clk`` branch to the ring clock mux takes nine buffers, because
the tree builder delays it to match the trees behind A and B, and in
``shift`` the latest sink of all lies behind it. The capture control of each
controller is clocked from the end of the trunk through a chain of buffers,
not through the controller. In ``func`` the latest ``clk_core`` sink is
therefore the second stage of controller A's ``scan_en`` synchronizer, at
330.5 ps (68.1 ps of trunk and 262.4 ps of chain), and the latest
``clk_line`` sink the first stage of controller B's, at 249.1 ps (69.2 ps
of trunk and 179.9 ps of chain). In ``shift`` these flops are the only
sinks of ``clk_core`` and ``clk_line``.

Scan
~~~~

Every flop except those of the clock controllers' capture control and the
reset synchronizers is replaced by an SDFH after the floorplan. SDFH has
only QN, so every stage of a chain inverts. There are sixteen chains, each
inside one clock domain, so no lockup latch is needed: chains 0 to 13 hold
the core flops, chain 14 the line flops and chain 15 the ring flops. They
are stitched by location after global placement and stitched again after
the clock tree, when the constraints have been read with the built tree.
The second stitch walks each domain's tree from its root and keeps each leaf
net's flops together, so that two neighbours on different leaf nets mostly
hang on the same node above them and little of their clock path is derated
apart. At every node the nearest leaf net or subtree is taken among those
whose shift path from the flop before keeps 12 ps of hold slack at the fast
corner by the placement estimate, and each leaf net ends on its flop with the
slowest clock-to-QN. The estimate is that flop's clock-to-QN less 11 ps, less
the late capture arrival over the early launch arrival below the shared node.
No chain ends on a synchronizer's first stage, and every ``scan_out`` is
driven by a buffer. ``scan_en`` reaches the flops and the test enables of
the functional clock gates through a buffer tree. The layout writes the
order of every chain, which the shift simulation of the routed netlist
checks flop by flop.

Each capture window takes one domain: the core and line windows through
their controllers, and the ring window through the ring mux. The ring
window captures the 322 flops of chain 15 and the two stages of the ring
reset synchronizer, which are on no chain. ``make
capture-sim`` on the layout of run 14 compared all 324 ring registers after
the ring pulse with the value at their D pins before it, and the 322 of
chain 15 again at ``scan_out[15]`` in the unload, with no difference. Its
random load changed 20 of them, as most ring registers load only on a
register write or a status handshake (integration notes, Programming
sequence).

Floorplan
---------

The die is a 1.2:1 landscape rectangle sized for 53% starting utilization
(cells, taps and macros over the core). With five clients and the register
banks gated (Clock gating), 53% of the core holds 6,428 um2 of synthesized
cells, 1,108 um2 more for the scan flops, 319 um2 of taps and 27,096 um2 of
SRAM, so the core is 65,960 um2. It is 281.772 by 234.090 um (867 rows of
0.27 um by 5,218 sites of 0.054 um), and the die, 2.16 um wider on every
side, is 286.092 by 238.410 um. Releases 1.0 and 1.0.1 had 6,766 um2 of
synthesized cells and a die of 287.388 by 239.490 um. The gating removed the
hold multiplexers of the gated banks and moved the starting utilization to
52.5%, so the outline was recomputed for release 1.1. The eight SRAMs (20.33 by 166.6 um,
pins on one long edge on M4) stand in one row across the middle. The
working buffer takes the west half and the standby buffer the east half.
Within each group two pairs face each other across a 14 um channel, the left
SRAM mirrored about Y. A centre column of about 25 um holds the decoders, the
aligner, the selector and both clock controllers. Margins of 16 um on the west
and east hold the two pass-through stages, and the 513-bit bus crosses the
SRAMs on M6. The north band holds the line FIFOs, demappers and SEC-DED
encoders, each path above its own buffer, and the south band the client side
with the ring node and configuration at its west end.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 286.092 um
     - 238.410 um
     - 68,207.19 um2
   * - Core
     - 281.772 um
     - 234.090 um
     - 65,960.01 um2

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails, M5 and M6 straps over the logic, a macro grid from the SRAMs' M4 pins to
M5, and an M8 and M9 mesh fed from bumps modelled as one feed point a rail
every 50 um on M9. The static IR drop from those points to the cells is
limited to 3% of the supply on each rail, with 4 mW taken for each SRAM.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix be made in metal alone. We size them from the
last functional ECO (release 1.3), whose new fan-in cones held 213 cells, all
in the aligner's next-state logic. The ECO added 262 cells in all, the other
49 coming from the routed repair. No register was added.

.. list-table::
   :header-rows: 1

   * - Function
     - Cone cells of release 1.3
     - Spares a group
   * - Inverter
     - 73
     - 4
   * - NAND2, NOR2
     - 4 and 4
     - 2 and 2
   * - AND, OR (2 to 5 inputs)
     - 47 and 28
     - AND2, OR2, AND3, OR3, one each
   * - AND-OR, OR-AND (AO21 to AO332, OA21 to OA331)
     - 55
     - AO21, OA21, AO22, one each
   * - AOI, OAI
     - 1 (OAI21)
     - AOI21, OAI21, one each
   * - XOR
     - 1
     - 1 (XOR2x2)
   * - Multiplexer
     - 0
     - none in the library; the AO22 and an inverter serve
   * - Buffer
     - 0
     - 1 (BUFx2)
   * - Flop
     - 0
     - 1 (DFFHQNx1)

A metal-only fix is expected to be far smaller than that ECO, a few gates
near one register. Each group therefore holds the cone's mix at a small
scale, NAND2 and NOR2 for any function, and one flop: 20 cells and a
TIELOx1 that ties every input of the group, 2.0 um2. Outputs stay open.
Every spare is LVT, the flow's base flavour, because a metal-only change
cannot alter a cell's flavour later. The library has no multiplexer, so the
AO22 stands in for one.

Groups are placed by ``flow/spare_cells.tcl`` after global placement, in
three rows around each point:

- a grid of about 30 um over every row region (the north and south bands,
  both margins, the four channels and the centre column), at least one
  group a side, 60 groups;
- one group at the centroid of each 15 um square that holds 8 or more
  registers of the aligner, the selector or the configuration registers,
  where a fix is likeliest, unless a group already stands within 8 um, 9
  groups (4, 4 and 1).

A point inside a fence or a placement blockage moves just beyond its nearest
edge. The 69 groups hold 1,449 cells and 137.8 um2, 1.6% of the 8,723 um2 of
standard cells. Spares are placed FIRM, and every spare but the flops and
every tie net is dont_touch, so that repair, the leakage recovery, the hold
ECO, detailed placement and fill leave them as they are. On the placed
layout without these marks, the resizer's buffer removal took all 69 spare
buffers and detailed placement moved 1,309 of the 1,449 spares.
``make spare-check`` holds the final DEF to the list that the stage wrote
(names, masters, places, orientations and ties), and ``doc/spare_cells.rst``
lists every group with the distance from the farthest register of the three
blocks to the nearest spare of each kind.

Spare flops have their clock and data tied low, and they are on no scan
chain:

- Clock. The latest register of ``clk_core`` stands 5.7 ps under the 350 ps
  insertion limit (run 18). Sixty-nine more sinks would have to be balanced
  into the tree and could add a level. A flop that a fix takes gets its
  clock pin cut from the tie and joined by metal to the nearest leaf net of
  its domain, which adds one pin to one leaf net. The flops also carry no
  dont_touch, because the tree builder stops on a dont_touch flop, and FIRM
  alone holds them.
- Scan. A flop with a tied clock cannot shift, and a flop added by a
  metal-only fix is outside the chains, so its register is not covered by
  scan. The spare flop is a DFFHQNx1, not an SDFH, so that the chain
  stitching and the chain checks, which take every SDFH, leave it out and
  the sixteen chains keep their counts.

Spares count as cells in every target. ``make targets`` counts them in the
SLVT share and the routed utilization, and sign-off counts their leakage in
the block's own power, since they are in the routed netlist. They come after
the floorplan, so the starting utilization (52.92%) leaves them out, and they
add 0.21 points to the placed and routed figures.

Verification
------------

The bench is self-checking and written from this specification and the
interface document. Its workload run carries 50 Gb/s in both directions with
every slot assigned, checks every frame at ``m_axis``, and prints
``FIGURE tx_fill_pct`` (the share of core cycles in which a block other than
idle leaves on ``line_tx_working``) and ``FIGURE rx_fill_pct`` (the share of
core cycles in which the selector register holds a block other than idle),
each over at least 20,000 core cycles after alignment. Both have a ceiling
of 78.125% and must reach 78.0.

``make latency`` runs the workload with probes inside the block
(``tb/latency_tb.sv``). It follows each read from the enable and address at
the SRAM wrapper's pins to the selector register, and fails above 5 cycles. It
counts the cycles from the difference registers showing a path that held ``R``
as serving to the advance of ``R``, where nothing else holds the decision, and
fails above 1. In the sign-off run of run 14 (commit b891187) the even block
took 4 cycles, the odd block 5 and the decision 1, over 14,890 words and
3,418 decisions.

``make latency-netlist`` applies the same bounds to the routed netlist
(``tests/netlist/latency_netlist_tb.sv``). The netlist keeps no module
boundaries, so the bench reads the registers under the names that the
register record of synthesis gives them and the SRAM pins at the macros. The
egress room and the forced-switch drain, which are nets in the RTL, are
decoded from the egress free count and the selector state. On the routed
netlist of release 1.2 (run 17) the workload gave the same figures as the RTL:
4 cycles for the even block, 5 for the odd block and 1 for the decision, over
14,890 even and 14,889 odd blocks and 3,418 decisions.

The ECO has the same checks under ``eco-`` names: ``make eco-latency`` on the
patched copy of the RTL, and ``make eco-latency-netlist``, ``eco-scan-shift``,
``eco-x-check``, ``eco-capture-sim``, ``eco-clock-report``, ``eco-targets`` and
``eco-pin-order`` on the ECO's routed layout. ``make eco-checks`` runs them
all. They build none of their inputs, and a missing input fails them.

Besides the sign-off command, own checks run on the routed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``make scan-shift``
     - a shift through all sixteen chains matches ``scan_out`` and every
       flop's state to the chain order
   * - ``make x-check``
     - no one-bit output is unknown after the resets, together and alone,
       and every register that the RTL resets is known before its reset is
       released and at the end of each later phase (four-state simulation
       from X)
   * - ``make capture-sim``
     - each controller gives exactly two full pulses one functional period
       apart in its window, no other domain pulses, and no pulse is cut at
       the hand-over from or to ``scan_clk`` (zero delay). In the ring
       window every ring register takes the value at its D pin and the
       unload shows it, and neither controller moves its outputs
   * - ``make clock-report``
     - every domain meets 350 ps of insertion and 80 ps of skew in every mode
       at SS and FF, each register timed on its own active edge, and no
       register takes the opposite edge of its clock; the trunk, controller and tree shares of each domain's
       latest and earliest sink are found, and every crossing bound has a
       timed path, non-negative slack and a covering crossing entry
   * - ``make targets``
     - SLVT cells are at most 35% of the cells

Mutants
~~~~~~~

The sign-off's mutant check (``make mutants``) draws RTL mutants and reruns
the bench on each. In release 1.0 one control mutant survived it: ``read_slot`` stuck at 0
in the enable of ``tag_discard`` in the aligner, so that the register loads
``!room`` in every cycle instead of only in the decision cycle. The other
read tags keep their enable. This mutant changes no output, and no bench case
can kill it, so ``make mutant-proof`` proves that instead.

Only the selector reads ``tag_discard``, and only where it is valid:

- ``tag_valid`` is set only in the cycle after a decision cycle without reset.
  At the end of that decision cycle both versions load ``tag_discard`` from
  the same ``room``, so the two agree whenever ``tag_valid`` is set.
- The three read-tag stages of ``protection_core`` carry ``tag_discard``
  beside ``tag_valid``. The selector loads ``sel_discard`` from
  ``word_discard`` only when it delivers a word, which needs ``word_valid``.
  Otherwise ``sel_discard`` holds or clears, so it never shows a tag that was
  loaded in a read slot.

The proof compares the original and the mutant at the outputs of
``protection_core``, the smallest module that holds both the aligner and the
selector register where the difference ends:

- ``scripts/mutate_aligner.py`` writes the mutant from ``rtl/aligner.sv`` into
  the build folder. It fails if the read-tag block is not found exactly once,
  so that a change of the RTL cannot leave the proof on an old copy.
- Both versions are read with Yosys. The delay buffers and SEC-DED decoders
  are black boxes whose outputs are free in every cycle and the same for
  both versions, and whose inputs are compared like outputs. The proof thus
  covers any behaviour of the buffers and SRAMs.
- Both versions power up in the same state, which is otherwise free. The
  first cycle is a reset cycle, and every input is free after it.
- The claim is that every output of the unit and every box input is equal in
  every cycle. It is proved by induction (SymbiYosys, smtbmc with Yices, depth
  2) together with its invariant: every other register is equal, and
  ``tag_discard`` and each ``stage_discard`` bit are equal while their valid
  bit is set. Without the guarded part the induction fails up to depth 4
  and passes at depth 5, which spans the path from the load of
  ``tag_discard`` to ``sel_discard``.

The same target must find a difference in two control mutants that change an
output. For each, the proof must not pass, and a bounded search of 16 cycles
from reset, with every register at zero at power-up, must reach a cycle in
which an output of the unit differs. The target passes only if all three
cases end as expected. At commit 6679025 it took 19 s:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Mutant
     - Expected
     - Result
   * - ``discard_every_cycle`` (the survivor)
     - equal
     - proved in 3 s
   * - ``discard_inverted`` (``tag_discard`` loads ``room``)
     - different
     - the induction fails on the ``tag_discard`` invariant, and
       ``sel_discard`` differs ten cycles after the reset cycle
   * - ``cut_stuck_at_zero`` (``tag_cut`` stuck at 0)
     - different
     - the proof fails on ``tag_cut`` in the cycle after reset, and
       ``sel_cut`` differs ten cycles after the reset cycle

On the RTL with the probation rule (b891187) the survivor is still proved
equal in 3 s and ``discard_inverted`` found different in 5 s, but the
bounded search for ``cut_stuck_at_zero`` reached only depth 9 of 16 within
its 900 s limit (``abc bmc3``; ``smtbmc`` with Yices was slower), so the
target fails there (run 14). The proof still fails on ``tag_cut`` in the
cycle after reset, so the mutant is not taken as equal, but no output
difference was shown. In run 14 the sign-off's own check found the survivor
equivalent, and drew two new survivors in the rule's logic (README, Open).

The proof has these limits:

- It is a proof of the RTL as Yosys reads it, not of a netlist.
- The contents of the boxes are not modelled. They are the same files in
  both versions, and the proof shows that they see the same inputs.
- It covers the mutant as the script writes it, which restates the
  sign-off's mutant in source form. The sign-off does not read the proof, so
  its report still lists the mutant as surviving (19 of 20 caught in the
  control draw of ``make mutants`` at 95b3f20).
- The equivalence checker of the netlist flow was tried first. It takes a
  netlist as the candidate, not a second RTL version, so the mutant of
  ``protection_core`` was synthesized and compared with the original RTL
  from reset. In three settings for the registers that have no reset, it
  found no relation for ``tag_discard`` and ended without an answer after
  six to nine minutes (Tools, Mutant proof).

RTL freeze
----------

The RTL was frozen at commit b3bf0d7, after the sign-off runs of the routed
layout and the bench's restart cases called for their last changes. Coverage
runs in CI from then on, and a later change of the RTL needs a reason from a
report, a review or a failing test, written in its commit. The die outline
of the freeze (287.388 by 239.490 um, 68,826.55 um2) is the one that the
limits can take in. The outline of release 1.1 above is smaller.

Release 1.3 leaves ``rtl/`` as release 1.2 has it. Its one change of the
aligner, the stream rule of the eighth fault, is the patch
``eco/rtl.patch``, which ``make eco-source`` applies to a copy, and it
reaches the layout as a functional ECO on release 1.2's routed database.
