Run 19: first build of release 2.0
==================================

Run 19 is the first build of the next base: release 1.3's stream rule
folded into ``rtl/``, the jump rule beyond the buffer, the shortcut's
distance bound and the spare cells. It was built from a fresh clone of
610c191 with an empty ``build/`` at ``FLOW_THREADS=8`` by ``make signoff
SIGNOFF_FLAGS=--record``. It did not close the release.

Fold-in and rule
----------------

``eco/rtl.patch`` was applied to ``rtl/aligner.sv`` as it was, and the
locked bench became release 1.3's (``eco/tb.patch`` applied). The locked
bench then passed 18 of 18 items on the folded RTL, with
``bench_reset_cut_frames`` 5 and ``bench_double_cut_frames`` 5.

The first form of the new jump rule (a jump back needs another stream than
the last word read) was written into the specification before the RTL,
and reviewed by working cases through it. The review found five faults
(design review J-1 to J-5), all with a differential delay beyond the
required 5.2 us: a path labelled a new stream after a lost witness was
still jumped back to, a probation beyond the tolerated delay copied the
old stream's bit, the status missed one orientation, the margin never
cleared after the delay came back, and a buffer was lost on a jump to a
full path. The RTL took the fixes for J-1, J-2, J-4 and the status part of
J-3 (5a2a230). The protocol model has the first form only.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3's RTL
     - Main's RTL (5a2a230)
   * - Locked bench, 12 runs
     - 18 of 18 items
     - 18 of 18 items
   * - Protection bench run ``beyond`` (4,400 blocks)
     - FAIL: frame 26 left again after frame 35; bit 9 absent
     - PASS: a 5.6 us pause, nothing lost or repeated
   * - ``far_sequence`` (restart at 9,029 while the stream stands at 9,038)
     - FAIL: frame 28 open at the join ended without TUSER bit 1
     - PASS
   * - ``inside``, ``forced_relock``, ``forced_relock_late``
     - PASS
     - PASS
   * - ``make latency``
     - 4 and 5 cycles, decision 1
     - 4 and 5 cycles, decision 1 (b15d5bd)

The protocol model's copies before (81924e6) and after (9ef82b5), at four
threads, in states and seconds: protection 12,534,190 / 438 against
3,266,502 / 110 (commands moved to a copy of their own, 2,457,929 / 92);
ONE_DOWN 14,593,046 / 487 against 4,021,740 / 145; SILENT_RESTART
19,419,658 / 594 against 5,929,938 / 175; STAGGER 12,682,768 / 283 against
12,668,826 / 262; buffer pipeline 14,165,086 in both. New copies:
``protection_forced`` 4,222,570 / 148 (fails without the selected path's
order after 28,049 states), ``protection_beyond`` 1,681,822 / 68 (fails
with release 1.3's jump rule after 7,607), ``protection_far_sequence``
5,349,994 / 104 (fails without the distance bound after 5,111,496).

Layout and sign-off
-------------------

Routed DEF MD5 a386a1349a8970705dc16aedc10761b8, with 69 spare groups
(1,449 cells). Flow's final setup slack +71.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (release 1.3)
     - Run 19
   * - Hold cells
     - 1,807
     - 1,890
   * - SLVT share
     - 4.80% of 42,973 cells
     - 4.65% of 45,746 cells
   * - Utilization, routed
     - 54.49%
     - 54.85%
   * - Insertion, ``clk_core``, func, SS
     - 344.3 ps
     - 363.2 ps (MISS against 350 ps)
   * - Skew, ``clk_core``, func, SS
     - 66.0 ps
     - 68.7 ps
   * - Pins against the committed table
     - unchanged
     - 328 of 1,530 moved along their edges

Own checks: ``latency``, ``latency-netlist``, ``scan-shift``, ``x-check``,
``capture-sim``, ``targets`` and ``pin-order`` passed; ``clock-report``
failed with 3 MISS rows (func and capture at SS, 363.2 ps; controller A's
``clk_core`` registers in shift at SS, 352.6 ps)::

    clock report: 147 PASS, 3 MISS, 0 FAIL, 0 sessions without a result, 349 s
    CLOCK REPORT FAILED

The sign-off run gave::

    FAIL  rebuilt      10 of 11 items passed, 0 s
            fail doc/pin_order.rst: differs from build/generated/pin_order.rst
    PASS  slack        60 of 60 items passed, 199 s
    PASS  bench        18 of 18 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 1472 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL ranchi_mta (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

with setup +89.6 ps, hold +6.3 ps, block power 18.06 mW (66.49 mW with
the SRAMs) and cell area 8,763 um2. The figures that ``--record`` wrote to
``runs/signoff.csv`` in that clone were not committed, since the run is no
release's.

Causes and next steps
---------------------

The latest ``clk_core`` sink is now behind a clock gate whose branch took
4 buffers, the gate and 2 buffers, where release 1.2's took 5, the gate
and 1; its tree part grew from 229.4 to 245.0 ps on a trial of the same
RTL. The pins moved because the pin placer orders each group again after
global placement. A change that holds every pin at the committed table's
place is on the branch ``wt-pins`` (010e939); its layout stopped in the
leakage recovery at 90.7 ps of setup, 1 ps under the recovery's floor, so
it was not merged. No ``make views``, abstract comparison or release run
was made.
