18 Release 1.3: one cut after a line reset, as a functional ECO
================================================================

Release 1.3 changes the aligner's stream rule so that the line reset of the
bench run ``resets`` cuts each open frame once, and makes the change as a
functional ECO on release 1.2's routed database. The RTL, the testbench,
the constraints and the flow scripts of release 1.2 stay as they are, so
that ``make`` still rebuilds release 1.2. The RTL change and the test
change are patches in ``eco/`` (``rtl.patch``, ``tb.patch``) that ``make
eco-source`` applies to a copy under ``build/eco/src``, and the ECO is a
script on the rebuilt database (``make eco``). The ECO has its own sign-off
configuration, ``signoff/ranchi_mta_eco1.toml`` (``ranchi_mta-eco1``),
which includes the same locked limits.

Run 18 is the release run, in a fresh clone with an empty ``build/`` at
``FLOW_THREADS=8``. ``make signoff SIGNOFF_FLAGS=--record`` at fc41573
rebuilt release 1.2 with the same routed DEF as run 17 (MD5
cc1a8a625e1f874ab5c8d4af1e6b52ed); its eight own checks passed and its
sign-off run gave SIGNOFF PASS (30 checks) with run 17's figures. The ECO
part of that run failed the ``rebuilt`` check (below), was mended in
163d3f2, and was run again in the same clone at 163d3f2: ``make eco
eco-generated``, the ECO's eight own checks (all passed) and ``signoff run
signoff/ranchi_mta_eco1.toml --record`` (SIGNOFF PASS, 31 checks). ``make
views`` on the ECO's database read every view back. The first ``signoff run signoff/ranchi_mta_eco1.toml --release``, at
20f57b2, gave SIGNOFF FAIL: 31 checks passed, the seven planted faults
among them, and ``record`` failed, because the figure
``bench_double_cut_frames`` of the bench's case 10, added after the record
run, was not in ``runs/signoff.csv``. The bench figures were recorded again
(``signoff run ... --only lock,design,bench --record``, 77d818b), and the
second release run, on 77d818b, gave SIGNOFF PASS (32 checks, the seven planted faults and the record among them).

The fault and the rule
----------------------

After the line reset of the run ``resets``, both paths lose lock less than
8,191 cycles after the stream of the preceding core reset started. The
first path to relock went on probation with its witness lost. The second
path's first word lay above word 4,096, and release 1.2 let it copy the
first path's bit at once, although that path was itself on probation. ``R``
jumped to it with a cut, and when the first path's probation ended in a new
stream the next read was cut again. Each cut ends the frame open on each of
the five clients, so 10 frames ended with TUSER bit 1 where one cut ends 5
(specification, Faults of the cut rule, eighth fault).

The rule of release 1.3 (specification, Aligner):

- A path on probation is never a witness. A first word beside it is taken
  as a first word without a steady other path: a new stream at once, or,
  less than 8,191 cycles after a stream started, probation with the witness
  lost.
- The shortcut at word 4,096 takes only the bit of a settled witness, and
  only when no stream has been started for 8,191 cycles.
- When both paths would start a stream in one decision, the selected path
  starts it and the other is restarted on probation with it as witness.
- A probation ends only while its own path is current and out of signal
  fail, as the RTL already had it.

Review of the rule
------------------

The rule was written into the specification first and reviewed against
the requirements and the aligner sections alone, by working concrete cases
through it, before the RTL patch was written. The five findings are in the
design review (E-1 to E-5):

- E-1 (high, open): the shortcut rests on every stream starting at
  sequence 0. A far end that restarts at another sequence, such as where it
  started, can join a new stream to the old one without a cut. The
  condition is now stated in the specification and the integration notes.
- E-2 (high, beyond the required differential delay, open): with the paths
  more than 4,096 blocks apart, a path that is never read stays fresh, and
  ``R`` jumps back to it when the other path fails, so frames leave twice.
  The fix belongs to the jump rule and is not part of this ECO.
- E-3 (high, closed): an old stream's first word above word 4,096 beside a
  new stream that had just started took the shortcut and could then be
  jumped to. The shortcut's guard for a recent stream closes it.
- E-4 (medium, closed): two probations that end together started the
  stream from working even under a forced switch to standby.
- E-5 (low, closed): gaps in the text.

A first version of the rule after the review dropped the shortcut
altogether. The locked bench, run on that RTL, failed one item of the run
``secded``: standby relocks ahead of ``R`` long after start-up, and the
manual switch to it must come within 4,000 ns, which needs the shortcut.
The shortcut was kept with the guard for a recent stream, which also closes
E-3, and E-1 stays open.

The protocol model
------------------

The protocol model now has the shortcut, a check for a second cut, and in
the copy with ``STAGGER`` a count of the far end's word index from the
stream's start (specification, Protocol model). The check fails when a cut
at a word that follows the last one delivered comes after a stream start
with no loss of lock, signal fail or restart in between. Every copy of
``make model`` ran on four threads, one at a time, at a load average of 15
to 35 on the 15 cores:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Copy
     - Before (7b345c4)
     - Release 1.2's rule with the shortcut (96a4035)
     - Release 1.3's rule (49b1b78)
   * - ``protection``
     - 9,108,112 in 290 s
     - 13,519,043 in 518 s
     - 12,534,190 in 485 s
   * - ``protection``, ``ONE_DOWN``
     - 10,088,713 in 302 s
     - 18,363,542 in 650 s
     - 14,593,046 in 592 s
   * - ``buffer_pipeline``
     - 14,165,086 in 129 s
     - not run again
     - 14,165,086 in 189 s
   * - ``protection``, ``SILENT_RESTART``
     - 13,292,265 in 351 s
     - 20,427,753 in 805 s
     - 19,419,658 in 622 s
   * - ``protection``, ``STAGGER``
     - 8,807,045 in 137 s
     - fails: old stream after new stream, 4,322,099
     - 12,682,768 in 315 s

The middle column already had a path on probation as no witness. With that
part off as well (``FIX_SETTLED``), the copy ``protection`` failed with a
second cut after 6,961,649 states, and its trace is the bench case of the
double cut below. With release 1.3's rule and only ``FIX_SETTLED`` off it
still fails with a second cut (10,729,663 states, through a lap). The copy
with ``STAGGER`` fails without the guard for a recent stream (old stream
after new stream, 4,957,842 states) and passes with it. A copy with the
selected path's order turned off gives no error (12,167,891 states),
because the words that a forced hold drops are exempt from the model's
delivery check, so E-4 has no failing check. No copy has a far end that
restarts at a sequence other than 0 (E-1). The copies with ``ONE_DOWN`` and
``SILENT_RESTART`` run longer than five minutes, as they did before.

The testbench
-------------

The test patch (``eco/tb.patch``) only adds to the bench. The run
``resets`` now counts, for each client, the frames that end with TUSER bit
1 at ``m_axis`` from the fall of ``line_rst_n`` to the end of the line
reset's phase, prints ``FIGURE reset_cut_frames N`` and fails when a
client ends more than one. The ECO's configuration holds the figure to at
most 5 as a goal.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run ``resets``
     - Release 1.2's RTL
     - Release 1.3's RTL
   * - ``reset_cut_frames``
     - 10 (2 a client), BENCH FAIL
     - 5 (1 a client), BENCH PASS
   * - Simulator
     - four-state and Verilator, both 10
     - Verilator (sign-off ``bench``), four-state

The protocol model's counterexample of the double cut is bench case 19,
case 10 of the run ``restarts`` (``+restart_case=10``): the far end
numbers its sequences from 9,029, standby alone starts the stream, working
locks with no witness less than 8,191 cycles after the start, and standby
relocks above word 4,096 while working is on probation (specification,
Bench scenarios). It counts the frames that end with TUSER bit 1 from
standby's stop to the end of the case (``FIGURE double_cut_frames``) and
fails when a client ends more than one. On release 1.2's RTL it gave 10,
two a client, BENCH FAIL, alone and within the whole run ``restarts``
(Verilator). On the patched RTL it gave 5, and the patched bench passed 18
of 18 items (``make eco-bench`` at b9b1429).

The locked bench, without the test patch, passes every item on the patched
RTL (sign-off ``bench`` 18 of 18 at 01169a8, whose RTL patch is the final
one). In the four-state simulator the paths aligned 7,760 ns after the
start in the run ``workload``, as in release 1.2, and the line reset's phase
of ``resets`` ended 23 frames lost and 5 with TUSER bit 1. On the patched
RTL and bench the mutants caught 29 of 30 (the survivor is release 1.2's,
bit 5 of ``age``'s reset value) and 20 of 20 in the control draw, and
coverage reached 100% of 1,213 lines and 494 branches, with the one
reasoned exclusion of release 1.2. ``make eco-latency`` on the patched RTL
and ``make eco-latency-netlist`` on the ECO's netlist give 4 and 5 cycles
from the SRAM pins to the selector register and a decision of 1 cycle.

The ECO on the routed database
------------------------------

``make eco`` starts from release 1.2's routed database as ``make``
rebuilds it. It checks the routed DEF against run 17's MD5 first (``ECO
START FAIL`` on any other, seen on a DEF with one added comment line),
copies it to ``build/eco/start`` as the ``[frozen]`` start, and then:

#. synthesizes the patched copy with the unchanged synthesis script
   (``make eco-synth``, redone when its inputs' content changes);
#. compares each register's fan-in cone in the two syntheses, cut at
   registers, ports and macro pins, and proves the cones whose structure
   differs (``eco/eco_cones.py``): 21 registers changed (``stream``,
   ``probation``, ``doubt`` and ``renew`` of both paths and the 13 bits of
   ``age``), none added or removed, and 8,344 of 8,365 restructured inputs
   proved equal;
#. in the routed database (``eco/eco.tcl``), disconnects the changed
   registers' data inputs, copies their new cones whole down to register
   outputs, macro pins and input ports, since the layout's repairs keep a
   net's name where they complement it, and removes the old gates that
   nothing reads;
#. places the new cells beside their fan-in and fan-out with every start
   cell locked, routes the touched nets incrementally, repairs setup and
   hold with an 8 ps hold margin without touching a start cell, fills, and
   writes the DEF, netlist, SPEF and GDS through the flow's final report
   and merge in the variant ``eco1``.

The ECO took 1 minute 50 seconds on eight threads and is repeatable: the
fresh clone of run 18 and the working tree gave the same ECO DEF (MD5
77b808cb8b2014e76f2eb870dc20440b).

The first record run found one fault of the ECO itself. The copied cone of
the aligner's reset takes the reset bypass of ``core_rst_n`` and
``test_mode`` along, and the ECO connected those gates to the ports
themselves, not to the nets of their port buffers, because it took a port
buffer only by its instance name and a function name that the drive
strength's suffix spoiled. The sign-off's ``rebuilt`` check found the pin
table changed (``core_rst_n`` with 2 cells at the port, ``test_mode`` with
3). The ECO now reads an input port through its single buffer, the pin
table is that of release 1.2 again, and the ECO part of run 18 was run once
more on that commit (163d3f2).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ECO
     - Run 18
   * - Registers with a new next-state function
     - 21 (none added, so no register joins a scan chain)
   * - Cells added
     - 262: 213 of the new cones and 49 from the repair
   * - Cells removed
     - 124 old gates, listed under ``[frozen] except``
   * - Start cells resized or moved
     - 0 and 0
   * - Nets routed again
     - 461 (361 whose pins changed)
   * - Worst setup and hold in the ECO's own timing
     - +102.45 ps and +11.30 ps
   * - Router and antenna violations
     - 0 and 0
   * - ``make eco-check``
     - 16,574 inputs of registers, clock gates, macros and outputs
       compared with the patched synthesis, 0 differing

The sign-off's ``frozen`` check compares the ECO's DEF with release 1.2's
routed DEF (``build/eco/start/6_final.def``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``frozen`` figure
     - Run 18
   * - ``cells_added``
     - 262
   * - ``cells_removed``
     - 124, every one listed under ``except``
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 609
   * - ports, pins, pin order, outline, clock trees, placement
     - unchanged
   * - M8, M9, V7 and V8, wires, vias and fill
     - unchanged

The clock tree stage reorders the scan chains from the stitch's own copy of
its order (``scan_chain_stitched.txt``), so a rerun of that stage alone now
starts where a whole build does. With the clock tree stage and every later
one cleared and rebuilt, the routed DEF came out at
cc1a8a625e1f874ab5c8d4af1e6b52ed again, with the same chain order.

Release 1.2 against release 1.3
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 17, and run 18's rebuild)
     - Release 1.3 (run 18)
   * - Routed DEF MD5
     - cc1a8a625e1f874ab5c8d4af1e6b52ed
     - 77b808cb8b2014e76f2eb870dc20440b
   * - Cut frames after the line reset of ``resets``
     - 10
     - 5
   * - Cut frames in bench case 19
     - 10
     - 5
   * - Block's own power at SS
     - 17.71 mW
     - 17.72 mW
   * - Setup, func and capture at SS
     - +97.7 ps
     - +98.7 ps
   * - Hold, worst
     - +5.4 ps (shift, FF)
     - +6.9 ps (shift, FF)
   * - Hold cells
     - 1,784
     - 1,807
   * - Insertion, skew
     - 344.2 ps, 66.0 ps
     - 344.3 ps, 66.0 ps
   * - ``scan_en`` margin at SS and FF
     - 1,453.9 ps, 2,086.9 ps
     - 1,453.9 ps, 2,086.9 ps
   * - SLVT share
     - 4.72% of 42,835 cells
     - 4.80% of 42,973 cells
   * - Cell area, routed utilization
     - 8,520 um2, 54.48%
     - 8,530 um2, 54.49%
   * - IR drop, worse rail
     - 1.37%
     - 1.37%
   * - Latency, decision
     - 4 and 5 cycles, 1 cycle
     - 4 and 5 cycles, 1 cycle (RTL and netlist)
   * - Mutants, coverage
     - 29 of 30, 20 of 20, 100%
     - 29 of 30, 20 of 20, 100%
   * - Sign-off of the record run
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (``frozen`` applies)
   * - Views read back
     - 0 misses (run 17)
     - 0 misses

The paths through the changed cones: ``make eco-cone-paths`` times the
worst setup path into each of the 21 changed registers in ``func`` at SS,
on the flow's routed netlist and SPEF of each layout (a report, in
OpenSTA). The five worst, in ps:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Release 1.2, end
     - Slack
     - Release 1.3, end
     - Slack
   * - ``doubt[0]``
     - 292.9
     - ``stream[0]``
     - 546.8
   * - ``age[12]``
     - 332.2
     - ``stream[1]``
     - 549.9
   * - ``age[7]``
     - 336.7
     - ``doubt[0]``
     - 587.6
   * - ``stream[0]``
     - 352.7
     - ``age[12]``
     - 588.0
   * - ``stream[1]``
     - 353.3
     - ``doubt[1]``
     - 594.2

The new cones have more slack than the old ones. The cause was not taken
apart: the leakage recovery of release 1.2 swaps cells with slack to RVT
down to a 100 ps floor, and the ECO's copies did not go through it. None of these paths is
near the block's worst setup path (+98.7 ps, sign-off ``slack``).

Sign-off reports
----------------

Release 1.2's configuration in the record run (fc41573)::

  PASS  equiv        6 of 6 items passed, 279 s
  PASS  slack        60 of 60 items passed, 604 s
  PASS  bench        18 of 18 items passed, 1864 s
  PASS  mutants      2 of 2 items passed, 2600 s
  PASS  faults       1 of 1 items passed, 10 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ranchi_mta: 30 passed; not applicable: frozen, antenna, levels, record

The ECO's configuration in the record run (163d3f2)::

  PASS  equiv        6 of 6 items passed, 224 s
  PASS  frozen       11 of 11 items passed, 225 s
  PASS  slack        60 of 60 items passed, 255 s
  PASS  bench        18 of 18 items passed, 521 s
  PASS  rtl          7 of 7 items passed, 629 s
  PASS  drc          3 of 3 items passed, 1870 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ranchi_mta-eco1: 31 passed; not applicable: antenna, levels, record

The ECO's first release run (20f57b2)::

  PASS  faults       7 of 7 items passed, 634 s
  FAIL  record       22 of 23 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_double_cut_frames
  SIGNOFF FAIL ranchi_mta-eco1 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The ECO's second release run (77d818b)::

  PASS  frozen       11 of 11 items passed, 182 s
  PASS  bench        18 of 18 items passed, 300 s
  PASS  rtl          7 of 7 items passed, 484 s
  PASS  mutants      2 of 2 items passed, 1483 s
  PASS  gatesim      24 of 24 items passed, 1923 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       7 of 7 items passed, 691 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ranchi_mta-eco1: 32 passed; not applicable: antenna, levels


Not checked or still open
-------------------------

- The release run of release 1.2's configuration was not repeated on the
  commits of release 1.3: its record run in run 18 rebuilt the same layout
  (the same DEF MD5) and gave the figures of run 17, whose release run
  passed (867f993), but ``signoff run signoff/ranchi_mta.toml --release``
  was not run again, for lack of time. The two sign-off runs cannot run
  side by side here: one ECO sign-off run was killed by the kernel for
  lack of memory (47 GB) while another run and the views shared the
  machine, and was run again.
- E-1 and E-2 of the design review are open, and E-4 has no failing check
  (README, Open).
- The hold cells were not taken apart by class on the ECO's database
  (``make hold-buffers`` reads the flow's base results only).
- The power table (``make power-table``) was not made for the ECO.
- The ECO's incremental global route warned of 1,095 tracks of overflow
  in the guides that it found in memory; the detailed route of the touched
  nets ended with 0 violations, and the sign-off's ``routing`` and ``drc``
  passed.
- The protocol model's copies with ``ONE_DOWN`` and ``SILENT_RESTART`` run
  over five minutes.
