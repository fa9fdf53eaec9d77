Runs 24 and 25: a far-end restart right behind a POH
====================================================

Main at 41e4cc2 still took a far-end restart for a moved POH when the new
stream's first POH came in the ``clk_line`` cycle after the old stream's
POH at position 0, with the sequence before it (N - 1 behind N). The mend
changes the demapper's RTL (0387172), so the block was laid out again from
the RTL, not by an ECO on run 23's database. Run 24 is the series of builds
in the working tree that found and fixed two layout problems on the way;
run 25 is the record run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of 2c967a4 with an empty ``build/`` at ``FLOW_THREADS=8``. No ECO
script or patch was written for this mend.

Fault and mend
--------------

The demapper registered ``sequence_known`` from the block as it left the
FIFO, against ``frame_sequence`` and ``next_sequence`` as they stood then.
After a POH at position 0, ``frame_sequence`` was loaded one cycle later
and ``next_sequence`` one cycle after that, so a block at position 1 in the
next cycle was compared with the last frame's values, N - 1 and N. The new
POH of sequence N - 1 at old position 1 therefore passed as a moved POH,
each later POH of the new stream did the same, and the lock ended only after
three bad POHs at position 0. Meanwhile the new stream was demapped one
position off.

``next_sequence`` now loads together with ``frame_sequence`` through the
sequence gate, and the test near position 0 is made in the lock stage
against both registers, which are current for every block after position
0. The registered test at position 0 stays, since position 0 comes at least
1,023 blocks after a load. The interface document is unchanged.

Protection bench runs ``behind_restart_0`` to ``7`` (N from 1 to 8, lines 0
to 3,800 blocks apart either way round, three points with three clients,
one with the standby line down) check on the line that the new POH follows
the old one in the next cycle. The delays are chosen by their phase modulo
25 ``clk_line`` cycles, because the fault needs the two POHs to leave the
receive FIFO in consecutive core cycles; a sweep of 25 phases failed at 18
of them on 41e4cc2. All eight runs fail on 41e4cc2::

  BENCH FAIL behind_restart_0: m_axis client 2: frame 39, open when the reads stopped, ended without TUSER[1] (235 bytes, not a frame that was sent) (at 27682 ns)
  BENCH FAIL behind_restart_1: the working path out of lock at the restart: PATH_STATUS 0093 after 1000 ns (at 27955 ns)
  BENCH FAIL behind_restart_2: m_axis client 2: frame of 448 bytes with TUSER[1] is not the start of a frame that was sent (header serial 61, 831 bytes sent) (at 30658 ns)

On 0387172 every path drops its lock about 100 ns after the restart, locks
again at the new stream's second POH, and three or four open frames end with
TUSER bit 1.

.. list-table::
   :header-rows: 1

   * - Bench
     - 41e4cc2
     - 0387172 and later
   * - Locked bench, 18 items
     - 18 of 18
     - 18 of 18
   * - Protection bench, 38 runs
     - 8 new runs fail, 30 pass
     - 38 of 38
   * - Boundary bench, 6 runs
     - 6 of 6
     - 6 of 6

Layout
------

The first build of 0387172 stopped in the leakage recovery (FLW-0966). The
threshold swaps had left a path of swapped cells, from a SEC-DED decoder's
``out_uncorrectable`` to the selector's ``sel_block[0]``, at 100.1 ps, and
the route and extraction at the end of the stage took 1.5 ps from it::

  [INFO FLW-0969] Recovery leaves 98.6 ps of setup slack and 8.6 ps of hold slack.
  [ERROR FLW-0966] The recovery ends under its floors.

The swap rounds now keep the same 2 ps above the floor as the downsizing
(f57f71d), and the stage ended at 100.8 ps. That build then had 2,337 hold
cells, over the limit of 2,200. ``make hold-buffers`` put 849 of them on
``tm_in_data``, against 338 in run 23, every one of the 512 west registers
of the pass-through bus taking one to three. A sign-off-style timing of the
routed netlists at FF put those registers 16.5 to 21.4 ps ahead of the mean
``clk_core`` arrival, against 18.5 to 25.4 ps in run 23. Two causes were
found in the port-register stage:

- One group of 128 registers found no buffer size within its window: 26.6
  ps ahead with BUFx8 and 18.5 ps with BUFx4. Every size of the kit from
  BUFx16f to BUFx3 is now tried, and the group reached 21.1 ps, which
  took 117 hold cells off (2,220).
- The stage judges the lead on placement estimates, and the routed layout
  put the registers 2.5 to 5 ps later than estimated. The global route's
  hold repair then gave 574 cells to them, most to ends that already met
  hold. The lead is now 25 ps with a limit of 35 ps (f2dafef), and the
  build gave 1,853 hold cells with 101.5 ps of setup at the end of the
  recovery.

``make reset-clears`` on that layout listed 1,261 registers, the
``next_sequence`` registers of both demappers among them, all cleared
(2c967a4).

Sign-off of the layout
----------------------

Run 25 rebuilt the same routed DEF as run 24's last build (MD5
d5bfcdc1a015bc0a4ebad8b5dcc90ee3) and gave SIGNOFF FAIL, 28 checks passed.
``rebuilt`` failed on the pin order, as in runs 19 to 23 (331 of 1,530 pins
moved along their edges), and ``clocks`` failed on the port skew that the
new lead limit allowed::

  FAIL  clocks       25 of 27 items passed, 1459 s
          fail port_skew/func/SS/clk_core: 0.055372 ns (at most 0.05), u_passthrough_bus.west_valid$_DFF_P_/CLK at 0.2407, mean 0.2961; 1 of 1341 port registers over
  PASS  slack        60 of 60 items passed, 265 s
  PASS  mutants      2 of 2 items passed, 1988 s
  PASS  gatesim      24 of 24 items passed, 2391 s
  SIGNOFF FAIL ranchi_mta (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, record

``make clock-report`` missed skew in the same place (3 MISS of 154 rows):
81.6 ps for ``clk_core`` at SS and 81.3 ps for ``scan_clk`` in shift,
against 80 ps, with ``west_valid`` as the earliest register. The
port-register stage had put its one-register group 31.8 ps ahead of the
mean at FF, within the new limit of 35 ps. The other own checks passed. A
trial build with the limit at 32 ps, at ``FLOW_THREADS=4`` in the working
tree and neither committed nor signed off, gave 75.4 ps of skew at most with
every clock-report row passing, 1,985 hold cells and 99.1 ps of setup at
the end of the leakage recovery.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (ef98184)
     - Run 25 (2c967a4)
     - Limit
   * - Setup, worst of every mode and corner
     - +104.9 ps
     - +107.1 ps
     - at least +50 ps at SS in func and capture
   * - Hold, worst of every mode and corner
     - +8.1 ps
     - +1.4 ps (``tm_in_data[24]`` at FF)
     - at least 0
   * - Block's own power at SS
     - 18.08 mW
     - 17.76 mW
     - at most 20.4 mW
   * - Cell area
     - 8,738 um2
     - 8,722 um2
     -
   * - Hold cells
     - 1,644
     - 1,853
     - at most 2,200
   * - SLVT share
     - 4.75% of 44,624 cells
     - 4.20% of 44,912 cells
     - at most 35%
   * - Routed utilization
     - 54.81%
     - 54.79%
     -
   * - Insertion, SS
     - 338.1 ps
     - 339.1 ps
     - at most 350 ps
   * - Skew, SS
     - 67.3 ps
     - 81.6 ps (miss)
     - at most 80 ps
   * - Port skew of ``clk_core``, SS
     - passed
     - 55.4 ps (miss)
     - at most 50 ps
   * - Mutants, full and control draws
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 85% and 70%
   * - Pins moved against the committed order
     - 341
     - 331
     - 0

CI on a fresh clone of 2c967a4, run as CI runs it, passed 12 of 12 steps
(1,049 s of steps).

What stays open
---------------

- The ``behind_restart_*`` runs use the bench's one clock ratio and the
  phases chosen for it, so a change of the bench's start-up timing can move
  a point to a phase where the old fault does not show; point 5's earlier
  line already sits at such a phase. Every run restarts at the same
  original frame on the same traffic. They do not try a restart one to
  three blocks after position 0, idle cycles or valid low on the far end,
  four clients, unused calendar slots, express traffic or back-pressure on
  ``m_axis`` during the restart.
- The lead of the west registers is still judged on placement estimates;
  the 5 ps added to it rests on one layout's difference, and its limit of
  35 ps broke the skew and port-skew targets. The limit of 32 ps was tried
  once, outside the record, and is the next layout change.
- The hold slack of run 25 is +1.4 ps at FF on a pass-through input, the
  least of any recorded run, because the hold repair now pads those inputs
  less.
- The control draw's survivor of run 25, ``read_slot`` stuck at 0 in the
  update of ``tag_discard`` (``aligner.sv:400``), has not been studied.
