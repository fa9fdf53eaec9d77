16 Release 1.1: power and hold cells
====================================

Release 1.1 takes the block's own power (``power_mw - macro_power_mw`` at
SS in ``func`` with the workload activity) from 23.30 mW in run 14 to
17.81 mW in run 16, and its hold cells from 4,437 to 2,936. The goals were 20.4 mW and
2,200 hold cells. The power goal is met. The hold cell goal is missed after
three attempts. The sign-off's lock check refuses project rows in
``signoff/pending``, so that file was removed (60a1605) and the miss is
listed with its best figure in the README only. The testbench, the
workload and the constraints are those of release 1.0.1, so the power
figures compare. Run 15 (``runs/15-power-baseline.rst``) took
run 14's power apart by cause, and each change below answers a row of that
table.

Every power figure is an estimate at SS that rests on the SRAM's abstract
view and on an activity without cell delays (integration notes, Power).

Changes and what each gained
----------------------------

Each step was laid out and judged with ``signoff run --only
slack,power,ir``. The build folders of the first two trial layouts, A and
B, were lost, so each was rebuilt from its commit (f977312 and d41751e) in
a fresh clone with an empty ``build/``: ``make finish FLOW_THREADS=8``,
then ``signoff run signoff/ranchi_mta.toml --only slack,power,ir --out
build/signoff/spi`` and ``make hold-buffers``, and their rows give the
figures of these runs. The routed DEFs have MD5
6b5635cd7fc4a74afb44a97cadcfbb77 (A) and 965e26fbd755b03898d7dc2ff324a145
(B). The SRAM column is the sum of the eight SRAM rows of the sign-off's
``power/instances.tsv``, which is ``macro_power_mw`` less the 32 mW
assumed. Every rebuilt figure equals the one noted before the build
folders were lost, and A's leakage and SRAM power, which were not noted,
are new.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Layout
     - Block, mW
     - Leakage, mW
     - SRAMs (Liberty), mW
     - Setup SS, ps
     - Hold cells
   * - Run 14 (release 1.0.1, b891187)
     - 23.30
     - 2.12
     - 22.78
     - +81.1
     - 4,437
   * - A: register clock gates, outline at 53% (f977312)
     - 19.61
     - 2.22
     - 22.78 (from 54.78 with 32 mW assumed)
     - +109.6
     - 5,623
   * - B: A and the SRAM clock gates (d41751e)
     - 19.45
     - 2.22
     - 16.43 (from 48.43 with 32 mW assumed)
     - +124.0
     - 4,701
   * - C: B and the leakage recovery, 75 ps floor (edb6cda)
     - 18.71
     - 2.01
     - 16.43
     - +42.0
     - 4,701
   * - D: C with the hold repair and a 100 ps floor (29b6e29)
     - 17.94
     - 2.01
     - 16.43
     - +77.9
     - 2,570
   * - Run 16: D with the decoder fix of 7b17a9a (d304a93, release)
     - 17.81
     - 1.99
     - 16.43
     - +105.4
     - 2,936

Register clock gates (A). The table of run 15 showed 5.64 mW in the clock
pins of ungated registers. About 86 more banks are now clocked through a
gate under an enable that the RTL already had, and the hold multiplexers
that the gates replace are gone (specification, Clock gating, which lists
the gated banks, their enables and every ungated bank of more than 16
registers with its reason). The netlist lost 4,287 cells, so the starting
utilization fell by more than half a point, and the outline was recomputed
at 53%: 286.092 by 238.410 um, against 287.388 by 239.490 um. Gain: 3.69 mW
of the block's own power.

SRAM clock gates (B). Each SRAM's clock pin is gated on its ``ce_in``, and
the address pins are held while idle. The SRAMs' Liberty power fell by
6.35 mW, while the block's own power fell by 0.17 mW. That saving rests on
the clock-pin energy of the SRAM's abstract view, which the integration
notes call untrusted, so it is reported apart and does not count toward the
goal.

Leakage recovery (C). A stage on the routed database swaps logic cells with
slack to their RVT twins and then downsizes cells where slack remains, with
floors of 75 ps setup and 8 ps hold. It swapped 25,493 LVT and 149 SLVT
cells and ended at 75.4 ps by its own extraction. Gain: 0.74 mW (0.21 mW of
leakage, the rest from smaller cells). Sign-off, however, read 42.0 ps of
setup, under the 50 ps that the release must keep. The worst path ran from
``scan_in[13]`` through six inverters to a scan input of
``u_aligner.next_pointer[6]``, and sign-off's extraction gave its nets about
15% more capacitance (8.26 against 7.06 fF on the first net, 80.5 ps of
slack by the flow's extraction). The floor is now 100 ps, and downsizing
stops 2 ps above it, because the route after it took 0.8 ps on the first
try with the new floor.

Hold repair (D). Run 14's hold buffers were BUFx2, two to five a port bit.
Two causes were found on the layout of C:

- The pin buffers went in after the hold repair of the clock tree stage and
  added their delay to port ends that were already padded. They now go in
  between the setup repair and the hold repair.
- The kit's delay cells HB1 to HB4 were barred with the other xp cells. They
  are now allowed to the hold repairs alone, in the clock tree stage and the
  routed ECO. Their pins are M1 bars like those of BUFx2, and the router
  placed and routed all of them without a violation (routing check below).
  At FF with 1 fF of load HB4 gives 34 ps (LVT) and 41 ps (RVT), against
  12 ps for BUFx2.

The count of hold cells follows the number of ends that miss hold after
the clock tree, 2,024 on these layouts, more than the cells an end takes.
The worst of them before repair, ``tm_in_data[192]`` into
``u_passthrough_bus.west_data[192]``, missed by 47.5 ps at SS on the
placement estimate, because the capturing register clocked 57 ps after the
register of mean arrival to which the input delay refers. The attempts,
each a full layout of C's netlist with ``make hold-buffers``:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Attempt
     - Ports
     - Scan
     - Functional
     - Total
   * - C: BUFx2 only, pin buffers after the hold repair
     - 3,138
     - 486
     - 1,077
     - 4,701
   * - 1: HB1 to HB4 (LVT and RVT), pin buffers before the hold repair
     - 1,419
     - 480
     - 905
     - 2,804
   * - 2: as 1, the stage's hold margin at -15 ps, the rest left to the
       routed ECO
     - 1,504
     - 472
     - 912
     - 2,888
   * - 2b: as 1, the margin at -30 ps
     - 1,408
     - 458
     - 786
     - 2,652
   * - 3: HB3 and HB4 only (D)
     - 1,337
     - 445
     - 788
     - 2,570
   * - 3b: HB4 only (count from the repairs' logs; the recovery then
       stopped under its floor, so no report by class)
     - 
     - 
     - 
     - 2,675

Attempt 1 took HB1 for most ends, and attempt 2 moved the repair to the
routed ECO, which then padded nearly as many ends with HB1 itself. With
only the larger cells an end takes one cell where it took two. What is
left would need fewer ends to miss, such as port registers whose clock
arrives nearer the mean arrival, which is a change to the clock tree that
this release does not make. The hold cells fell from 1.22 mW in run 14 to
0.30 mW.

The release netlist differs from D's in the decoder fix below, and with the
same settings its layout holds 2,936 hold cells (ports 1,429, scan 565,
functional 942). On that netlist the global route stage's hold margin
was tried at -20 ps and at 0 ps as well, to leave more to the routed ECO
and its delay cells: 2,894 and 2,941. The count moves by about 15% from
one netlist to the next, and none of the attempts comes near 2,200.

``make targets`` now holds the count to 2,200. It failed on the layout of
C (4,701 hold cells) and fails on run 16 (2,936), so ``make signoff``, which
runs it among the own checks, ends with an error on this release.

Not done: isolating a wide datapath that switches while its result is
unused (the largest combinational share is the pass-through bus, 1.54 mW,
whose output registers the gates already cover), and a narrower bar on
FAx1 (only on the port paths that the Liberty view abstracts), which was
not measured.

Decoder fields (7b17a9a). The first release run of this layout, at
29b6e29, failed the X check of the routed netlist: seven of the receive
decoder's reset registers (``block_start``, ``block_data``,
``block_terminate``, ``block_express`` and ``block_count``) were unknown
after every reset. They took their value from the calendar demapper's block
register in every cycle, and that register is now gated and stays unknown
until its first valid block. They now load zero without ``cb_valid``, and
every reader of them also requires ``block_valid``. With the fix the X check
finds 0 of 1,481 registers unknown, and the bench passes 18 of 18 items.
The same run showed that the sign-off's lock accepts no project row in
``signoff/pending``, so the hold cell miss is listed in the README only.

The power table of 1.1
----------------------

``make power-table`` on the release run's sign-off folder (below) takes
run 16's power apart by the groups of run 15. Its checks all pass
(POWER TABLE PASS), and for the gated banks and the SRAM gates it also holds
the probe's open share of each gate to the sign-off's activity::

  make power-table POWER_SIGNOFF=<release clone>/build/signoff/ranchi_mta \
    POWER_NETLIST=<same>/layout/final.v POWER_SPEF=<same>/parasitics/SS.spef

.. csv-table::
   :header: "Group", "Instances", "Internal and switching, mW", "Leakage, mW", "Total, mW"

   "Clock network, clk_core", "1,742", "5.284", "0.456", "5.740"
   "Clock network, clk_line", "149", "0.450", "0.037", "0.487"
   "Clock network, clk_ring", "17", "0.018", "0.003", "0.020"
   "Clock network, scan_clk", "11", "0.000", "0.004", "0.004"
   "Register clock pins, ungated", "1,554", "1.203", "0.000", "1.203"
   "Register clock pins, gated", "13,626", "1.936", "0.000", "1.936"
   "Register data, scan and state", "15,180", "3.143", "0.395", "3.539"
   "Combinational logic and buffers", "24,022", "4.496", "0.062", "4.557"
   "Hold buffers", "2,936", "0.325", "0.002", "0.326"
   "SRAMs, Liberty view", "8", "15.399", "1.031", "16.430"
   "SRAMs, 4 mW each (specification)", "8", "32.000", "0.000", "32.000"
   "Fill, decap and tap cells", "141,292", "0.000", "0.000", "0.000"
   "Total", "200,545", "64.253", "1.990", "66.243"
   "Sign-off ``power_mw``", "", "", "", "66.243"
   "Residual", "", "", "", "5.7e-07"

Leakage by threshold voltage: SRAM 1,031.2 uW, SLVT 508.9 uW (2,016 cells),
LVT 420.7 uW (17,798 cells), RVT 29.0 uW (24,243 cells). The SRAM gates are
open on 75.0% of core edges on the working buffer and 66.7% on the standby
buffer.

The banks of more than 16 registers that stay ungated, with their reasons
(the saving of a gate is the table's estimate; a negative one means a gate
would cost more than it saves):

.. csv-table::
   :header: "Bank", "Registers", "Clock", "Enable", "Enable high, % (probe)", "Q changes, % of edges", "Clock pins, uW", "Saving of a gate, uW", "Reason"

   "``u_status_bridge.copy_count``", "176", "clk_ring", "reset, or a reply after the first round", "33.4", "0.0", "18.2", "10.3", "ring domain at 100 MHz, where a flop costs about a tenth of a core flop and the tree has no gate"
   "``u_line_transmitter.block``", "66", "clk_line", "fifo_valid", "99.9", "36.2", "48.3", "-6.2", "loads in almost every line cycle, because the mapper fills every free slot with an idle block"
   "``u_protection_core.u_path_selector.odd_block``", "66", "clk_core", "deliver", "37.3", "14.2", "61.9", "41.9", "the aligner and selector are proved against their mutants as logic on one clock, and a gate there stops that proof"
   "``u_protection_core.u_path_selector.sel_block``", "66", "clk_core", "none", "", "32.5", "62.6", "", "no enable, it takes a block or the idle block in every cycle, and the aligner and selector are proved against their mutants as logic on one clock, and a gate there stops that proof"
   "``u_client_egress.m_axis_tdata``", "64", "clk_core", "reset or pop", "54.2", "28.4", "59.9", "29.0", "its load (pop) follows m_axis_tready, the latest input path of the block"
   "``u_protection_core.u_aligner.distance``", "50", "clk_core", "read_slot", "50.0", "0.9", "50.1", "25.2", "the aligner and selector are proved against their mutants as logic on one clock, and a gate there stops that proof"
   "``u_protection_core.u_aligner.target``", "50", "clk_core", "read_slot", "50.0", "2.9", "48.9", "24.6", "the aligner and selector are proved against their mutants as logic on one clock, and a gate there stops that proof"
   "``u_config_registers.calendar``", "40", "clk_ring", "reset or a write to a calendar register", "0.2", "0.0", "4.2", "3.8", "ring domain at 100 MHz, where a flop costs about a tenth of a core flop and the tree has no gate, loaded by register writes"
   "``u_client_egress.read_select``", "32", "clk_core", "reset or pop", "54.2", "3.6", "32.6", "16.3", "its load (pop) follows m_axis_tready, the latest input path of the block"
   "``u_protection_core.stage_position``", "27", "clk_core", "none", "", "8.3", "25.2", "", "no enable, the read tags shift by one stage in every cycle beside the SRAM read"
   "``u_protection_core.u_aligner.next_pointer``", "25", "clk_core", "read_slot", "50.0", "3.0", "24.4", "12.3", "the aligner and selector are proved against their mutants as logic on one clock, and a gate there stops that proof"
   "``u_protection_core.u_aligner.read_pointer``", "25", "clk_core", "reset, or a jump or read in the decision cycle", "37.4", "3.0", "25.0", "16.3", "its enable is the aligner's decision, which must settle in one cycle"
   "``u_rate_adapter.fill``", "25", "clk_core", "none", "", "6.2", "24.8", "", "no enable, it counts the writes and the read of its client in every cycle, and a client has only 5 bits"
   "``u_rate_adapter.write_pointer``", "20", "clk_core", "none", "", "5.3", "18.8", "", "no enable, it advances by the write count in every cycle, and a client has only 4 bits"


Release 1.0.1 against release 1.1
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1 (run 14)
     - Release 1.1 (run 16)
   * - Power at SS, workload; SRAMs within it
     - 78.08 mW; 54.78 mW
     - 66.24 mW; 48.43 mW
   * - Block's own power (goal 20.4 mW)
     - 23.30 mW
     - 17.81 mW
   * - Clock networks (all domains)
     - 6.12 mW
     - 6.25 mW
   * - Register clock pins, ungated and gated
     - 5.64 and 0.46 mW (6,418 and 8,762 registers)
     - 1.20 and 1.94 mW (1,554 and 13,626 registers)
   * - Register data, scan and state
     - 3.44 mW
     - 3.54 mW
   * - Combinational logic and buffers
     - 6.42 mW
     - 4.56 mW
   * - Hold cells
     - 1.23 mW
     - 0.33 mW
   * - Leakage (all, SRAMs included)
     - 2.12 mW
     - 1.99 mW
   * - Hold cells by class (ports, scan, functional)
     - 4,437 (3,330 ports; 2,893 in capture, 437 in shift)
     - 2,936 (1,429; 565; 942)
   * - Synthesized cells; placed cells; cell area
     - 39,037; 50,478; not recorded
     - 33,869; 44,057; 8,613.2 um2
   * - Die
     - 287.388 by 239.490 um
     - 286.092 by 238.410 um
   * - Setup, SS, func and capture; shift
     - +81.1 ps; +559.9 ps
     - +105.4 ps; +576.4 ps
   * - Hold, worst (shift at FF); func and capture at FF
     - +6.7 ps; +10.4 ps
     - +10.1 ps; +11.2 ps
   * - Insertion delay, largest; skew, largest
     - 342.0 ps; 59.1 ps
     - 339.2 ps (``clk_core``, func, SS); 40.4 ps (``scan_clk``, shift, SS)
   * - ``scan_en`` window margin, SS and FF
     - 2,184 and 2,106 ps
     - 1,823 and 2,075 ps
   * - Latency; decision
     - 4 and 5 cycles; 1 cycle
     - 4 and 5 cycles; 1 cycle (3,418 decisions)
   * - SLVT share; routed utilization
     - 3.81%; 54.89%
     - 4.58%; 54.62%
   * - IR drop, VSS and VDD
     - 1.67% and 1.41%
     - 1.42% (8.95 mV) and 1.15%
   * - Mutants; coverage
     - 29 of 30, 19 of 20; 100%
     - 29 of 30, 20 of 20; 100% of 1,211 lines and 492 branches


Release run
-----------

Release 1.1 is built from commit d304a93 in a fresh clone with an empty
``build/`` at the checkout's depth. ``make finish FLOW_THREADS=8`` gave the
routed DEF that the main checkout had built (MD5
f3c0ae1a8dd2be9956e2a342a4343e95).

- ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record``: six of the seven
  own checks passed and ``make targets`` failed on the hold cell count
  (``MISS: 2936 hold cells, limit 2200``). Its sign-off run could not start,
  because a run of the earlier clone, stopped by hand, had left files in
  ``build/signoff/full``. The same command's sign-off step was run again on
  its own in the clone (``signoff run signoff/ranchi_mta.toml --out
  build/signoff/full --record``), on the same layout, and ended::

    PASS  mutants      2 of 2 items passed, 1143 s
    PASS  gatesim      24 of 24 items passed, 1546 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 12 s
    SIGNOFF PASS ranchi_mta: 30 passed; not applicable: frozen, antenna, levels, record

  ``runs/signoff.csv`` comes from that run.

- ``make views``: every view was written and read back but one, the client
  inputs' hold at SS (``MISS: client_in hold at SS: 71.2 ps through the
  view, 76.7 ps in the routed netlist``), so the target failed. The
  generated ``doc/view_readback.rst`` is that run's.

- ``signoff run signoff/ranchi_mta.toml --release``, once, before the
  record existed, ended::

    ERROR faults       8 of 9 items passed, 578 s
            error slvt_over_limit: the command fails without the fault: make: *** [Makefile:118: targets] Error 1
    FAIL  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL ranchi_mta (not signed off): 29 passed; failed: faults, record

  Eight planted faults were caught. The SLVT fault could not be judged,
  because ``make targets`` fails on the hold cell count without any fault,
  and the record check failed because ``runs/signoff.csv`` still held
  release 1.0.1's figures. Commit 0952171 (after the release commit's
  layout, with no change to it) lets the SLVT fault's command lift the hold
  limit; planted by hand on the release layout, the fault gives ``MISS:
  SLVT share 36.00%`` and the clean layout passes. No second release run
  was made, so the release verdict stands as SIGNOFF FAIL.


Not checked or still open
-------------------------

- The hold cells miss their goal (2,936 against 2,200), after the attempts
  above.
- ``make views`` misses on the client inputs' hold at SS by 0.5 ps over the
  5 ps allowed, with the view pessimistic; the cause was not traced.
- The release run's verdict is SIGNOFF FAIL (faults and record, above);
  the fix of the SLVT fault's command is not yet judged by a release run.
- The SRAM gates' saving rests on the SRAM view's clock-pin energy.
- A narrower bar on FAx1 was not measured, and no datapath was isolated.
- The open items of release 1.0.1 carry over (README, Open).

