14 Release 1.0.1
================

This record covers the way from release 1.0 to release 1.0.1: the cause of
the Liberty views' read-back miss and its fix, the fault that the copy of
the protocol model with a staggered restart found (run 13) and the rule
that closes it, the tests that release 1.0 left out, the figures that a
script now prints, the sign-off run of the new layout (run 14) and the
release run.

Liberty views
-------------

``make views`` failed on release 1.0: the client inputs' worst setup slack
read 163.1 ps through the slow view and 154.9 ps on the routed netlist with
its SPEF, and 338.3 against 332.9 ps through the fast view. The worst path
started at ``m_axis_tready``. We first set the input pin against the routed
net, at both corners:

.. list-table::
   :header-rows: 1

   * - ``m_axis_tready``, release 1.0
     - SS, view
     - SS, routed
     - FF, view
     - FF, routed
   * - Pin capacitance, fF (view) or net total, fF (SPEF)
     - 0.815
     - 0.676 to 0.815
     - 0.891
     - 0.89
   * - Port driver delay, ps
     - 3.13
     - 3.21
     - 1.51
     - 1.59
   * - Driver output slew, ps
     - 12.58
     - 12.28
     - 6.04
     - 5.92

The pin already met one BUFx2 at the pin (``input203``), and the view states
the net's whole capacitance, so the driver's delay and slew differ by less
than 0.3 ps. The miss lay inside the view. Written without input slews, the
slow view's setup value for the pin was 115.49 ps, while the routed netlist
gives 123.75 ps for the same path (data 347.06 ps plus setup 12.88 ps less
a clock latency of 236.22 ps to ``u_client_egress.free[4]``). The path
crossed ``_60030_``, a FAx1, from CI to CON and on from CON to SN:

.. code-block:: text

        1    1.64   50.18   30.76  147.90 v _60030_/CON (FAx1_ASAP7_75t_SL)
        1    0.67   51.89   19.67  167.57 ^ _60030_/SN (FAx1_ASAP7_75t_SL)

The kit times FAx1's SN from its own CON output as well as from the inputs.
With that arc disabled on every FAx1, the routed netlist gives 115.30 ps,
within 0.2 ps of the view, and the view written with the arc disabled is
unchanged. The timing-view writer therefore leaves the arc out
(``tools/README.rst``, Hand-off views). FAx1 is now barred in synthesis and
layout. HAxp5, the only other cell with such an arc, was already barred.

A first layout with FAx1 barred read every setup group back within 0.6 ps,
but the hold of the scan inputs at FF read 4.0 ps optimistic (23.0 ps
routed, 27.0 ps through the view) and that of the client inputs at SS 4.9
ps pessimistic. ``scan_in[4]`` met its first cell, a hold buffer, 10.3 fF of
wire away from the pin. The scan inputs and ``test_mode`` get no port buffer
before placement, and the repairs of the clock tree stage move other port
buffers towards their loads. ``flow/pin_buffers.tcl`` now puts a BUFx2 at
every input pin whose loads lie more than 10 um away, after those repairs:

.. list-table::
   :header-rows: 1

   * - Input nets
     - Release 1.0
     - FAx1 barred
     - With pin buffers
   * - Over 2 fF
     - 65
     - 24
     - 0
   * - Largest, fF
     - 12.76 (``scan_in[0]``)
     - 18.29 (``scan_in[15]``)
     - 1.67 (``s_axis_tdata[1]``)

After both changes, ``make views`` on the layout of run 14 reads every port
group back within 2.8 ps (the client inputs' hold at SS, where the view is
the pessimistic one) and every other group within 0.4 ps, and every input's
pin capacitance in both views equals its routed net's within 0.005 fF, a
check that the read-back gained here. A copy of the slow view with
``m_axis_tready`` set to 0.2 fF failed it with one miss.

Staggered restart
-----------------

The copy of the protocol model in which a far-end restart reaches one line
before the other failed with a gap without a cut (run 13): a path that
relocks on the new stream copied the stream bit of the other path while
that path was still steady on the old one. The rule that closes it holds a
first word that may belong to an old stream on probation for a buffer lap
(specification, Aligner and Faults of the cut rule), and the aligner has it
from 77efd9e. With it every copy of the model passes (``make model`` at
b891187, four threads):

.. list-table::
   :header-rows: 1

   * - Model
     - Release 1.0
     - Release 1.0.1
   * - ``protection``
     - 6,954,746 states
     - 9,108,112 states, 282 s
   * - ``protection`` with ``ONE_DOWN``
     - 4,624,363 states
     - 10,088,713 states, 351 s
   * - ``buffer_pipeline``
     - 14,165,086 states
     - 14,165,086 states, 180 s
   * - ``protection`` with ``SILENT_RESTART``
     - 9,948,510 states
     - 13,292,265 states, 520 s
   * - ``protection`` with ``STAGGER``
     - gap without a cut after 759,991 states
     - 8,807,045 states, 211 s

With the rule the bench first failed 5 of the 18 items of the sign-off
bench, all on its own waits. It now adds a lap to the start-up and restart
waits and to the fault window after the line reset of the run ``resets``,
arms the restarts of the cases with a far path once both paths are
aligned, and waits for a probation to end before it stops the other path.
Each case still reaches its scenario. The counterexample became case 8 of
the run ``restarts``. With the aligner of release 1.0 it fails at 12,392
ns: a frame of client 1 sent at 5,672 ns leaves with blocks of both streams
and without TUSER bit 1. With the rule, working waits on probation beside
standby, standby's first bad POH takes its witness away, working starts a
new stream when its lap ends, and the five frames open at ``R`` end with
TUSER bit 1.

Tests that release 1.0 left out
-------------------------------

- Signal fail as a reason to take a path as down: case 7 of the run
  ``restarts`` puts working in signal fail with BIP-8 errors in three
  frames in a row while standby relocks behind ``R``, and checks that
  standby's first read is a cut on exactly the frames open at ``R``. With
  the signal-fail term taken out of the aligner's steady test every other
  run passed and this case failed.
- The surviving control mutant of release 1.0 (``read_slot`` stuck at 0 in
  the enable of ``tag_discard``): ``make mutant-proof`` proves it equal to
  the original at the outputs of ``protection_core`` by induction. On the
  RTL of release 1.0 it also found two control mutants different within
  seconds, and it failed when a control was marked equal. In run 14 the
  sign-off's own mutant check found that mutant equivalent.
  On the RTL of release 1.0.1 the target fails: the survivor is proved
  equal in 3 s and the first control found different in 5 s, but the
  bounded search for the second control's output difference times out::

    FAIL  cut_stuck_at_zero: expected different; 3 registers unpaired; proof FAIL in 1 s (register_u_aligner_tag_cut at step 1); search from reset TIMEOUT in 902 s

  The search reached depth 9 of 16 with ``abc bmc3``, and ``smtbmc`` with
  Yices was slower. It stays outside CI.
- The ring domain is captured in a window of its own: one ``scan_clk``
  pulse with ``scan_en`` low and neither capture select set. ``make
  capture-sim`` checks that all 324 ring registers take their functional
  next state and that neither controller pulses in that window. Two planted
  faults in the sign-off configuration, a controller's gate held open and a
  ring register's scan enable stuck high, are caught by it.

Figures that a script gives
---------------------------

``make clock-report`` now splits the clock path of the latest and earliest
register of each clock, in each mode and corner, into trunk, controller and
tree, and times every crossing bound on its own. On run 14 the latest
``clk_core`` register behind controller A takes 68.9 ps of trunk, 37.9 ps
in the controller and 222.5 ps of tree at SS. The least slack of a crossing
bound at SS is 263.9 ps on 1.0 ns (the reset inputs), and between two
clocks 691.9 ps on 1.0 ns (the injection fields), where run 11 gave 714 ps
and the layout of release 1.0 616.0 ps.

Sign-off, run 14
----------------

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in the main checkout at commit
b891187, from a build folder that held the layout of release 1.0: every
stage was rebuilt, because the netlist changed. The seven own checks passed
and the sign-off run ended::

  PASS  bench        18 of 18 items passed, 462 s
  PASS  mutants      2 of 2 items passed, 1473 s
          note: survivor 2 (all): rtl/aligner.sv:286: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_protection_core.u_aligner.age
          note: survivor 104 (control): rtl/aligner.sv:156: u_protection_core.u_aligner.jump_path stuck at 0 in 'jump && (jump_path != 1'(p))', in the logic of u_protection_core.g_buffer[0].u_delay_buffer.restart
  PASS  gatesim      24 of 24 items passed, 1646 s
  SIGNOFF PASS ranchi_mta: 30 passed; not applicable: frozen, antenna, levels, record

The aligner's decision now carries the lap comparison and the age counter,
and its path from the read pointer to the distance register sets the worst
setup slack. Barring FAx1 had cost 43 ps of slack before the RTL change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Release 1.0.1 (run 14)
   * - Setup, SS, func and capture; shift
     - +158.4 ps; +585.6 ps
     - +81.1 ps; +559.9 ps
   * - Hold, worst (shift at FF); func and capture at FF
     - +2.8 ps; +12.3 and +11.7 ps
     - +6.7 ps; +10.4 and +10.4 ps
   * - Insertion delay, largest; skew, largest
     - 315.1 ps; 53.9 ps
     - 342.0 ps; 59.1 ps
   * - ``scan_en`` window margin, SS and FF
     - 1,925 and 2,053 ps
     - 2,184 and 2,106 ps
   * - Synthesized cells; placed cells; hold buffers
     - 38,345; 49,343; 4,061
     - 39,037; 50,478; 4,437
   * - Hold buffers on port paths (capture, shift)
     - 3,128 (2,759, 369)
     - 3,330 (2,893, 437)
   * - SLVT share; routed utilization
     - 3.29%; 54.73%
     - 3.81%; 54.89%
   * - Power at SS; IR drop VSS and VDD
     - 78.8 mW; 1.70% and 1.42%
     - 78.1 mW; 1.67% and 1.41%
   * - Input nets over 2 fF
     - 65
     - 0
   * - View read-back, largest difference
     - 8.2 ps, optimistic (client inputs, setup at SS)
     - 2.8 ps, pessimistic (client inputs, hold at SS)
   * - Start-up alignment (run ``workload``); restart resume (run ``resets``)
     - 2,510 ns; 1,463 ns
     - 7,760 ns; 6,648 ns
   * - Mutants caught, both draws
     - 30 of 30; 19 of 20
     - 29 of 30; 19 of 20, one more found equivalent
   * - Registers watched by the X check
     - 1,462
     - 1,481

Release run
-----------

Release 1.0.1 is commit 706de6e, the commit after run 14's layout that
names the release in the README and the integration notes. In a fresh clone
of it with an empty ``build/`` at the checkout's depth,
``make finish FLOW_THREADS=8`` rebuilt the routed DEF of run 14 byte for byte
(MD5 74a95eb4e5e2e58c8e95b24ddab73cfc), ``make views`` read every view back
(0 misses), ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` passed
the seven own checks and gave SIGNOFF PASS (30 checks) with run 14's
figures, and ``signoff run signoff/ranchi_mta.toml --release`` ended::

  PASS  mutants      2 of 2 items passed, 1149 s
  PASS  gatesim      24 of 24 items passed, 1324 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       9 of 9 items passed, 615 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ranchi_mta: 31 passed; not applicable: frozen, antenna, levels

Every planted fault was caught, the two of the ring window among them.

After the release a bench case was added that jumps ``R`` to standby while
working is locked and in signal fail (case 9 of the run ``restarts``, bench
case 18). It fails on a copy of the aligner with the surviving mutant of
``jump_path`` and passes on the RTL, and ``make mutants`` at c3aee1f then
caught that mutant (control draw 20 of 20, one more found equivalent). The
release's own mutant report, made before the case, lists it as surviving.

Not checked or still open
-------------------------

- The surviving mutant of the first draw lies in the rule's logic: the
  inverted bit of ``age``'s reset value holds a first word only during 32
  cycles after a core reset, when no first word can come, but that is not
  proved.
- ``make mutant-proof`` fails on the RTL of 1.0.1, on the time-out above.
- The second cut after the line reset of the run ``resets`` (10 frames with
  TUSER bit 1 where one cut would end 5), and the shortcut at word 4,096,
  which the model does not check.
- DRC on 140 of 696 windows, equivalence on random cycles for 285 of 46,679
  compare points, the Liberty views in the functional mode only.
