Ranchi-MTA interface
====================

This document gives what is seen at the block's ports and registers. The
behaviour behind them is in the specification. ``NUM_CLIENTS`` is 5 in this
build (3 to 5 are supported), and TID is three bits wide in every case.

Ports
-----

All inputs are sampled and all outputs are launched on the rising edge of
the clock in the table. The port budgets count from the mean clock arrival at
the registers, with a minimum delay of zero.

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 8 48

   * - Port
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     -
     -
     - 1.000 ns core clock, through clock controller A
   * - ``clk_line``
     - in
     -
     -
     - 1.280 ns line clock, through clock controller B
   * - ``clk_ring``
     - in
     -
     -
     - 10 ns register ring clock (``func`` only)
   * - ``scan_clk``
     - in
     -
     -
     - 10 ns test clock: every chain in ``shift``, the ring domain in ``capture``
   * - ``core_rst_n``, ``line_rst_n``, ``ring_rst_n``
     - in
     - async
     -
     - Domain resets, active low, asserted asynchronously
   * - ``line_rx_working_data[65:0]``, ``line_rx_working_valid``
     - in
     - clk_line
     - 580 ps
     - Working path receive block
   * - ``line_rx_standby_data[65:0]``, ``line_rx_standby_valid``
     - in
     - clk_line
     - 580 ps
     - Standby path receive block
   * - ``line_tx_working_data[65:0]``, ``line_tx_working_valid``
     - out
     - clk_line
     - 580 ps
     - Working path transmit block
   * - ``line_tx_standby_data[65:0]``, ``line_tx_standby_valid``
     - out
     - clk_line
     - 580 ps
     - Standby path transmit block, always equal to the working one
   * - ``s_axis_tdata[63:0]``, ``tkeep[7:0]``, ``tlast``, ``tvalid``, ``tid[2:0]``, ``tuser[0]``
     - in
     - clk_core
     - 400 ps
     - Client stream in. ``tuser[0]`` is 1 for an express frame
   * - ``s_axis_tready``
     - out
     - clk_core
     - 400 ps
     - Driven from a flop
   * - ``m_axis_tdata[63:0]``, ``tkeep[7:0]``, ``tlast``, ``tvalid``, ``tid[2:0]``, ``tuser[1:0]``
     - out
     - clk_core
     - 400 ps
     - Client stream out. ``tuser[0]`` express, ``tuser[1]`` errored frame
   * - ``m_axis_tready``
     - in
     - clk_core
     - 400 ps
     -
   * - ``tm_in_data[511:0]``, ``tm_in_valid``
     - in
     - clk_core
     - 550 ps
     - Traffic manager bus, west edge
   * - ``tm_out_data[511:0]``, ``tm_out_valid``
     - out
     - clk_core
     - 550 ps
     - The same bus two core cycles later, east edge. ``tm_out_data`` is
       valid only with ``tm_out_valid``, and holds the last word sent with
       it while ``tm_out_valid`` is low
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - in
     - clk_ring
     - 5 ns
     - Register ring in
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - out
     - clk_ring
     - 5 ns
     - Register ring out
   * - ``test_mode``, ``scan_en``
     - in
     - static
     -
     - Mode selects: ``func`` 0 and 0, ``shift`` 1 and 1, ``capture`` 1 and 0
   * - ``test_capture_core``, ``test_capture_line``
     - in
     - static
     -
     - Capture window select for controller A and B
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     -
     - Scan chains, stitched after placement

Client stream
-------------

Both streams follow AXI4-Stream. A transfer takes place in a cycle in which
TVALID and TREADY are both high. TKEEP is contiguous from bit 0, and is all
ones on every beat but the last. TID selects the client, and values of
``NUM_CLIENTS`` and above are out of range.

On ``s_axis``, TUSER bit 0 is read on the first beat of a frame only.
The upstream must interleave beats by TID so that each client's block
demand follows its share of the calendar. TREADY is low when the client addressed by the beat
in the input register has no room, so one full client stalls the stream.
A frame whose first beat arrives while its client is disabled, or whose TID
is out of range, is accepted and discarded whole, and counted in
``INGRESS_DROPPED``.

On ``m_axis``, TUSER is valid on every beat of a frame. TUSER bit 1 is set
on the last beat of a frame that was cut, or that carried an error block. A
cut frame that has no data left ends with an abort beat, which has TKEEP
equal to 0, TLAST 1 and TUSER bit 1 set. Beats of different clients can
interleave, and beats of one client are in order.

Line blocks
-----------

A line block is 66 bits wide, with the sync header in bits 1:0. Bit 0 is
sent first, so a data block has bits 1:0 at 2'b10 and a control block at
2'b01 (IEEE 802.3, 49.2.4.3). ``line_rx_*_valid`` marks a block; a cycle
with valid low carries nothing and does not count as a position.
``line_tx_*_valid`` is high in every ``clk_line`` cycle in which the block is
running normally. It is low while either the core or the line is in reset,
from the edges given in `Resets`_, and for 24 ``clk_line`` cycles after
either reset is released. The block format is in the specification.

Register ring
-------------

The ring carries packets of three consecutive words, each with
``ring_in_valid`` high. A node passes every word on to ``ring_out`` two
``clk_ring`` cycles later, in the same order and with the same spacing, and
changes only the words of a packet that is addressed to it.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15
     - Response: 0 in a request, set by the node that carried it out
   * - 0
     - 14
     - Write (1) or read (0)
   * - 0
     - 13:8
     - Hop count
   * - 0
     - 7:0
     - Tag, returned unchanged
   * - 1
     - 15:0
     - Register address
   * - 2
     - 15:0
     - Write data, or the read data in the response

A node carries out a request whose hop count is 0, sets bit 15, and for a
read replaces word 2 with the register's value. A request with a non-zero hop
count leaves with its hop count decreased by one. A response passes every node
unchanged. Addresses above 0x00FF read as 0 and ignore writes, and so do
unlisted addresses below it. A word with ``ring_in_valid`` high that arrives
while the node is not inside a packet starts a new packet. Packets may follow
each other with no gap. A cycle with ``ring_in_valid`` low inside a packet
ends it: the words received so far are passed on, and the request is not
carried out. A word sampled while the ring domain is in reset is dropped and
leaves as a cycle with valid low, so the next node sees the cut packet end.

Registers
---------

All registers are 16 bits wide. Fields that are not listed read as 0, and
writes to them are ignored. Read-only registers ignore writes. Every
read-write register returns its value on a read.

.. list-table::
   :header-rows: 1
   :widths: 10 22 6 14 48

   * - Address
     - Name
     - Type
     - Reset
     - Fields
   * - 0x00
     - ``BLOCK_ID``
     - RO
     - 0x4D54
     - Constant
   * - 0x01
     - ``CAPABILITY``
     - RO
     - NUM_CLIENTS
     - [3:0] number of clients
   * - 0x02
     - ``CLIENT_ENABLE``
     - RW
     - 0
     - [NUM_CLIENTS-1:0] one bit a client
   * - 0x03
     - ``CALENDAR_COMMIT``
     - RW
     - 0
     - [0] the core loads the calendar and ``GROUP_ID`` on its rising edge
   * - 0x04
     - ``CALENDAR_0``
     - RW
     - 0
     - Slots 0 to 3, four bits each from bit 0: [3] used, [2:0] client
   * - 0x05
     - ``CALENDAR_1``
     - RW
     - 0
     - Slots 4 to 7, as above
   * - 0x06
     - ``CALENDAR_2``
     - RW
     - 0
     - Slots 8 and 9 in [7:0], as above
   * - 0x07
     - ``GROUP_ID``
     - RW
     - 0
     - [7:0] group identifier sent in the POH and expected in it
   * - 0x08
     - ``PROTECTION_COMMAND``
     - RW
     - 0
     - [0] forced to working, [1] forced to standby, [2] manual to working,
       [3] manual to standby. A pair with both bits set is no request.
   * - 0x09
     - ``ERROR_INJECT``
     - RW
     - 0
     - [0] arm, [1] path (0 working, 1 standby), [2] double. Each write that
       changes bit 0 arms one injection.
   * - 0x0A
     - ``ERROR_INJECT_BITS``
     - RW
     - 0
     - [7:0] first bit, [15:8] second bit of the 141-bit buffer word
   * - 0x10
     - ``PATH_STATUS``
     - RO
     - 0
     - [0] working locked, [1] standby locked, [2] working signal fail,
       [3] standby signal fail, [4] aligned, [5] selected path (0 working,
       1 standby), [6] forced switch waiting, [7] read pointer valid,
       [8] working beyond the buffer, [9] standby beyond the buffer. An
       unlocked path is in signal fail, so the first refresh after a reset
       gives 0x000C.
   * - 0x11
     - ``INGRESS_DROPPED``
     - RO
     - 0
     - Frames dropped at ``s_axis``
   * - 0x12
     - ``EGRESS_DROPPED``
     - RO
     - 0
     - Frames dropped on the receive side: read past the buffer margin
       during a stall, or blocks of a client with no open frame
   * - 0x13
     - ``WORKING_POH_ERRORS``
     - RO
     - 0
     - Bad POH blocks while locked, working path
   * - 0x14
     - ``STANDBY_POH_ERRORS``
     - RO
     - 0
     - The same, standby path
   * - 0x15
     - ``WORKING_BIP_ERRORS``
     - RO
     - 0
     - Frames with a BIP-8 mismatch, working path
   * - 0x16
     - ``STANDBY_BIP_ERRORS``
     - RO
     - 0
     - The same, standby path
   * - 0x17
     - ``WORKING_CORRECTED``
     - RO
     - 0
     - Buffer words with one bit corrected, working path
   * - 0x18
     - ``STANDBY_CORRECTED``
     - RO
     - 0
     - The same, standby path
   * - 0x19
     - ``WORKING_UNCORRECTABLE``
     - RO
     - 0
     - Buffer words with a double error, working path
   * - 0x1A
     - ``STANDBY_UNCORRECTABLE``
     - RO
     - 0
     - The same, standby path
   * - 0x1B
     - ``SWITCH_COUNT``
     - RO
     - 0
     - Changes of the selected path

The counters wrap at 0xFFFF and are cleared by a core reset. The status
registers are copies in the ring domain, refreshed every three
``clk_ring`` cycles, so a read returns a value that is at most about 60 ns
old. A ring reset clears the copies until a snapshot taken after it arrives.

The calendar and ``GROUP_ID`` are quasi-static. Software writes them, then
writes ``CALENDAR_COMMIT`` to 1, and writes it back to 0 before the next
change. The core loads them only on the rising edge of the synchronized
commit bit, so it never sees an entry while its bits are changing. Calendar
and group identifier are shared by both directions, and the far end must use
the same values.

A path is shown beyond the buffer (``PATH_STATUS`` bits 8 and 9) while it is
locked, has written a word since it locked, and either

- is more than a buffer (2,048 words, 4,096 blocks) behind the read pointer,
  so its line is later than the other path's by more than the 5.2 us that a
  buffer holds, or
- has its write pointer a buffer or more behind that of the other path,
  which is also locked and has written a word since it locked.

A path more than a buffer behind the read pointer is also shown in signal
fail. Such a path is not used while the other path is. It is jumped back to
only as a far-end restart: a new stream whose first word lies below word
6,144, or a path two buffers or more behind the read pointer. Otherwise, when
the other path fails, the output pauses until the later path's
words reach the read pointer, and no frame is delivered twice. A path of the
second case alone is not in signal fail for it, and can be the path that the
read pointer follows (0x018B, with the standby line the earlier one and the
read pointer following working).

A far end that restarts its stream must start the new stream at sequence 0
to 7, or more than eight frames from the sequence that its old stream had
reached. A new stream that starts at sequence 8 or above within eight frames
of the old one cannot be told from a change of the line delay, and can be
joined to the old stream without a cut when the other path fails. A new
stream whose first POH has the sequence of the old stream's last frame or
the next one must also not begin within three valid blocks of a position 0
of the old stream, unless the line was idle for at least 24 ``clk_line``
cycles before it. Such a POH cannot be told from one that lost or added
blocks have moved, so the demapper keeps the old positions for up to three
frames. This block's own transmitter starts at sequence 0 after every core
reset, and keeps its line idle for 24 ``clk_line`` cycles first.

Resets
------

Each domain has its own reset port. A reset is asserted at once and released
through a two-stage synchronizer, so the domain leaves reset on the second
rising edge of its clock after the port goes high. The core and line resets
also reach the other domain, through a synchronizer and one more register of
that domain's clock, so there they act one edge later. No port accepts a
transfer while the logic behind it is in reset.

The outputs fall at these edges, counted from the first rising edge of the
output's clock after the reset port falls:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Output
     - Reset
     - Low from
   * - ``s_axis_tready``
     - ``core_rst_n``
     - at once, so no beat transfers at the first ``clk_core`` edge
   * - ``m_axis_tvalid``
     - ``core_rst_n``
     - the second ``clk_core`` edge. A beat offered before the reset can
       still transfer at the first edge
   * - ``tm_out_valid``
     - ``core_rst_n``
     - the second ``clk_core`` edge
   * - ``line_tx_*_valid``
     - ``line_rst_n``
     - the second ``clk_line`` edge
   * - ``line_tx_*_valid``
     - ``core_rst_n``
     - the second ``clk_line`` edge, or the third when the port falls within
       a register's setup time of the first edge. The block sent at the
       first edge is a whole block from before the reset

While ``test_mode`` is high the synchronizers are bypassed: each reset port
drives its domain's reset directly, so the tester asserts and releases it
with its other pins, and a reset pulse acts in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What it does
   * - ``core_rst_n``
     - Empties every core buffer and clears every core counter. The three
       line FIFOs are flushed on both sides. Both demappers lose lock, the
       read pointer is cleared, and ``m_axis_tvalid`` falls, so a
       frame in progress at ``m_axis`` ends without TLAST. The next beat is
       the first beat of a new frame. ``s_axis_tready`` stays low until the
       client enables have been synchronized again, four core cycles after
       reset ends. A frame in progress at ``s_axis`` ends with the reset, and
       the next beat of each TID is taken as the first beat of a frame. The
       upstream must therefore be reset together with the core and start
       each TID with the first beat of a frame.
       The transmitter restarts with a POH of sequence 0 at
       position 0. ``tm_out_valid`` is cleared at the first clock edge of the
       reset. ``tm_out_data`` may still take the word of the first stage at
       that edge, and holds it through the reset. The ring keeps its
       registers. After the reset the core loads the calendar and group
       identifier once from the ring registers, when the enables are ready,
       and afterwards only at commit edges.
   * - ``line_rst_n``
     - Flushes the three line FIFOs on both sides and drives both
       ``line_tx_*_valid`` low. Both demappers lose lock at once. The core
       side keeps its state and waits, and the transmitter resumes at the
       block that follows the last one accepted into the FIFO. Only the
       FIFO's content and the block offered at the first edge of the reset
       are lost, whatever the length of the reset. The line stays idle for
       24 ``clk_line`` cycles after the release, longer than a far end's
       no-valid timeout, so the far end loses lock and relocks.
   * - ``ring_rst_n``
     - Returns every register to its reset value, which disables every
       client and clears every protection command, and drops any packet in
       progress. The core keeps the calendar and group identifier that it
       loaded last, and the line keeps sending, with idle blocks in every
       slot once the client enables have fallen. If ``ERROR_INJECT`` bit 0
       was 1, its return to 0 is a change and arms one injection of bit 0 on
       the working path, which is corrected and counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Buffer write and read of one word
     - Writes use even core cycles and reads odd ones, so they never meet at
       the SRAM port. A word is read only after it has been written and the
       committed write pointer has passed it, so a read never returns a word
       that is being written.
   * - Ring write to a field the core is using
     - Enables and protection commands are synchronized bit by bit, so a
       change of several bits can be seen in two steps. The calendar and
       ``GROUP_ID`` are taken only at the commit edge, so a write to them
       has no effect until the next commit. A commit while a client that the
       change concerns is enabled is allowed, and blocks of that client can
       then go to the wrong slot for up to one calendar round.
   * - Forced, manual and signal-fail requests together
     - Forced switch wins, then signal fail, then manual switch. A forced or
       manual request with both of its bits set is no request. A manual switch
       to a path in signal fail is held until the path recovers.
   * - Beats for a full client
     - ``s_axis_tready`` falls and the beat waits in the input register; the
       order of beats is kept.
   * - Enable and disable in mid-frame
     - An enable takes effect at the client's next first beat. A disable takes
       effect at once: the rest of the frame is accepted and discarded, the
       client's rate adapter is emptied, and if a frame of that client has
       started on the line and not ended, an error block is sent in the
       client's next slot. The cut frame is counted once in
       ``INGRESS_DROPPED``.
   * - TID out of range
     - The frame is accepted, discarded whole and counted.
   * - Egress full
     - No read is issued while ``m_axis`` has less than 16 free beats. When
       the earlier path's buffer reaches its margin, whole frames are dropped
       and counted, and a frame already started at ``m_axis`` ends with an
       abort beat.
   * - Access in the first cycle after a reset ends
     - ``s_axis``: TREADY is still low, so nothing is taken. Ring: words
       sampled at the first and second ``clk_ring`` edges after
       ``ring_rst_n`` rises are dropped, so such a packet is lost whole; a
       packet whose first word is sampled at the third edge is carried out. Line receive: blocks are dropped
       until the FIFO's write side leaves reset, which only delays locking.
   * - A path's lock while the other path is down
     - When a path locks, for the first time or again, while the other path
       is out of lock, in signal fail or not yet past its own first word,
       the path is taken as a new stream: its first read is a cut, and every
       frame open at ``m_axis`` then ends with TUSER bit 1. This happens
       whether or not the far end restarted, because the two cannot be told
       apart (specification, Aligner). A path that locks while the other
       path is steady continues its stream without a cut.
   * - A path's lock that may be on an old stream
     - A path whose first word lies in the first 6,144 words of the stream
       while the other path is steady, or comes less than 8,191 core cycles
       after a stream started, is not read for a lap of its buffer (2,048
       words, 5.24 us). It then continues the other path's stream if that
       path stayed steady throughout, and is otherwise taken as a new stream
       as above. ``PATH_STATUS`` shows the path locked and not aligned
       meanwhile. The paths of a normal start-up are therefore aligned a lap
       after the second path's first word.
   * - Error injection and a buffer write
     - The injection flips the chosen bits of the next word written to the
       chosen path's buffer after the synchronized arm change. An arm change
       while the path is not locked waits for the first word after locking.
