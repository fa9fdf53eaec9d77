Design review
=============

The plan was reviewed against the requirements alone, for normal operation,
for limits, errors and mode changes, and for budgets. Each finding below was
shown with a failing case and fixed in the plan before the RTL was written.
A second review of the plan added the findings R2-1 to R2-6, and the Murphi
models and the bench found the faults recorded in the specification (Model
checking) and in ``runs/02-bench-faults.rst``. B-1 came from a bench run
after RTL freeze, and M-1 and M-2 from copies of the protocol model after it.
E-1 to E-5 come from a review of the stream rule of release 1.3 (the eighth
fault in the specification's Faults of the cut rule), made before its RTL
patch was written, by working concrete cases through the rule as written.
J-1 to J-5 come from a review of the jump rule beyond the buffer and of the
shortcut's distance bound of release 2.0, made in the same way before the
RTL was changed; the RTL then took the fixes in the table. The last column names the bench run (``+test=NAME`` in
design.json), the own check or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A path whose line stops sending keeps its lock, so ``R`` waits for it
       and the earlier buffer overwrites unread words. A line reset alone
       shifts every position by about 1,000 blocks.
     - high
     - Lock is lost at once on a FIFO flush, on the no-valid timeout and on
       the missing-POH timeout. The aligner ignores a path in signal fail,
       and the later path fails when the earlier buffer reaches its margin.
     - ``line_stop``, ``resets``
   * - DR-2
     - A cut fibre is seen only at the third bad POH, so 11 to 16 frames of
       error blocks reach the clients.
     - medium
     - Invalid sync headers become error blocks in the word, and while
       aligned the selector takes the other path's block in place of an
       error block.
     - ``line_errors``
   * - DR-3
     - The throughput figures counted idle and POH blocks, so an idle link
       read 78.1%.
     - medium
     - The figures count blocks other than idle, and the workload keeps
       every slot and client buffer full.
     - ``workload``, goals ``bench_tx_fill_pct`` and ``bench_rx_fill_pct``
   * - DR-4
     - A forced switch to a path 4,500 blocks behind moved ``R`` back and
       delivered those blocks twice.
     - medium
     - ``R`` never moves backwards and holds until the new path has
       committed word ``R``.
     - ``switch_unaligned``
   * - DR-5
     - The express-open state sat behind the selector and missed start
       blocks in the read pipeline. Overlapping express frames on two clients
       made the forced-switch wait endless.
     - high
     - The wait covers only the express frames open at ``R`` when the
       request arrives, and cut frames leave with TUSER bit 1. See also
       R2-2 and R2-5.
     - ``switch_unaligned``
   * - DR-6
     - A 65-byte frame left as 72 bytes because its last beat became a full
       data block.
     - low
     - A last beat of ``k`` bytes below 8 becomes T\ :sub:`k`, and a full last
       beat becomes a data block and T\ :sub:`0`.
     - ``cases`` (case ``lengths``)
   * - DR-7
     - A client's enable acted per beat, so beat 0 of a frame was dropped
       after a reset and the rest left as a shorter frame.
     - high
     - Frame boundaries are tracked for all TIDs, enables change only
       between frames, TREADY stays low until the enables are refreshed, and
       a disable closes the open frame with an error block.
     - ``clients``, ``resets``
   * - DR-8
     - With ``m_axis_tready`` low for 20 cycles about 16 blocks reached an
       egress that held one beat.
     - medium
     - A 32-beat egress FIFO gives credit to the read decision, ``R`` holds
       within the buffer's margin, and past it whole frames are dropped.
     - ``stalls``
   * - DR-9
     - The ring clock mux was switched by ``scan_en`` under a running clock,
       and the ring domain ran on in capture.
     - medium
     - The mux is selected by ``test_mode`` alone, the ring domain stays on
       ``scan_clk``, held low in the core and line windows and pulsed once
       in a ring window of its own, and the capture SDC declares
       ``scan_clk``.
     - ``make capture-sim`` and ``make scan-shift`` on the routed netlist
       (no ring clock pulse in the core and line windows, one in the ring
       window); the bench run ``ring`` checks the capture windows at the
       ports
   * - DR-10
     - The ``clk_core`` insertion delay reached 412 ps with RVT clock cells.
     - high
     - 60 ps to the controller, 55 through it and 200 of tree, with SLVT
       clock cells, an M7 and M6 trunk and functional gates as leaves.
     - ``make clock-report`` on the routed layout (runs 07 and 09): at most
       317.9 ps of insertion and 36.8 ps of skew for ``clk_core`` in func at
       SS (run 09)
   * - DR-11
     - In shift, ``scan_clk`` reached controller B across the die and the
       three branches landed 111 ps apart.
     - high
     - Both controllers sit at the die centre, and the branch to the ring mux
       is padded to within 80 ps.
     - ``make clock-report`` in shift mode (runs 07 and 09): the tree
       builder delays the ring and line branches of ``scan_clk``, and all
       registers land within 44.4 ps at SS (run 09)
   * - DR-12
     - The crossing bound used ``-datapath_only``, which OpenSTA cannot read,
       and 1.28 ns let two pointer increments be sampled together.
     - high
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
       1.0 ns for pointers launched on ``clk_core`` and 1.28 ns for those on
       ``clk_line``.
     - sign-off checks ``constrained`` and ``exceptions`` in every mode
       (``make early``)
   * - DR-13
     - TREADY followed TID through logic, a port-to-port path with 170 ps to
       spare that missed in RVT and LVT.
     - medium
     - A register slice on the client input, so TREADY comes from a flop.
     - sign-off timing of the ``s_axis`` ports
   * - R2-1
     - A path that relocks while the other leads by 3,000 blocks holds
       blocks of an older lap at the addresses it skipped, with valid
       SEC-DED, and the plan called both paths aligned.
     - high
     - A path is started only once ``R`` reaches the first word it wrote
       after locking, and only a started path is usable. If no other path is
       usable, ``R`` jumps to that word.
     - ``line_stop``
   * - R2-2
     - A forced switch waiting for an express frame on a path that then fails
       waits for ever, and signal fail cannot override it.
     - high
     - The wait ends at once when the selected path enters signal fail.
     - ``switch_unaligned``
   * - R2-3
     - A far-end core reset restarts the sequence at 0, both paths relock
       behind ``R``, and the no-backward rule holds traffic for up to 43 ms.
     - high
     - When no locked path can serve ``R``, ``R`` is reloaded from the first
       relocked path and open frames are cut.
     - ``resets``
   * - R2-4
     - Calendar shadows loaded by any synchronized enable can take an entry
       while its bits change, and a ring reset changes fields and enables
       together.
     - medium
     - The shadows load only on the rising edge of a synchronized commit
       bit, which software sets after the entries are stable.
     - ``ring`` changes the calendar and group identifier while the commit
       bit stays high and checks that nothing loads
   * - R2-5
     - The write side's open-frame flags cannot say which express frames are
       open at ``R`` when thousands of blocks lie between them.
     - medium
     - Express frames are tracked at the selector output, and a forced
       switch takes its wait set once the read pipeline is empty.
     - ``switch_unaligned``
   * - R2-6
     - A disable after the last beat was encoded empties the terminate block
       from the rate adapter, so the far end never sees the frame end.
     - medium
     - The mapper tracks frame state at the adapter's output and sends an
       error block in the client's slot after such a disable.
     - ``clients``
   * - B-1
     - Working is out of lock from the core reset and standby alone delivers.
       The far end restarts while standby is out of lock, and working first
       locks on the new stream within reach behind ``R``. Working has no old
       words, copies standby's stream bit, and its first read completes the
       frames open at ``R`` with blocks of the new stream.
     - high
     - A path without old words copies the other path's bit only while that
       path is current, not in signal fail and past its first word.
       Otherwise it is taken as a new stream, so its first read is a cut,
       and the other path forgets its old words. A double failure may
       therefore cost a needless cut.
     - ``restart_first_lock``; ``restarts`` (case 7, the other path in
       signal fail and still locked); protocol model with one path out of
       lock
   * - M-1
     - Both paths are read together and the far end restarts. Working
       relocks behind its old words and flips its stream bit. Standby stays
       out of lock until the new stream has passed its old words, relocks
       ahead of them and keeps its bit, so every read of both paths is a
       cut. In other orders the new stream follows the old one without a
       cut.
     - high
     - A relocked path takes the stream bit of the other path while that
       path is steady, and is otherwise taken as a new stream together with
       the other path. Its own old words are no longer compared.
     - ``restarts`` (case 6); protocol model copy ``protection_restart``
   * - M-2
     - The far-end restart reaches working's line a few frames before
       standby's, near the far end's start or a wrap of the index. Working
       was out of lock and locks on the new stream while standby is still
       steady on the old one, copies standby's stream bit, and is read
       without a cut once ``R`` reaches its first word. When standby fails,
       working completes the open frames with blocks of the new stream.
     - high
     - A first word beside a steady other path below word 4,096, or soon
       after a stream started, is held on probation for a buffer lap, and
       takes the other path's bit only if that path stayed steady
       throughout (77efd9e). The bench's start-up and restart waits grow
       by a lap.
     - ``restarts`` (case 8, bench case 17); protocol model copy
       ``protection_stagger`` (run 14)
   * - E-1
     - A far end starts at sequence 9,029 and later restarts at 9,029.
       Standby's line is 3,600 blocks later. The restart reaches working's
       line first, and working relocks at the new sequence 9,032 while
       standby is still steady on the old stream. The first word lies above
       word 4,096, so working copies standby's bit at once, and when
       standby fails the new stream follows the old one without a cut.
     - high
     - Not closed. The shortcut at word 4,096 rests on every stream
       starting at sequence 0, as this block's own does after a core reset.
       The condition is stated in the specification (Aligner) and the
       integration notes, and the case is listed open.
     - protection bench run ``far_sequence`` (fails on release 1.3's RTL);
       protocol model copy ``protection_far_sequence`` (fails without the
       distance bound of release 2.0); the restart within eight frames of
       the old sequence stays open (``make -C model open``)
   * - E-2
     - Standby is 4,400 blocks later than working, beyond the 4,096 blocks
       of a buffer. Standby is never read and stays fresh, so when working
       fails ``R`` jumps back about 2,200 words to it and 5.6 us of frames
       leave a second time without TUSER bit 1.
     - high, beyond the required differential delay
     - Not closed in release 1.3. The requirements bound the differential
       delay at 5.2 us (4,096 blocks), and the fix (a jump back only beyond
       the measured differential delay, and a probation as long as that
       delay) changes the jump rule, not the cut rule. Listed open.
     - protection bench run ``beyond`` (fails on release 1.3's RTL);
       protocol model copy ``protection_beyond`` (fails with the jump rule
       of release 1.3); a later path that relocks beyond reach while the
       earlier one is out of lock stays open (``make -C model open``)
   * - E-3
     - The far end restarts while standby is out of lock, and working
       relocks on the new stream, starts it, and ``R`` jumps back with a
       cut. Standby then locks on the old stream above word 4,096 and copies
       working's bit through the shortcut. When working fails, ``R`` jumps
       to standby, which is not started, and about 190 old words are
       delivered again after the new stream.
     - high, needs three events
     - The shortcut applies only when no stream has been started for 8,191
       cycles. An old stream's first word beside a new one always comes
       sooner.
     - protocol model copy ``protection_stagger``, which counts the far end's index
   * - E-4
     - Both paths relock after a line reset while a stream is recent, and
       both go on probation without a witness. Under a forced switch to
       standby, both probations end in one decision, working starts the
       stream, and standby is restarted, so the forced selection holds a
       path that is not usable and a lap of words is dropped. The text also
       did not say that a probation waits while its path is in signal fail.
     - medium
     - When both paths would start a stream, the selected path starts it.
       A probation ends only while its path is current and out of signal
       fail, as the RTL already had it, and the specification now says so.
     - protocol model copy ``protection_forced``, whose check on a forced
       hold fails without the order; protection bench runs
       ``forced_relock`` and ``forced_relock_late`` (pass on release 1.3's
       RTL too, which had the order; their loss check fails on a copy of
       the aligner in which working starts the stream)
   * - E-5
     - The text left open two first words in one decision, the witness of a
       path restarted when the other starts a stream, the aligner's state
       after a core reset, whether the margin counts as signal fail in the
       steady test, and the 21-word margin of the lap.
     - low
     - Each is stated in the specification (Aligner).
     - specification text only
   * - J-1
     - Standby is 2,200 words later than working and beyond reach. It
       relocks, goes on probation because its first word is 2,200 words
       from working's ``W``, and working fails in the last 147 words of the
       lap. Standby starts a new stream while still beyond reach, and the
       first form of the rule (another stream is enough) jumps ``R`` back
       2,102 words, so 5.4 us of traffic leaves twice after one cut. A line
       reset at 6,000 blocks does the same in 85% of frame phases.
     - high, beyond the required differential delay
     - A jump back needs a first word below word 4,096 or a path two
       buffers behind ``R``. Any other path beyond reach is waited for and
       read with a cut. A later path that starts a stream at start-up with a
       first word below 4,096 is still jumped to (specification, Paths
       beyond a buffer apart, open).
     - protection bench run ``beyond`` (waits for standby, nothing twice);
       the relock case has no run
   * - J-2
     - A far-end restart with standby 4,200 words later. Working relocks
       on the new stream at word 1,536 and is on probation with standby,
       still steady on the old stream, as its witness. Standby stays steady
       past the end of the lap, so working copies the old stream's bit, is
       beyond reach on the last read's stream and is waited for until its
       ``W`` reaches ``R`` (25.6 ms), and the streams join without a cut.
     - high, beyond the tolerated delay
     - A probation whose first word lay 4,096 words or more from its
       witness's ``W`` ends in a new stream, even with a steady witness.
     - none at the real size; the model's sizes cannot tell two buffers
       from one
   * - J-3
     - After working relocks beyond the buffer, ``R`` follows standby and
       working stays full with the margin for good, with neither bit 8 nor
       bit 9 set. When standby then fails, ``R`` jumps to working's
       ``W - 5`` and 2,200 words are lost behind a cut.
     - high, beyond the required differential delay
     - Bits 8 and 9 also flag the later path when the two write pointers
       are a buffer apart. The loss is not closed and is stated in the
       specification (Paths beyond a buffer apart).
     - protection bench run ``beyond`` reads bit 9; the loss has no run
   * - J-4
     - The delay grows from 4,000 to 4,400 blocks and returns to 4,000.
       Standby keeps its margin at ``d = -1,995``, is never serving again,
       and the paths never align: a manual switch to standby is held for
       good and a forced one drops every word.
     - medium
     - A behind path out of signal fail loses the margin when the other
       usable path's ``W`` is less than 2,027 words ahead of its own, so
       ``R`` waits for it once.
     - none; the delay change has no bench run
   * - J-5
     - A signal fail of working of exactly four frames, with standby 2,200
       words later, ends just after working became full. ``R`` jumps to
       working's ``W - 5`` and a buffer of words is lost, which standby
       would have delivered 0.38 us later.
     - low, beyond the required differential delay
     - Not closed; stated in the specification (Paths beyond a buffer
       apart).
     - none
