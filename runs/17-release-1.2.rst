17 Release 1.2: hold ends at their cause
========================================

Release 1.2 takes the hold cells from 2,936 in run 16 to 1,784 in run 17,
against a goal of 2,200. The function, the testbench, the constraints and
the outline are those of release 1.1. Three changes carry the gain: the
registers that capture the pass-through bus clock ahead of the mean
arrival on branches of their own, the scan chains are ordered along the
built clock tree by their predicted shift hold slack, and the global route
stage repairs only the hold ends that fail. The timing views now time each
input of a gate on its own, and ``make views`` reads every group back.

Run 17 is the release run: a fresh clone of commit ce4ef40 with an empty
``build/``, ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record``, then
``make views`` and ``signoff run signoff/ranchi_mta.toml --release``. Its
routed DEF has MD5 cc1a8a625e1f874ab5c8d4af1e6b52ed, the same as the
trial layout of the same changes at the same thread count. The sign-off
run gave SIGNOFF PASS (30 checks), all seven own checks passed, ``make
views`` read every view back, and the release run, on 867f993 after the
figures were recorded in cbfbf13, gave SIGNOFF PASS (31 checks).

Hold ends of run 16 before the repair
-------------------------------------

``make hold-ends`` (scripts/hold_ends.tcl) times the layout that the clock
tree stage writes before its hold repair (``4_cts_unrepaired.def``), one
OpenROAD session a mode and corner, on placement estimates. The DEF keeps
no routing layers, so the clock wires are priced on M4 to M7, where the
tree is routed. With the platform's clock wire resistance, three times
that of M4 to M7, the same tree read 2,343 failing ends and the worst port
end 30 ps worse. On run 16's tree, from a rebuild whose routed DEF matched
run 16's (MD5 f3c0ae1a...), the list gives:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Class, ends and worst slack in ps
     - func SS
     - func FF
     - shift SS
     - shift FF
     - capture SS
     - capture FF
   * - ``tm_in_data`` (in)
     - 512, -63.4
     - 512, -50.6
     - 512, -60.2
     - 512, -46.7
     - 512, -63.4
     - 512, -50.6
   * - ``line_rx_*_data`` (in)
     - 1,054, -27.2
     - 1,056, -25.7
     - 1,056, -41.0
     - 1,056, -35.5
     - 1,054, -27.2
     - 1,056, -25.7
   * - ``s_axis_*`` (in)
     - 154, -32.1
     - 168, -30.0
     - 153, -29.0
     - 166, -26.2
     - 154, -32.1
     - 168, -30.0
   * - ``ring_in_*``, ``m_axis_tready``, ``scan_in``, valids (in)
     - 4
     - 13
     - 26
     - 52
     - 8
     - 33
   * - Scan
     - 2, -7.1
     - 31, -23.5
     - 2, -7.1
     - 31, -23.5
     - 2, -7.1
     - 31, -23.5
   * - Functional
     - 0
     - 185, -25.3
     - 0
     - 191, -25.3
     - 0
     - 185, -25.3
   * - Total
     - 1,726
     - 1,965
     - 1,749
     - 2,008
     - 1,730
     - 1,985

Counted once over all sessions, 2,010 ends miss hold: 1,788 at ports, 31
on scan paths and 191 functional. No output port and no crossing misses.
The flow's own repair in the clock tree stage, on its own estimates and
with its 5 ps margin, found 2,099 ends and inserted 1,723 cells; the global
route stage then inserted 564 and the routed ECO 628.

What the port ends are made of, for ``tm_in_data[192]`` into
``u_passthrough_bus.west_data[192]`` at func SS: the capturing register
clocks 43.4 ps after the mean arrival of ``clk_core`` (late, derated), the
reference register of the input delay 25.7 ps before it (early, derated),
the derates take 34.7 ps of the slack, and the data path from the pin is
23.7 ps. The input delay refers to another register's clock, so no
reconvergence pessimism is removed between the two clock paths, and every
port end carries the derate of both whole branches. Without derates 851 of
the 1,741 port ends at func SS still failed (with the platform's clock wire
resistance, the list's first pricing). The capture arrival minus the
mean, by bus, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bus
     - func SS
     - func FF
     - shift FF
   * - ``tm_in_data``
     - 21.8 to 47.3
     - 19.9 to 33.3
     - 17.6 to 30.9
   * - ``line_rx_*_data``
     - 15.1 to 26.4
     - 9.3 to 17.7
     - 19.8 to 28.2
   * - ``s_axis_tdata``
     - 21.1 to 23.8
     - 14.9 to 17.1
     - 12.6 to 14.7
   * - ``ring_in_data``
     - none fail
     - 5.5 to 6.5
     - 19.2 to 20.5

The 512 ``tm_in_data`` ends sit behind the eight west gates of the
pass-through bus, at the die's west edge, 137 um from the controllers at
the centre, where the tree reaches them through five levels of buffers,
the gate and a leaf buffer.

The 191 functional ends are almost all SRAM write-data and address pins
(``wd_in``, ``addr_in``), launched by the delay buffers' hold registers
(behind ``u_hold_gate`` and its clones) and captured by the SRAM
(behind ``g_sram[n].u_sram_gate``). The 17 branch pairs are such pairs but
for four ends between leaves of the core and line trees in shift. Their
cause is the 50 ps hold time of the SRAM's typical-only view, not the skew
between the two gates: the SRAM clocks within a few ps of the hold
registers. No branch was balanced for them.

The scan ends were taken apart neighbour by neighbour in shift on the same
unrepaired layout (OpenROAD on the DEF with the platform's clock wires, so
the counts are higher than the list's). Every chain keeps to one domain, so
no neighbour pair crosses between the trees of ``clk_core``, ``clk_line``
and ``clk_ring``, and no lockup latch is needed. The 13,626 pairs on one
leaf net never miss (12.8 ps of slack at least at FF). Every miss is a
pair on two leaf nets:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Neighbours
     - Pairs
     - Miss at FF
     - Miss at SS
     - Hold cells, routed
   * - behind different clock gates
     - 1,287
     - 135
     - 17
     - 488
   * - one gated, one ungated
     - 133
     - 20
     - 0
     - 58
   * - two ungated leaves
     - 77
     - 7
     - 0
     - 19
   * - behind one gate
     - 21
     - 0
     - 0
     - 0

The capture clock was the later one in only 758 of the 1,518 pairs. The
larger share is the derate on the two branches below the last clock node
that the neighbours share: the capture flop is timed late and the launch
flop early, and only the path above that node cancels. Its median was 6 ps
and it passed 9 ps on 536 pairs, because the bands of the old order put
neighbours on branches that split high in the tree. The scan cells came
from every stage: 225 in the clock tree stage, 159 at global route and 181
in the routed ECO.

The count after the routed ECO differs from the count before repair in
where the cells go. By instance number, in run 16 the clock tree stage left
1,744 cells, mostly at ports, and the global route stage and the routed ECO
added 1,192, two thirds of them on scan and functional paths that met hold
before repair. Those stages pad every end under their own margin (5 ps with
BUFx2 at global route, 8 ps with the delay cells on extracted wires), and
ends padded to just over one stage's margin on one estimate fall under the
next stage's on the next.

Changes and what each gained
----------------------------

Every trial was a full layout at ``FLOW_THREADS=8`` with ``make
hold-buffers`` (hold cells by the class of their worst path, at FF). The
port trials start from commit 022841e, whose layout is run 16's.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 20

   * - Layout
     - Ports
     - Scan
     - Functional
     - Total
     - Note
   * - Run 16 (release 1.1)
     - 1,429
     - 565
     - 942
     - 2,936
     - clk_core 37.2 ps apart at SS
   * - P1: every bus input ahead by 25 ps, at most 45, shared branches
     - 504
     - 563
     - 1,125
     - 2,192
     - clk_core 113.8 ps apart at SS, rejected
   * - P2: every bus input ahead by 20 ps, at most 30, shared branches
     - 633
     - 545
     - 1,146
     - 2,324
     - client and line inputs moved their cells inward, rejected
   * - P4: ``tm_in`` only, branches shared by up to three subtrees
     - 1,031
     - 556
     - 1,012
     - 2,599
     - registers of one group up to 22 ps apart
   * - P5: ``tm_in`` only, a branch per subtree (507a77a)
     - 567
     - 559
     - 1,093
     - 2,219
     - clk_core 59.0 ps apart at SS
   * - P5 and the global route margin at 0 ps (6195101)
     - 487
     - 548
     - 941
     - 1,976
     -
   * - Scan order along the tree alone, on 022841e (74d8b21, 4 threads)
     - 1,444
     - 188
     - 976
     - 2,608
     - 2,936 at 4 threads before
   * - Run 17: all three (ce4ef40)
     - 582
     - 182
     - 1,020
     - 1,784
     - release

Port registers (flow/port_registers.tcl). After the tree is built and the
constraints are read against it, every subtree of the tree whose registers
all capture ``tm_in_data`` or ``tm_in_valid`` (walked from the pins through
buffers and at most one gate) gets a BUFx16f to BUFx4 of its own beside the
driver of an ancestor net. The buffer climbs one net at a time and takes
the sizes from the strongest down until every register of the subtree
clocks at least 20 ps before the mean at the fast corner, and none more than
30 ps, and its net takes the trunk rule and M6 to M7. The eight subtrees
climbed three nets each and ended 17.6 to 27.5 ps ahead by the stage's own
estimate. On run 17's routed layout the west registers clock 12.0 to
27.5 ps ahead at FF and 5.0 to 37.3 ps at SS (OpenSTA, midway between
early and late), and the ``tm_in_data`` hold cells fell from 1,018 to 239.

The same step on every bus input (P1, P2) was measured and left out. The
client and line inputs' first registers feed the next stage over short
paths, so an early clock moved the hold need there one for one: P2 had 99
fewer cells at the client inputs and 118 more from the ingress registers
into the encoder, and 126 more at the line inputs in shift with 72 more
from the receive FIFOs into the demappers. Branches shared by several
subtrees spread the registers of one group by up to 22 ps (P4), and the
stage's first version, which hung the subtrees on the ancestor nets
themselves, slowed the rest of the tree by the load of their wires.

Scan order (flow/scan_reorder.tcl). The chains were ordered by leaf clock
net, with the groups in bands of the die, so every hop between two leaves
was timed with the derate of both branches below a node high in the tree.
The reorder now runs after the constraints are read with the built tree,
walks each domain's tree from its root, takes the nearest leaf net or
subtree that keeps 12 ps of predicted hold slack at the fast corner after
the flop before it, and ends each leaf net on its flop with the slowest
clock-to-QN. The chains keep their number, lengths (975 to 976, 1,177 and
322), domains and ports, and no chain ends on a synchronizer's first stage.
Scan cells fell from 565 to 188 on the release netlist, and to 182 in run
17. The scan nets' routed wire grew by about 10% (122.6 to 134.5 mm on the
release netlist at 4 threads), all nets' by 1.2%. Of the scan cells left,
most come from the routed ECO's 8 ps margin on pairs under one parent
node, which lose 3 to 5 ps to the derate of their leaf stage alone, and
no order removes that. ``make scan-shift`` passes on run 17 (16 chains,
15,160 flops, 0 wrong bits).

Hold margin by stage (flow/config.mk, flow/clock_tree_post.tcl). The clock
tree stage keeps its 5 ps margin (``CTS_HOLD_SLACK_MARGIN``), and the
global route stage, which the platform's list confines to BUFx2, now
repairs only the ends that fail (``HOLD_SLACK_MARGIN`` 0). At 5 ps it had
padded about 700 ends that stood between 0 and 5 ps, and the routed ECO
then padded about 700 more to its 8 ps. Gain on P5: 243 cells. Release 1.1
tried the global route margin at 0 ps on its own netlist with no gain
(2,941, ``runs/16-release-1.1.rst``); the cause of the difference was not
traced.

In run 17 the clock tree stage found 2,020 failing ends and inserted 544
cells (1,723 in run 16), the global route stage 568 and the routed ECO 666.
``make hold-ends`` on run 17's unrepaired layout still counts 512
``tm_in_data`` ends (worst -43.0 ps at func SS, -30.9 ps at FF): the DEF
carries neither the trunk rule nor the M6 and M7 layers of the new branch
nets, so that list prices them as M4 to M7 wires and puts the west
registers 4.1 ps ahead to 25.2 ps behind the mean at SS, where the stage's
own estimate puts them 17.6 to 27.5 ps ahead at FF. For these ends the
routed figures above are the measure.

What is left: the functional class (1,020 cells) is the SRAM's hold time
and the routed ECO's padding of ends that stood under its 8 ps margin, and
most of the remaining port cells are at the client and line inputs, which
the tree cannot serve without moving the cells inward.

Views
-----

The timing view writer took the inputs of a gate that one signal reaches on
two pins as switching together, which shortened their early arcs by up to
6 ps at SS (``m_axis_tready`` through ``AO221x1_ASAP7_75t_R`` pins A2 and
B2, ``s_axis_tvalid`` through ``OAI22x1_ASAP7_75t_R`` pins A1 and B1; both
gates became RVT in 1.1's leakage recovery). Sign-off and a chip-level
timer in OpenSTA time each input on its own. The writer now does the same
(``tools/view_timing_options.tcl``), and on run 16's layout the client
inputs' hold at SS reads 77.0 ps through the view against 76.7 ps routed,
where it read 71.2 ps.
On run 17 ``make views`` read every group back with 0 misses
(``doc/view_readback.rst``); the client inputs' hold at SS reads 61.7 ps
through the view against 61.0 ps routed.

Release 1.1 against 1.2
-----------------------

Every figure of run 17 is from its sign-off run (``build/signoff/full``),
``make targets``, ``make hold-buffers``, ``make clock-report`` and ``make
power-table``. Run 16's are from its record, but for its insertion and
skew by domain, which ``make clock-report`` gave on a rebuild of run 16's
layout (DEF MD5 f3c0ae1a...).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (run 16)
     - Release 1.2 (run 17)
   * - Hold cells: ports, scan, functional
     - 1,429, 565, 942
     - 582, 182, 1,020
   * - Hold cells, total (clock tree stage, global route, routed ECO)
     - 2,936 (1,744, 564, 628)
     - 1,784 (550, 568, 666)
   * - Placed cells (no fill, taps or SRAMs)
     - 44,057
     - 42,835
   * - Cell area
     - 8,613 um2
     - 8,520 um2
   * - Block's own power, SS, workload
     - 17.81 mW
     - 17.71 mW
   * - Clock network, clk_core / clk_line / clk_ring / scan_clk
     - 5.740 / 0.487 / 0.020 / 0.004 mW
     - 5.840 / 0.487 / 0.020 / 0.004 mW
   * - Register clock pins, ungated and gated
     - 1.203 and 1.936 mW
     - 1.203 and 1.937 mW
   * - Register data, scan and state
     - 3.539 mW
     - 3.545 mW
   * - Combinational logic and buffers
     - 4.557 mW
     - 4.471 mW
   * - Hold buffers
     - 0.326 mW
     - 0.203 mW
   * - Leakage (SRAMs included)
     - 1.990 mW
     - 1.988 mW
   * - Setup, SS, func and capture; shift
     - +105.4 ps; +576.4 ps
     - +97.7 ps; +575.7 ps
   * - Hold, worst (shift at FF); func and capture at FF
     - +10.1 ps; +11.2 ps
     - +5.4 ps; +7.3 ps
   * - Insertion, most, func SS: clk_core / clk_line / clk_ring
     - 339.2 / 274.5 / 128.0 ps
     - 344.2 / 274.6 / 127.9 ps
   * - Skew, SS: clk_core (func) / clk_line (func) / scan_clk (shift)
     - 40.3 / 20.7 / 40.4 ps
     - 66.0 / 19.1 / 66.0 ps
   * - Skew, FF: clk_core (func) / clk_line (func) / scan_clk (shift)
     - 25.3 / 11.5 / 30.7 ps
     - 44.8 / 11.5 / 47.3 ps
   * - ``scan_en`` window margin, SS and FF
     - 1,823 and 2,075 ps
     - 1,453.9 and 2,086.9 ps
   * - Static IR drop, VSS and VDD
     - 1.42% and 1.15%
     - 1.37% and 1.16%
   * - Utilization, routed; SLVT share
     - 54.62%; 4.58%
     - 54.48%; 4.72%
   * - Routed wire
     - 578,430 um
     - 584,200 um

The clock network of ``clk_core`` takes 0.100 mW more, for the eight branch
buffers and their wires to the west edge; the hold buffers take 0.123 mW
less. The skew of ``clk_core`` at SS rose from 40.3 to 66.0 ps, because the pass-through bus's west
registers now clock 5.0 to 37.3 ps before the mean at SS (12.0 to 27.5 ps
at FF) by OpenSTA on the routed netlist. The 80 ps target holds with those
offsets included. The sign-off's ``clocks`` check, which also judges
how far the registers at ports clock from the mean, passes, with
``port_skew_ns`` at 37.3 ps. The ``scan_en`` window's margin at SS fell to
1,453.9 ps, set by the scan enable of a pass-through bus register.

Excerpts
--------

From run 17's sign-off report and the own checks of ``make signoff``::

  PASS  slack        60 of 60 items passed
  PASS  clocks       27 of 27 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD 1.157 % (at most 3), drop/VSS 1.3735 % (at most 3)
  PASS  mutants      2 of 2 items passed
        all 29 of 30 caught, control 20 of 20 caught
  SIGNOFF PASS ranchi_mta: 30 passed; not applicable: frozen, antenna, levels, record

  utilization: 54.48% (35935 um2 of cells, taps and macros over a core of 65960 um2)
  hold cells: 1784 (cells named hold<N>), limit 2200
  SLVT share 4.72% of 42835 cells, limit 35.0%
  TARGET CHECK PASSED

  func     SS     clk_core   13678     8     237.6..291.3     278.3..344.2     66.0  PASS
  shift    SS     scan_clk   15178     8     227.7..281.6     265.5..331.5     66.0  PASS

  scan shift: 23032 scan_out bits compared, 0 wrong; 485120 flop states compared, 0 wrong
  view read-back: 0 misses
  VIEW READBACK PASSED

From the release run, ``signoff run signoff/ranchi_mta.toml --release`` on
867f993::

  PASS  faults       9 of 9 items passed, 709 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS ranchi_mta: 31 passed; not applicable: frozen, antenna, levels

What was not done or not judged
-------------------------------

- No functional branch was balanced: the functional ends before repair are
  SRAM write-data and address pins, whose cause is the SRAM view's hold
  time.
- The client, line and ring inputs keep their place in the tree; moving
  their capturing registers ahead was measured (P2) and moved the cells to
  the next stage.
- ``make hold-ends`` cannot see the branch nets' layers in the DEF and
  overstates the ``tm_in_data`` ends of run 17.
- ``make hold-buffers`` sets the clock gate enables free after reading the
  constraints, so its mean leaves out the registers behind the gates and
  its port slacks count from a controller's own register. Its counts are
  instance counts and are not affected; its binding mode and class for port
  ends may be.
