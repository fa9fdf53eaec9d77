13 Far-end restart that reaches one line first
==============================================

Commit b47c0ce. The specification (Aligner) had argued that a relocked path
can copy the stream bit of a path that is still steady on the old stream,
while a far-end restart has reached one line and not yet the other, and
the protocol model could not reach that window because it dropped the lock
of both paths at once. The copy ``protection_stagger`` lets the restart
reach one line first and the other up to two words later. It fails, and the
rule that closes it in the model fails the sign-off bench when it is put
into the aligner, so the fault is open (design review M-2).

Models
------

``make -k -C model`` at b47c0ce, four threads each, on a machine shared
with other jobs:

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Time
   * - ``protection``
     - pass
     - 6,954,746
     - 220 s
   * - ``protection_one_down``
     - pass
     - 4,624,363
     - 153 s
   * - ``buffer_pipeline``
     - pass
     - 14,165,086
     - 186 s
   * - ``protection_restart``
     - pass
     - 9,948,510
     - 347 s
   * - ``protection_stagger``
     - gap without a cut
     - 759,991
     - 7 s

The first four give the state counts of the release, since the new
switches are off in them. The trace of ``protection_stagger`` is the
seventh fault in the specification (Faults of the cut rule). Standby loads
``R`` and delivers old word 0, loses lock, and the far end restarts at word
1 while working's line still carries old word 2. Standby relocks on the new
stream at word 1 and commits it in the step in which working commits old
word 2, copies working's bit because working is steady, and new word 1 is
read after old word 0 without a cut.

The rule
--------

A first word beside a steady other path is held on probation, unused,
until its path has written a whole lap, and takes the other path's bit
only if that path stayed steady throughout (``FIX_LAP``). A first word
without a steady other path within a lap of the start of a stream is held
as well (``FIX_RECENT``). Copies with the switches on, at b47c0ce, four
threads:

.. list-table::
   :header-rows: 1

   * - Copy
     - Switches
     - Result
   * - ``protection_stagger``
     - ``FIX_LAP``
     - old stream after new stream, 2,405,008 states, 32 s
   * - ``protection_stagger``
     - both
     - pass, 8,807,045 states, 147 s
   * - ``protection``
     - both
     - pass, 9,108,112 states, 329 s
   * - ``protection_one_down``
     - both
     - pass, 10,088,713 states, 372 s
   * - ``protection_restart``
     - both
     - pass, 13,292,265 states, 468 s

Bench
-----

The matching change to the aligner (a probation flag and a flag for a lost
witness per path, ``W - F >= 2048`` taken in the read slot, a counter of
8,191 cycles after a stream starts, the buffer's restart for the other
path, and an immediate copy for a first word at sequence 8 or above) was
run with ``signoff run --only lock,design,bench``::

  FAIL  bench        13 of 18 items passed, 82 s
    fail run/test=workload: BENCH FAIL both paths locked and aligned: PATH_STATUS 0083 after 6780 ns
    fail run/test=cases,then=clients: BENCH FAIL both paths locked and aligned: PATH_STATUS 0083 after 6780 ns
    fail run/test=secded: BENCH FAIL both paths locked and aligned: PATH_STATUS 00a3 after 7560 ns
    fail run/test=resets: BENCH FAIL m_axis client 1: frame 21 of 718 bytes arrived errored (TUSER[1]) where no loss is allowed
    fail run/test=restarts: BENCH FAIL far-end restart within reach: both paths locked and aligned: PATH_STATUS 0083 after 4000 ns

At every start the far end is within its first frames, which the aligner
cannot tell from a restart near the start, so the second path waits a lap
(5.2 us) before the paths align, where the bench waits 6,000 ns. In
``resets`` the line reset comes 1.5 us after the stream that followed the
core reset started. Both paths relock inside the 8,191 cycles, so the first
of them waits for its lap, and the cut that starts the new stream falls on
a frame that the bench requires intact. The change was not committed.

Bench case 16 at the ports
--------------------------

Case 16 of the specification was tried in a copy of the testbench in the
build folder, built and run as the sign-off bench builds its runs, and not
committed. Working's line has a delay of 40 blocks and standby's 4,040,
working is held out of lock from the core reset, and both loops renumber
sequence 6 as 0 without a gap. Standby's lock came only as working's line
passed sequence 5, so sequence 6 is the first restart that the case can
use. With the RTL of this release::

  7285 ns: standby alone locked, R loaded (PATH_STATUS 00a6 after 6646 ns)
  8566 ns: restart at working's line, working released
  11295 ns: working locked on the new stream (PATH_STATUS 00b3 after 2729 ns)
  13686 ns: restart at standby's line
  13825 ns: standby in signal fail at its first bad POH (PATH_STATUS 008b after 139 ns)
  BENCH FAIL ...: m_axis client 2: unexpected or corrupted frame of 653 bytes (express 1, first bytes e1 8c 1d 42) (at 14502.500 ns)

With the change to the aligner above, the same trial passes::

  13825 ns: standby in signal fail at its first bad POH (PATH_STATUS 00ab after 139 ns)
  13825 ns: standby in signal fail, 4 frames open at m_axis
  16525 ns: the 4 frames open at the far-end restart ended with TUSER[1]
  30725 ns: PHASE ...: 93 frames lost and 4 errored at m_axis
  BENCH PASS

Working waits on probation, standby's signal fail takes its witness away,
and working starts a new stream when its probation ends, so its first read
is a cut. A first version of the trial ended
with a load of zero that left an upstream frame unfinished, and failed for
that reason alone ("upstream did not finish its frames").

Afterwards
----------

The rule went into the RTL afterwards (77efd9e), and the bench's waits and
windows were brought to it case by case (run 14). The case above became
case 8 of the run ``restarts`` (bench case 17 of the specification), with
the restart in place of sequence 5 and working's valid restored in the
last blocks of sequence 4. With the aligner of release 1.0 it fails, a
frame of client 1 leaving with blocks of both streams and without TUSER
bit 1. With the rule it passes. In this record, case 16 is that case.
