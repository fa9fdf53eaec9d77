Runs 22 and 23: the transmit FIFO in reset and the same-sequence restart
========================================================================

Two faults of main at 3bdec03 lost or misdelivered client data with input
that the documents allow. Both were mended in the RTL (a3dec64), and the
block was laid out again from the RTL rather than by an ECO on run 21's
database: run 22 built a3dec64 in a fresh clone at ``FLOW_THREADS=8`` up to
the routed database, for the core reset's crossing list, and run 23 is the
record run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
ef98184 with an empty ``build/`` at ``FLOW_THREADS=8``. No ECO script or
patch was written for these mends.

Faults and mends
----------------

#. **Transmit FIFO in reset.** The boundary mends had taken the reset out of
   the transmit FIFO's ``wr_ready``, so that its asynchronous assertion
   reaches only registers that it clears. The reset also holds the write
   pointer and ``full`` at 0, so while the write side was in reset every
   block offered was handshaken and lost, and the calendar mapper moved on.
   The write side is in reset through every line reset and, at start-up,
   until the line reset's release has crossed into ``clk_core``. A start-up
   with ``line_rst_n`` released after ``core_rst_n`` therefore lost the POH
   of sequence 0 and the blocks behind it, and a line reset lost one
   position for each core cycle of its length.

   ``async_fifo`` now has ``WRITER_WAITS``. With it set, a register of the
   write clock loaded from the write-side reset holds ``wr_ready`` low from
   the first edge in reset to the first edge after it. The reset reaches
   only that register and the ones it clears. The transmit FIFO sets it; the
   receive FIFOs do not, because their writers never wait on ``wr_ready``
   and their words in reset are lost either way, so a hold would only drop
   one more block after the release. Boundary bench on 3bdec03::

     BENCH FAIL startup_order: start-up 1: the first valid block on line_tx_working after line_rst_n rose is 00000000000000079 (header 2'b01, type 1e, bits 25:10 0), not the POH of sequence 0 at position 0
     BENCH FAIL line_reset_long: a line reset of 150.70 ns lost 158 positions, the one-cycle reset at the same clock phase 9
     BENCH FAIL line_reset_long: a line reset of 400.90 ns lost 408 positions, the one-cycle reset at the same clock phase 9

   On a3dec64 all four start-ups begin with the POH of sequence 0, and each
   reset loses the same positions whatever its length::

     SUMMARY positions lost at 3.30 ns into the clock pattern: 6 (1.40 ns), 6 (20.30 ns), 6 (150.70 ns), 6 (400.90 ns); client blocks lost 6, 6, 6, 6
     SUMMARY positions lost at 26.07 ns into the clock pattern: 7 (1.40 ns), 7 (20.30 ns), 7 (150.70 ns), 7 (400.90 ns); client blocks lost 7, 7, 7, 7

#. **Far-end restart at the old frame's sequence or the next one.** The
   demapper ended its lock at a POH away from position 0 only when the
   sequence was neither the frame's own nor the next one, since such a POH
   can be one that a lost or added block has moved. A far end that
   restarted in mid-frame at those sequences, which the interface document
   allows, kept both paths on the old positions for up to three frames, and
   blocks of the new stream were demapped under the old slots. The
   exemption now holds only within three positions of position 0
   (``MOVE_LIMIT``); any other POH away from position 0 ends the lock. A
   restart at those sequences within three valid blocks of an old
   position 0 cannot be told from a moved POH, and the interface document
   now excludes it unless the line was idle for 24 ``clk_line`` cycles
   before it. The locked bench's ``line_errors`` passes unchanged.
   Protection bench runs ``same_restart_0`` to ``7`` (sequence s from 0 to
   7 and 0xFFFF, new stream at s or s + 1, 0 to 15 idle cycles, lines up to
   3,800 blocks apart, one with the standby line down) on 3bdec03, all
   eight failing::

     FAIL test=same_restart_1: the working path out of lock at the restart: PATH_STATUS 0093 after 1000 ns (at 28165 ns)
     FAIL test=same_restart_4: m_axis client 1: frame 41, open when the reads stopped, ended without TUSER[1] (283 bytes, not a frame that was sent)

   On a3dec64 each path drops its lock 100 to 180 ns after the restart
   reaches its line, and three to five open frames end with TUSER bit 1 at
   each point.

Benches before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Bench
     - 3bdec03
     - a3dec64 and later
   * - Locked bench, 18 items
     - 18 of 18
     - 18 of 18, ``bench_reset_cut_frames`` 5, ``bench_double_cut_frames`` 5
   * - Protection bench, 27 runs
     - 8 new runs fail, 19 pass
     - 27 of 27
   * - Boundary bench, 6 runs
     - 2 new runs fail, 4 pass
     - 6 of 6

Sign-off of the layout
----------------------

Run 22 built a3dec64 to the routed database (routed DEF MD5
f8206ddae882f406458a10ee506d8543). ``make reset-clears`` on it listed 1,231
registers that ``core_rst_n`` reaches in ``func``, all cleared, with the
transmit FIFO's new hold register among them; two clock-gate clones of run
21 were gone. With the new list the crossings check passed 12 of 12 on that
layout. Run 23 rebuilt the same routed DEF (same MD5) from ef98184, which
adds only tests, documents and that list.

Run 23 gave SIGNOFF FAIL on ``rebuilt`` alone, as runs 19 and 21 did: the
pin placer moved 341 of 1,530 pins along their edges, none to another edge
(README, Open). From its report::

  FAIL  rebuilt      10 of 11 items passed, 0 s
          fail doc/pin_order.rst: differs from build/generated/pin_order.rst
  PASS  crossings    12 of 12 items passed, 140 s
  PASS  slack        60 of 60 items passed, 196 s
  PASS  bench        18 of 18 items passed, 508 s
  PASS  mutants      2 of 2 items passed, 1643 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  gatesim      24 of 24 items passed, 2173 s
  SIGNOFF FAIL ranchi_mta (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

Every own check passed: latency on the RTL and the routed netlist, scan
shift, X check, capture simulation, clock report, targets and pin order.
``make spare-check`` passed on the final DEF (1,449 spare cells in 69
groups), and the picture and ``doc/spare_cells.rst`` come from this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (3d8c4c2)
     - Run 23 (ef98184)
     - Limit
   * - Setup, worst of every mode and corner
     - +66.4 ps
     - +104.9 ps
     - at least +50 ps at SS in func and capture
   * - Hold, worst of every mode and corner
     - +6.0 ps
     - +8.1 ps
     - at least 0
   * - Block's own power at SS
     - 18.11 mW
     - 18.08 mW
     - at most 20.4 mW
   * - Cell area
     - 8,772 um2
     - 8,738 um2
     -
   * - Hold cells
     - 1,621
     - 1,644
     - at most 2,200
   * - SLVT share
     - 4.58% of 45,676 cells
     - 4.75% of 44,624 cells
     - at most 35%
   * - Routed utilization
     - 54.86%
     - 54.81%
     -
   * - ``clk_core`` insertion and skew, SS
     - 349.8 ps, 68.9 ps
     - 338.1 ps, 66.3 ps
     - at most 350 ps and 80 ps
   * - ``scan_clk`` insertion, SS
     - 359.1 ps in shift (miss)
     - 327.5 ps in shift
     - at most 350 ps
   * - Pins moved against the committed order
     - 378
     - 341
     - 0

The tree's settings did not change between runs 21 and 23. ``scan_clk``'s
insertion moved by 31.6 ps with the placement alone, so its margin of
22.5 ps in run 23 is not a fix of run 21's miss.

CI on a fresh clone of ef98184, run as CI runs it, passed 12 of 12 steps
(938 s of steps).

Run 23's control draw of mutants left two survivors, as run 21's had: the
forced switch's wait condition inverted (``path_selector.sv:67``) and
``spread`` never loaded (``aligner.sv:56``). Three protection bench runs
were added after the run (8fe4e23): ``forced_wait`` and
``forced_wait_express`` force a switch between paths that are not aligned,
and ``later_followed`` brings standby back 4,400 blocks earlier than
working while ``R`` follows working, where ``PATH_STATUS`` must read
0x018B. On hand-made copies of the two mutants::

  BENCH FAIL forced_wait: forced switch to standby carried out: PATH_STATUS 00c9 after 500 ns (at 8085 ns)
  BENCH FAIL later_followed: working shown beyond the buffer with R following it: PATH_STATUS 008b after 2000 ns (at 19275 ns)

``make mutants`` at 8fe4e23 then caught both (``control``: 20 of 20;
``all``: 29 of 30, the survivor in ``age`` as before).

What stays open
---------------

- ``line_reset_long`` compares each long line reset with a one-cycle reset
  at the same clock phase; the documents give no absolute bound, so a
  design that lost many positions at every length would pass it. It uses
  three clock phases, and frames are counted on the line, not at the far
  end, which discards what arrives while it relocks.
- ``startup_order`` releases the line after the core only, with four fixed
  leads and phases, and always with traffic waiting.
- The ``same_restart_*`` runs use five clients and one point after a wrap,
  take only the standby line down, and do not try a restart within three
  valid blocks of an old position 0, which the interface document excludes.
- The demapper's exemption of three positions is a choice that the
  documents now state; a line that loses or adds more than three blocks in
  one place ends the lock at once instead of after three bad POHs.
