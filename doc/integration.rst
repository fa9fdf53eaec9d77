Ranchi-MTA integration notes
============================

``ranchi_mta`` is a 50 Gb/s Ethernet-to-MTN client adapter with 1+1
hitless path protection, one flat hard block in ASAP7 with a 1.0 GHz core
clock and eight ``fakeram7_2048x39`` SRAMs. The chip carries eight such
blocks, one per protected 50G MTN group pair, chained on one register ring.
Ports and registers are specified in the interface document and the design
in the specification.

The next base, release 2.0, is not yet released. Its RTL as of run 25
changes these things that the chip will see:

- The line blocks carry IEEE 802.3's sync header (49.2.4.3): with bit 0 sent
  first, a data block has bits 1:0 at 2'b10 and a control block at 2'b01.
  Release 1.3 sent the reverse, so a far end of release 1.3 and one of
  release 2.0 do not understand each other.
- The tolerated differential delay is 4,064 blocks (5.202 us), up from
  4,054 blocks.
- After a core or line reset the line stays idle for 24 ``clk_line`` cycles
  after the release, so every far end drops its lock and relocks.
- ``s_axis_tready`` falls as soon as ``core_rst_n`` falls, and
  ``line_tx_*_valid`` is low from the second ``clk_line`` edge of either
  reset (the third when the port falls within a register's setup time of
  the first edge). The interface document (Resets) gives every output's
  edge.

- ``PATH_STATUS`` has two new bits, 8 and 9, for a working or standby
  path beyond the buffer (interface document, Register map). Software that
  compares the whole register must mask them.
- A far end that restarts must start its new stream at sequence 0 to 7 or
  more than eight frames from where its old stream was (interface
  document), which replaces release 1.3's condition of sequence 0. A new
  stream at the old stream's last sequence or the next one must not begin
  within three valid blocks of an old position 0 unless the line was idle
  for 24 ``clk_line`` cycles before it. Any other restart in mid-frame ends
  the lock at once.
- A line reset loses only the transmit FIFO's content, whatever its length,
  because the core waits through it. The first line block after a start-up
  is the POH of sequence 0, in whichever order the core and line resets are
  released.
- The block carries 69 spare cell groups for metal-only ECOs
  (``doc/spare_cells.rst``), with inputs tied low and outputs open; their
  flops have the clock tied low and sit on no scan chain.

The abstract is to stay release 1.3's. Run 23's layout kept the outline
and every pin's edge, but 341 pins moved along their edges, so that layout
is not one to hand over.

Every figure names the run that made it. The layout that is handed over is
that of release 1.3, a functional ECO on the routed database of release 1.2
(run 18). The ECO changes the aligner's stream rule so that a line reset cuts
each open frame once (specification, Faults of the cut rule, eighth fault).
It was made on release 1.2's routed database, which ``make`` rebuilds from
commit ce4ef40's layout inputs, and keeps its ports, pins, pin order,
outline, clock trees, placement and the grid's M8 and M9: only the cells of
the aligner's new next-state logic and their repair buffers were added, the
old gates that nothing read were removed, and the touched nets were routed
again. For the chip this means:

- The GDS, the routed netlist, the SPEF and every view of ``make views`` now
  come from the ECO's database (``build/flow/results/asap7/ranchi_mta/eco1``).
  Pins and the abstract are those of release 1.2.
- The protection behaves as before except where a path relocks beside a path
  that is itself on probation, or shortly after a stream started. There it
  now waits for a lap instead of joining at once, and a line reset ends one
  frame a client with TUSER bit 1 instead of two.
- The aligner takes a first word at or above word 4,096 as the stream of a
  steady other path at once. That assumes that every far end starts each
  stream at sequence 0, as this block does after a core reset. A far end
  that restarts at another sequence while one line still carries the old
  stream can join the two streams without a cut (design review E-1, open).

Release 1.2 clocks the pass-through bus's west registers ahead of the mean
arrival on branches of their own, orders the scan chains along the built
clock tree and repairs hold with fewer cells, so the clock trees, the hold
cells and the scan order differ from release 1.1 (run 16), while the
netlist before layout and the outline are the same. Power and the hold at
the inputs (Port budgets) give run 17, the view read-back gives run 18 on
the ECO's database, and Block and
outline gives run 16, whose outline and pins runs 17 and 18 keep. The other
sections still give the figures of run 14, the layout of release 1.0.1
(b891187), where they name it; they describe the same structure, but their
values were not measured again.

Block and outline
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Value
     - Source
   * - Die
     - 286.092 by 238.410 um (68,207.19 um2), origin at the lower left,
       recomputed at 53% starting utilization for release 1.1 (287.388 by
       239.490 um in release 1.0.1)
     - specification, Floorplan
   * - Core
     - 2.160 um inside the die on every side
     - specification, Floorplan
   * - Cells
     - 44,057 placed cells without fill, taps and SRAMs, and eight SRAMs
       of 20.33 by 166.6 um in one row across the middle
     - run 16, ``make targets``
   * - Routing layers
     - signals on M1 to M7, supply mesh on M8 and M9
     - specification, Floorplan
   * - Pins
     - 1,530 signal pins, on M5 on the north and south edges and on M6 on
       the west and east edges, and VDD and VSS on M9
     - run 16, final DEF

The abstract blocks M1 to M7 over the whole outline, so the chip routes no
signal across the block, and gives M8 and M9 to the supply (see Power).

Pins follow the data flow. The line ports sit on the north edge, each path's
above its own delay buffer (working west, standby east), with ``clk_line``
and ``line_rst_n`` between them. The south edge holds, from west to east,
the register ring and ``clk_ring`` (36.6 to 40.0 um), the client input
stream, ``core_rst_n``, ``clk_core`` and ``scan_clk`` at the middle, the
client output stream, and the test pins at the east end. The
traffic-manager bus enters on the west edge and leaves on the east edge at
the same heights and in the same bit order, between 22% and 78% of the die
height.

.. include:: pin_order.rst

Views and constraints
---------------------

``make views`` writes the hand-off views of the routed layout into
``build/views``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``ranchi_mta.gds``
     - the merged layout
   * - ``ranchi_mta.v``
     - the routed netlist, with the scan chains stitched
   * - ``ranchi_mta.spef``
     - the extracted parasitics of the routed netlist
   * - ``ranchi_mta.lef``
     - the abstract, with the signal pins, the supply pins on M8 and M9
       and M1 to M7 blocked
   * - ``ranchi_mta_slow.lib``, ``ranchi_mta_fast.lib``
     - timing models at SS and FF, written with the built clock tree from
       the functional constraints without their port drivers
   * - ``constraints/ranchi_mta_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the constraints of each mode, written out on the routed netlist
   * - ``pin_order.rst``
     - the pin order table, included under Block and outline

The Liberty views model the functional mode only. For ``shift`` and
``capture`` the chip times the block from the netlist and SPEF with the
mode's SDC. ``make views`` reads the views back, and the tables below are
its result for the layout that is handed over, run 18. Slacks there on paths
that touch an SRAM rest on its typical-only view and are estimates.

The read-back holds every port group's worst setup and hold slack through
each Liberty view to that of the routed netlist within 5.0 ps, and each
input's pin capacitance in the view to the total capacitance of its routed
net within 0.005 fF. Release 1.0 missed the first on the client inputs, where
the views were up to 8.2 ps optimistic. Two causes were found and fixed:

- The worst path from ``m_axis_tready`` crossed a full adder (FAx1) from its
  CON output to its SN output. The kit times SN from CON as well as from the
  inputs, and the timing-view writer leaves that arc out, so the view stated
  the path 8.2 ps shorter at SS. FAx1 is now barred in synthesis and layout
  (``tools/README.rst``, Hand-off views). No cell of the netlist times one
  output from another.
- The scan inputs and ``test_mode`` got no port buffer, and the repairs
  moved several port buffers towards their loads, so up to 12.8 fF of wire
  hung on the chip's driver in release 1.0, and 18 fF on the first layout
  with FAx1 barred. The view lumps that wire into the pin capacitance, and a
  scan input's hold at FF read 1.7 ps optimistic in release 1.0 and 4.0 ps
  on that layout. After the clock tree stage's repairs, every input whose
  loads lie more than 10 um from its pin now gets a BUFx2 at the pin
  (``flow/pin_buffers.tcl``), and no input net exceeds 2 fF.

The pin table under Block and outline names, in its column Pin cell, the one
cell that each pin meets inside the block. Every pin meets exactly one cell.
Inputs meet a buffer, an inverter or a hold buffer at the pin, and outputs
name their driver. The input pin capacitance that each view states is given
below by input group, together with the routed figure that it was held to.

On run 17 every group reads back. The timing-view writer now times each
input of a gate on its own, as sign-off and a chip-level timer in OpenSTA
do; where it took two inputs that carry one signal as switching together,
the slow view read the client inputs' hold 5.5 ps pessimistic on run 16.
Through the Liberty views of run 17 the client inputs' hold at SS reads
61.7 ps against 61.0 ps routed.

.. include:: view_readback.rst

In the repository each mode has one SDC file in ``constraints/``, which
sources the clock, port, reset, scan and crossing files beside it, and each
exception there gives its reason. The specification lists every exception
(Timing exceptions). ``flow.sdc`` is the layout's own set and is not a
mode.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 26 28

   * - Mode
     - File
     - ``test_mode``, ``scan_en``
     - Clocks
     - Exceptions
   * - ``func``
     - ``func.sdc``
     - 0, 0
     - ``clk_core``, ``clk_line``, ``clk_ring``
     - crossing bounds, reset inputs
   * - ``shift``
     - ``shift.sdc``
     - 1, 1
     - ``scan_clk``
     - the reset synchronizers' clears, capture selects
   * - ``capture``
     - ``capture.sdc``
     - 1, 0
     - ``clk_core``, ``clk_line``, ``scan_clk``
     - crossing bounds, reset inputs, capture selects, clock groups between
       the controller A and B domains

``make clock-report`` times each ``set_max_delay`` of the three modes on its
own and names the ``[[crossing]]`` entry of the sign-off configuration that
covers its worst path. On run 14 every bound holds at SS and FF. The
figures below are the worst setup slack of each bound. ``capture`` gives
those of ``func``, and ``shift`` those of ``capture`` for the capture
selects.

.. list-table::
   :header-rows: 1
   :widths: 30 14 9 11 11 25

   * - Bound
     - Modes
     - Limit
     - Slack, SS
     - Slack, FF
     - Crossing entry
   * - ``core_rst_n``, ``line_rst_n``, ``ring_rst_n`` to any register
     - func, capture
     - 1.00 ns
     - 263.9 ps
     - 592.0 ps
     - ``other/core_rst_n``
   * - transmit FIFO write pointer
     - func, capture
     - 1.00 ns
     - 838.6 ps
     - 916.3 ps
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
   * - transmit FIFO words
     - func, capture
     - 1.00 ns
     - 741.4 ps
     - 862.0 ps
     - ``qualified/u_tx_fifo.memory``
   * - transmit FIFO read pointer
     - func, capture
     - 1.28 ns
     - 1,132.6 ps
     - 1,203.9 ps
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
   * - receive FIFO write pointers
     - func, capture
     - 1.28 ns
     - 1,135.5 ps
     - 1,204.3 ps
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
   * - receive FIFO overflow toggles
     - func, capture
     - 1.28 ns
     - 1,131.5 ps
     - 1,203.3 ps
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
   * - receive FIFO words
     - func, capture
     - 1.28 ns
     - 877.2 ps
     - 1,072.3 ps
     - ``qualified/u_tx_fifo.memory``
   * - receive FIFO read pointers
     - func, capture
     - 1.00 ns
     - 821.4 ps
     - 908.6 ps
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
   * - ring enables, commit, commands, arm
     - func, capture
     - 1.00 ns
     - 830.5 ps
     - 913.8 ps
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
   * - calendar and group identifier
     - func, capture
     - 1.00 ns
     - 810.5 ps
     - 901.3 ps
     - ``qualified/u_config_registers.calendar``
   * - injection fields
     - func, capture
     - 1.00 ns
     - 691.9 ps
     - 843.4 ps
     - ``qualified/u_config_registers.calendar``
   * - status request
     - func, capture
     - 1.00 ns
     - 850.1 ps
     - 918.4 ps
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
   * - status acknowledge
     - func, capture
     - 1.00 ns
     - 844.6 ps
     - 921.3 ps
     - ``synchroniser/g_path[*].u_rx_fifo.overflow_toggle``
   * - status snapshot to the copies
     - func, capture
     - 1.00 ns
     - 778.8 ps
     - 888.5 ps
     - ``qualified/u_status_bridge.holding_status``
   * - capture selects
     - shift, capture
     - 1.00 ns
     - 686.6 ps
     - 831.9 ps
     - ``static/test_capture_core``

The reset inputs have the least margin, 263.9 ps at SS, on the path from
``core_rst_n`` to the write index of the client ingress. The
layout sees none of these bounds, because its own constraints take the
functional clocks as asynchronous groups.

The port budgets are given against the mean clock arrival at the block's own
port registers. The mode files in ``constraints/`` find that reference with
the sign-off command's SDC helper (``at_mean_arrival``), which they source
from its installation. The written files in ``build/views`` name the
reference register of each clock instead, so the chip reads them without
the helper.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 22 32

   * - Clock
     - Period
     - Pin (run 14)
     - Enters through
     - Clocks
   * - ``clk_core``
     - 1.000 ns
     - south, x = 138.540 um
     - controller A
     - every core register and the SRAMs
   * - ``clk_line``
     - 1.280 ns
     - north, x = 148.524 um
     - controller B
     - the line side of the three FIFOs and the line outputs
   * - ``clk_ring``
     - 10.0 ns
     - south, x = 39.948 um
     - the ring clock mux, in ``func`` only
     - ring node, configuration, status copies
   * - ``scan_clk``
     - 10.0 ns
     - south, x = 142.092 um
     - A, B and the ring clock mux
     - every chain in ``shift``, the ring domain in ``capture``

``clk_core``, ``clk_line`` and ``clk_ring`` are asynchronous to each other.
``clk_core`` and ``clk_line`` must run at their functional periods in every
mode, also in ``shift`` and ``capture``, because each controller samples
``scan_en`` on its functional clock and makes the capture pulses from it.
``clk_ring`` is unused while ``test_mode`` is 1.

Clock controllers
~~~~~~~~~~~~~~~~~

Controllers A and B stand side by side at the centre of the die (about
x = 140 and 145 um, y = 123 um in run 14), so each clock runs as a trunk on
M7 and M6 from its pin to the die centre and spreads from there. Each
controller is an SLVT ICG on the functional clock and an AO22 mux that
selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are both 1. The
gate's enable is 1 in ``func`` and the capture pulse enable in the test
modes. Its capture control is two flops that synchronize ``scan_en``, one
that holds its last value and a two-bit pulse window, all on the ungated
functional clock, with no reset and on no chain. The ring clock mux is an
AO22 selected by ``test_mode`` alone.

The chip balances its clocks against the arrival at the block's port
registers, which is also the reference of the port budgets. The Liberty
views carry the same latency in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - Clock
     - Mode
     - SS
     - TT
     - FF
     - Port skew, SS
   * - ``clk_core`` (1,341 port registers)
     - ``func``, ``capture``
     - 297.7 ps
     - 230.7 ps
     - 195.0 ps
     - 8.8 ps
   * - ``clk_line`` (1,145)
     - ``func``, ``capture``
     - 224.5 ps
     - 177.7 ps
     - 152.9 ps
     - 3.4 ps
   * - ``clk_ring`` (58)
     - ``func``
     - 137.6 ps
     - 105.9 ps
     - 88.8 ps
     - 1.3 ps
   * - ``scan_clk`` (4,658)
     - ``shift``
     - 296.6 ps
     - 229.4 ps
     - 193.3 ps
     - 18.4 ps
   * - ``scan_clk`` (58, ring domain)
     - ``capture``
     - 314.1 ps
     - 242.4 ps
     - 203.4 ps
     - 1.3 ps

Mean clock arrival at the port registers, from the sign-off ``clocks`` check
of run 14. The port skew is largest at FF for ``clk_line`` (3.8 ps), and at
SS for the others. Its limits are
50 ps on ``clk_core``, 64 ps on ``clk_line`` and 500 ps on the ring and scan
clocks.

Over all registers and SRAMs, the insertion delay stays under the 350 ps
target in every mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - Mode
     - Clock
     - SS, late arrival
     - FF, late arrival
     - Skew, SS and FF
   * - ``func``
     - ``clk_core``
     - 282.9 to 330.5 ps
     - 178.7 to 209.7 ps
     - 47.6 and 31.1 ps
   * - ``func``
     - ``clk_line``
     - 233.8 to 249.1 ps
     - 151.2 to 158.0 ps
     - 15.3 and 6.8 ps
   * - ``func``
     - ``clk_ring``
     - 149.3 to 151.8 ps
     - 92.5 to 94.7 ps
     - 2.5 and 2.2 ps
   * - ``shift``
     - ``scan_clk``
     - 282.9 to 342.0 ps
     - 177.5 to 215.7 ps
     - 59.1 and 38.2 ps
   * - ``capture``
     - ``scan_clk`` (ring)
     - 339.4 to 342.0 ps
     - 211.7 to 213.8 ps
     - 2.5 and 2.2 ps

Late arrivals from the earliest to the latest sink, with the 5% OCV derate,
from ``make clock-report`` on run 14. The eight SRAM clock pins are among the
``clk_core`` and ``shift`` sinks, and one of them is the earliest. Its load
comes from the SRAM's typical-only view, so the early end of those two rows
and their skew are estimates. ``capture`` gives the same ``clk_core`` and
``clk_line`` figures as ``func``. In ``shift`` the ten flops of the capture
control stay on the functional clocks, at 330.5 ps at most at SS. They are
clocked from the end of the trunk, not through the controllers, and in
``func`` they are the latest ``clk_core`` and ``clk_line`` sinks. On the
latest ``clk_core`` register behind controller A at SS (329.2 ps), 68.9 ps
lie between the pin and the clock input of controller A, 37.9 ps in the
controller and 222.5 ps in the tree, also from ``make clock-report`` on
run 14 (specification, Clock trees).

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port
registers (table above), with a minimum delay of zero. The constraints
drive every input with ``BUFx2_ASAP7_75t_R`` and load every output with
4 fF, and the chip's own drivers and loads must be no worse.

Hold at the inputs is met by the tree where it can be. The registers that
capture ``tm_in_data`` and ``tm_in_valid`` hang on branches of their own
and clock 12.0 to 27.5 ps before the mean at FF and 5.0 to 37.3 ps before
it at SS (run 17), so that a zero minimum delay meets their hold without
delay cells on most bits; 239 hold cells remain on that bus, against 1,018
in run 16. The other input registers clock within a few ps of the mean,
and their hold is met by delay cells inside the block (328 on the client,
line, ring and scan inputs in run 17, and 15 at ``tm_out_data``). The chip sees none of this beyond
the budgets, and its own minimum delays must stay at zero or above.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 16 22

   * - Ports
     - Edge
     - Clock
     - In and out
     - Modes
   * - ``line_rx_*``, ``line_tx_*``
     - north
     - ``clk_line``
     - 580 ps
     - ``func``, ``capture``
   * - ``s_axis_*``, ``m_axis_*``
     - south
     - ``clk_core``
     - 400 ps
     - ``func``, ``capture``
   * - ``tm_in_*``, ``tm_out_*``
     - west, east
     - ``clk_core``
     - 550 ps
     - ``func``, ``capture``
   * - ``ring_in_*``, ``ring_out_*``
     - south, west end
     - ``clk_ring``, ``scan_clk`` in ``capture``
     - 5 ns
     - ``func``, ``capture``
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - south, east end
     - ``clk_core``
     - 400 ps
     - ``func``, ``capture``
   * - ``scan_in[14]``, ``scan_out[14]``
     - south, east end
     - ``clk_line``
     - 400 ps
     - ``func``, ``capture``
   * - ``scan_in[15]``, ``scan_out[15]``
     - south, east end
     - ``clk_ring``, ``scan_clk`` in ``capture``
     - 400 ps
     - ``func``, ``capture``
   * - every data, ring, scan and reset port
     -
     - ``scan_clk``
     - 5 ns
     - ``shift``
   * - ``core_rst_n``, ``line_rst_n``, ``ring_rst_n``
     - south, north
     - none
     - 1.0 ns from the pin, no hold check
     - ``func``, ``capture``
   * - ``test_capture_core``, ``test_capture_line``
     - south, east end
     - none
     - 1.0 ns from the pin, no hold check
     - ``shift``, ``capture``
   * - ``test_mode``, ``scan_en``
     - south, east end
     - none
     - constant in each mode
     - every mode

The traffic-manager bus has exactly two register stages inside the block,
so ``tm_out`` follows ``tm_in`` by two ``clk_core`` cycles. The ring budget of
5 ns in and out splits the 10 ns period between two neighbouring blocks.

The written SDCs in ``build/views/constraints`` give every budget against
one reference register a clock (``-reference_pin``), the register whose
clock arrival lies nearest the mean over the port registers at that corner.
In run 14 these are:

.. list-table::
   :header-rows: 1
   :widths: 18 30 11 30 11

   * - Clock, modes
     - Reference register, SS
     - Arrival, SS
     - Reference register, FF
     - Arrival, FF
   * - ``clk_core``, ``func`` and ``capture``
     - ``u_protection_core.g_decoder[1].u_secded_decoder.flip[112]$_DFF_P_``
     - 268.3 and 317.0 ps
     - ``u_protection_core.stage_position[3]$_DFF_P_``
     - 171.9 and 199.6 ps
   * - ``clk_line``, ``func`` and ``capture``
     - ``g_path[0].u_rx_fifo.memory[5][65]$_DFFE_PP_``
     - 202.7 and 238.9 ps
     - ``g_path[0].u_rx_fifo.memory[3][23]$_DFFE_PP_``
     - 133.6 and 156.1 ps
   * - ``clk_ring``, ``func``
     - ``u_status_bridge.copy_count[25]$_DFFE_PP_``
     - 126.9 and 150.9 ps
     - ``u_config_registers.calendar[6]$_DFFE_PP_``
     - 79.8 and 93.5 ps
   * - ``scan_clk``, ``capture`` (ring domain)
     - the same as ``clk_ring``
     - 297.2 and 341.0 ps
     - the same as ``clk_ring``
     - 186.9 and 212.6 ps
   * - ``scan_clk``, ``shift``
     - ``u_status_bridge.holding_count[171]$_DFFE_PP_``
     - 272.5 and 317.7 ps
     - ``u_passthrough_bus.west_data[191]$_DFF_P_``
     - 173.9 and 199.5 ps

The arrivals are the early and late clock arrival at the register's clock
pin with the 5% OCV derate, from the sink list of ``make clock-report`` on
run 14. The same values stand as numbers in the budgets with which the view
read-back checks the Liberty views.

Timing of ``scan_en`` against the capture pulses is a window, which the
specification derives (Clocks, modes and resets). The fall of ``scan_en``
must reach every scan enable (SE) and clock gate test enable (TE) inside
the window, and its rise must come after the late capture edge. Times count
from the fall of ``scan_en`` at its pin, and the capture selects are taken to
change no later than that fall. For the ring window the window is the
5 ns that the sequence gives between the fall of ``scan_en`` and the ring
pulse, and the hold side counts from the rise of ``scan_en`` 5 ns after the
ring pulse. ``make clock-report`` gives on run 14:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Pins
     - Latest arrival, SS
     - Window, SS
     - Setup margin, SS and FF
     - Hold margin, SS and FF
   * - ``clk_core``, SE of 13,661 flops
     - 1,049.3 ps
     - 3,397.0 ps
     - 2,355.9 and 2,612.3 ps
     - 2,338.7 and 2,624.9 ps
   * - ``clk_core``, TE of 695 clock gates
     - 958.5 ps
     - 3,342.8 ps
     - 2,432.8 and 2,654.4 ps
     - 2,867.0 and 2,918.5 ps
   * - ``clk_core``, capture select at controller A
     - 292.9 ps
     - 2,475.8 ps
     - 2,184.3 and 2,105.6 ps
     -
   * - ``clk_line``, SE of 1,177 flops
     - 1,224.4 ps
     - 4,253.6 ps
     - 3,033.8 and 3,365.8 ps
     - 3,612.4 and 3,690.7 ps
   * - ``clk_line``, capture select at controller B
     - 299.9 ps
     - 3,035.0 ps
     - 2,736.5 and 2,652.4 ps
     -
   * - ``scan_clk`` (ring window), SE of 322 flops
     - 550.6 ps
     - 5,037.9 ps
     - 4,489.2 and 4,643.9 ps
     - 5,044.6 and 4,989.0 ps

Each column is the extreme over the pins of its row, so a margin need not
equal the window less the latest arrival. Every row comes from the run of
``make clock-report`` in the sign-off run of run 14, which had no clock gates
on ``clk_line``. The receive FIFO words have gates on ``clk_line`` since
then (specification, Clock gating), so their test enables must meet the
``clk_line`` window too.

Resets
------

Each domain has its own active-low reset pin. A reset is asserted at once,
asynchronously, and released through two flops of its domain, so the domain
leaves reset on the second rising edge of its clock after the pin rises.
``core_rst_n`` and ``line_rst_n`` each also reach the other side of the FIFOs
through a synchronizer and one more register of that side's clock, so either
one flushes all three FIFOs on both sides, one edge later on the other side. While ``test_mode`` is 1 the synchronizers are bypassed
and each pin drives its domain's reset directly.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Reaches
     - What a reset of this domain alone does
   * - ``core_rst_n``
     - ``clk_core``, and ``clk_line`` at the FIFOs
     - Empties the core buffers, clears the counters and the read pointer,
       and both paths lose lock. ``s_axis_tready`` falls at once and rises
       four core cycles after the reset ends. ``m_axis_tvalid`` and
       ``tm_out_valid`` are low from the second ``clk_core`` edge of the
       reset, so a beat can still transfer at the first. ``line_tx_*_valid``
       is low from the second ``clk_line`` edge (the third when the port
       falls within a register's setup time of the first edge). After the
       release the line stays idle for 24 ``clk_line`` cycles and the
       transmitter restarts with sequence 0, so the far end relocks. The ring registers are kept, and the core loads the
       calendar and group identifier from them again.
   * - ``line_rst_n``
     - ``clk_line``, and ``clk_core`` at the FIFOs
     - Flushes the FIFOs and drives both ``line_tx_*_valid`` low from the
       second ``clk_line`` edge of the reset. Both paths lose lock and the
       core keeps its state and waits, so only the transmit FIFO's content is
       lost. After the release the line stays idle for 24
       ``clk_line`` cycles, longer than a far end's no-valid timeout, so the
       far end relocks.
   * - ``ring_rst_n``
     - ``clk_ring``
     - Returns every register to its default, which disables every client
       and clears the protection commands, and drops a packet in progress.
       The core keeps the calendar and group identifier that it loaded last
       and sends idle blocks once the enables have fallen.

The interface document (Resets) gives the full behaviour. The specification
sets no minimum length for a reset pulse. By the RTL every synchronous reset
acts on the first rising edge of its clock, so a reset must stay low over at
least one rising edge of every clock that it reaches. That is 1.28 ns for
``core_rst_n`` and ``line_rst_n`` and 10 ns for ``ring_rst_n``. Only longer
pulses have been simulated, 20 cycles of its own clock for the core and line
resets and at least five ``clk_ring`` cycles for the ring reset.

Register ring
-------------

The eight blocks form one daisy chain. ``ring_out_data`` and
``ring_out_valid`` of one block drive ``ring_in_data`` and ``ring_in_valid``
of the next, the ring master drives the first block and reads the last. All
run on the chip's ``clk_ring``.

- A packet is three consecutive words with valid high: the header (bit 15
  response, bit 14 write, bits 13:8 hop count, bits 7:0 tag), the register
  address and the data. A cycle with valid low inside a packet cuts it.
- A node passes every word on two ``clk_ring`` cycles later. It carries out
  a request whose hop count is 0 and decreases any other, so the block at
  position ``n`` of the chain (0 next to the master) answers hop count
  ``n``. A response passes the other nodes unchanged.
- A packet's last word leaves the eighth block 16 ``clk_ring`` cycles after
  the master sent it. Packets may follow each other with no gap.
- A write takes effect at the fourth ``clk_ring`` edge of the node, counting
  the edge that samples the header as the first.
- A word that reaches a node in ring reset is dropped there, so the chip
  releases ``ring_rst_n`` of all eight blocks together, and the master sends
  the first word so that it is sampled at the third ``clk_ring`` edge after
  the release or later.
- ``ring_node`` frames packets without a reset, so ``ring_in_valid`` must be
  low for at least one ``clk_ring`` edge before the first packet after
  power-up.

Power
-----

The block's supply is an M8 and M9 mesh of 2 um straps. On M9, VDD has 11
and VSS 12 vertical straps over the full core height (y = 2.151 to
237.339 um), on a 25 um pitch for each net, VDD at x = 11.160 + 25k um and
VSS at x = 7.160 + 25k um. On M8, each net has 18 horizontal straps across
the core on a 12.5 um pitch, VDD at y = 16.660 + 12.5k um and VSS at
y = 12.660 + 12.5k um. M7 straps under the M9 straps carry the mesh down to
the M5 and M6 straps, the M1 and M2 rails and the SRAMs' M4 pins. The layout
has its VDD and VSS pins on the M9 straps, and the abstract adds every M8
strap as a pin, so the chip grid can land on either layer anywhere along
them (view read-back, Abstract).

Sign-off models the chip's supply as ideal feed points on the M9 straps,
listed in ``signoff/power_sources.toml``. There is one point a rail every 50
um along every second strap, 30 on VDD and 24 on VSS, offset by 25 um
between the nets, which stands for bumps at a 50 um pitch over the block.
``make power-sources`` writes the file from the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Power, workload activity, ``func``, SS (estimate)
     - 66.1 mW, of which 6.3 mW in the clock and 2.0 mW leakage
     - run 17, sign-off ``power``
   * - SRAM power within it (estimate)
     - 48.4 mW for eight, 2.05 mW an SRAM from their Liberty view and the
       4 mW an SRAM assumed on top
     - run 17, sign-off ``power``
   * - The block's own power, without the SRAMs (estimate)
     - 17.7 mW
     - run 17, sign-off ``goals``
   * - Static IR drop, VDD, SS (estimate)
     - 1.16% (7.29 mV of 0.63 V)
     - run 17, sign-off ``ir``
   * - Static IR drop, VSS, SS (estimate)
     - 1.37% (8.65 mV of 0.63 V)
     - run 17, sign-off ``ir``

The block's own power by cause, from ``make power-table`` on the sign-off
run of run 17 (``runs/17-release-1.2.rst`` has the clock networks by
domain):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Release 1.0.1 (run 14), mW
     - Release 1.1 (run 16), mW
     - Release 1.2 (run 17), mW
   * - Clock networks
     - 6.12
     - 6.25
     - 6.35
   * - Register clock pins
     - 6.09
     - 3.14
     - 3.14
   * - Register data, scan and state
     - 3.44
     - 3.54
     - 3.55
   * - Combinational logic and buffers
     - 6.42
     - 4.56
     - 4.47
   * - Hold cells
     - 1.23
     - 0.33
     - 0.20
   * - Total without the SRAMs
     - 23.30
     - 17.81
     - 17.71

Release 1.1 gates the clock pin of each SRAM on its ``ce_in``. The SRAMs'
Liberty power fell from 22.78 to 16.43 mW with it, but that figure rests on
the clock-pin energy of the SRAM's abstract view, which is not trusted, so
the chip should budget the SRAMs as before.

Power and the drop are judged at SS (0.63 V), where the requirements state
every target, and not at the typical corner. The worst drop of each rail
lies at a hold buffer at (95.2, 115.3) um on VDD and at a tree buffer at
(188.8, 204.1) um on VSS (run 17).

The specification's limit of 3% a rail (Floorplan) is the block's share of
the drop, measured from the feed points down to the cells. The drop of the
chip's grid, bumps and package up to the feed points adds to it and belongs
to the chip's budget. The specification does not state the chip's total, so
the share cannot be given as a fraction of it. The SRAM model is an abstract
with a typical-only view (0.7 V) and no trusted power, so the power and IR
figures rest on the assumption of 4 mW an SRAM and are estimates. The
activity comes from a simulation without cell delays, so glitch power is
left out.

DFT
---

Every flop except the 20 of the controllers' capture control and the reset
synchronizers is an SDFH scan flop. There are sixteen chains, each inside
one clock domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Chains
     - Domain
     - Length (run 14)
     - Clocked in ``shift`` and ``capture``
   * - 0 to 13
     - core
     - 976, or 975 for chains 0, 4 and 9
     - ``scan_clk`` through A, then ``clk_core`` pulses from A
   * - 14
     - line
     - 1,177
     - ``scan_clk`` through B, then ``clk_line`` pulses from B
   * - 15
     - ring
     - 322
     - ``scan_clk`` through the ring mux, one ``scan_clk`` pulse in the
       ring window

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, 15,160 flops in all.
SDFH has only QN, so every stage inverts, and chain 14, of odd length,
returns its input inverted. The layout writes the order of every chain,
flop by flop, into ``scan_chain_order.txt`` beside the final netlist. The
chains are stitched by location and ordered again along the clock tree, so
their lengths and order change with every layout. ``scan_en`` drives the scan enables and the test enables of the
functional clock gates through a buffer tree. ``scan_out`` is driven by a
buffer.

Each capture window takes one domain. The core and line windows take the
pulses of their controllers while ``scan_clk`` stays low, so there the ring
flops act as static sources. The ring window takes one ``scan_clk`` pulse
through the ring mux while neither controller pulses, and captures the 322
flops of chain 15 and the two stages of the ring reset synchronizer.

Programming sequence
~~~~~~~~~~~~~~~~~~~~

The chip drives the functional start, and the tester drives the test modes
through the chip's test access. Pin names are the block's. Counts are rising
edges of the named clock, and "late" means one edge more when a synchronizer
resolves late.

**Functional start**

.. list-table::
   :header-rows: 1
   :widths: 6 36 58

   * - Step
     - Pins or ring writes
     - Timing
   * - 1
     - ``test_mode``, ``scan_en``, ``test_capture_core``,
       ``test_capture_line`` and ``scan_clk`` at 0
     - held for the whole functional mode
   * - 2
     - ``clk_core``, ``clk_line`` and ``clk_ring`` running, with
       ``core_rst_n``, ``line_rst_n`` and ``ring_rst_n`` at 0
     - each reset low over at least one rising edge of every clock that it
       reaches (see Resets)
   * - 3
     - ``ring_rst_n`` to 1, in all eight blocks together
     - the ring domain leaves reset at the second ``clk_ring`` edge, and the
       first packet word may be sampled at the third
   * - 4
     - ``line_rst_n`` and ``core_rst_n`` to 1, in either order
     - each domain leaves reset at the second edge of its clock.
       ``s_axis_tready`` rises four ``clk_core`` cycles after the core reset
       ends, and the first POH is built in the fourth cycle
   * - 5
     - write ``CALENDAR_0``, ``CALENDAR_1``, ``CALENDAR_2`` (0x04 to 0x06)
       and ``GROUP_ID`` (0x07)
     - one packet of three ``clk_ring`` cycles each, the same values as the
       far end
   * - 6
     - write ``CALENDAR_COMMIT`` (0x03) to 1, then to 0
     - the core loads the calendar and group identifier at the third
       ``clk_core`` edge after the register rises (late: fourth)
   * - 7
     - write ``CLIENT_ENABLE`` (0x02)
     - the core sees the enables at the second ``clk_core`` edge after the
       register changes (late: third), and each acts at its client's next
       first beat
   * - 8
     - read ``PATH_STATUS`` (0x10) until bit 4 (aligned) is 1
     - each path locks on two good POHs 1,024 positions apart once the far
       end sends, and the path that locks second is held for a lap of its
       buffer (5.24 us) before the paths are aligned (specification,
       Aligner)

The order of steps 3 and 4 is free. A core that leaves reset before the ring
is programmed loads the defaults, which leave every slot unused, and the
commit of step 6 loads the programmed values. Later changes of the calendar
or the group identifier are made with the clients concerned disabled, then
committed, then enabled again.

**Entry to scan shift**

.. list-table::
   :header-rows: 1
   :widths: 6 36 58

   * - Step
     - Pins
     - Timing
   * - 1
     - ``scan_clk`` and ``scan_en`` at 0, ``clk_core`` and ``clk_line``
       running
     - the functional clocks run until the tester leaves the test modes
   * - 2
     - ``test_mode`` to 1
     - while ``scan_en`` is 0. Each controller's gate closes at the next low
       phase of its clock, so a pulse in progress ends whole. The ring mux
       moves from ``clk_ring`` to ``scan_clk`` at once, so ``test_mode``
       rises while ``clk_ring`` is low or stopped, or the ring domain takes
       a cut pulse, which the load then overwrites
   * - 3
     - ``scan_en`` to 1
     - at least one ``clk_line`` period (1.28 ns) after ``test_mode``, while
       ``scan_clk`` is low. The simulation waits 10 ns
   * - 4
     - 1,177 ``scan_clk`` pulses at 10 ns, 50% duty
     - ``scan_in`` changes while ``scan_clk`` is low, and ``scan_out`` is read
       after the falling edge and before the next rising edge. 1,177 is the
       longest chain (chain 14, run 14), so one load fills every chain and
       the shorter ones take their first bits as padding

While ``test_mode`` is 1 the reset pins act at once. They are held at 1
through shift and through every capture window unless a pattern sets them,
and never change inside a window. The functional data inputs are set during
the load and held through the window.

**Capture in the core or line domain**

.. list-table::
   :header-rows: 1
   :widths: 6 36 58

   * - Step
     - Pins
     - Timing
   * - 1
     - ``test_capture_core`` 1 and ``test_capture_line`` 0 for the
       ``clk_core`` domain, 0 and 1 for the ``clk_line`` domain
     - set while ``scan_en`` is 1, during the load, and held until
       ``scan_en`` has risen again
   * - 2
     - the last load pulse of ``scan_clk``
     -
   * - 3
     - ``scan_en`` to 0
     - while ``scan_clk`` is low, inside the specification's ``scan_en``
       window (Clocks, modes and resets). ``scan_clk`` stays low until
       step 5
   * - 4
     - none: the selected controller gives its two pulses
     - the launch pulse at the fourth rising edge of the functional clock
       after ``scan_en`` falls and the capture pulse at the fifth (late:
       fifth and sixth), one functional period apart, each with a whole
       high phase. The three edges before them pass no pulse, and the other
       controller gives none
   * - 5
     - ``scan_en`` to 1
     - no earlier than the specification's minimum after its fall (Clocks,
       modes and resets), while ``scan_clk`` is low
   * - 6
     - 1,177 ``scan_clk`` pulses
     - unload, overlapped with the next pattern's load

The two domains are never captured in one window, because the capture
constraints declare their clocks as unrelated.

**Capture in the ring domain**

.. list-table::
   :header-rows: 1
   :widths: 6 36 58

   * - Step
     - Pins
     - Timing
   * - 1
     - ``test_capture_core`` and ``test_capture_line`` at 0
     - set while ``scan_en`` is 1, during the load, and held until
       ``scan_en`` has risen again. Neither controller then opens its gate
   * - 2
     - the last load pulse of ``scan_clk``
     -
   * - 3
     - ``scan_en`` to 0
     - while ``scan_clk`` is low
   * - 4
     - one ``scan_clk`` pulse, 5 ns high
     - rising at least 10 ns after the last load pulse rose and at least
       5 ns after ``scan_en`` fell (specification, Clocks, modes and
       resets). The ring registers take their functional inputs, and
       neither controller gives a pulse
   * - 5
     - ``scan_en`` to 1
     - after the ring pulse has fallen, while ``scan_clk`` is low
   * - 6
     - 1,177 ``scan_clk`` pulses
     - unload, overlapped with the next pattern's load. Chain 15 shows its
       captured state at ``scan_out[15]`` in the first 322 of them

``scan_en`` reaches the ring flops through its buffer tree without a
synchronizer, so the 5 ns must cover its fall at every SE pin. On run 14
the ring pulse must follow the fall by 510.8 ps at SS and 356.1 ps at FF
(``make clock-report``, see Port budgets). The 10 ns from the last load
pulse are the period at which the capture constraints time the ring
domain.

**Return to functional mode**

.. list-table::
   :header-rows: 1
   :widths: 6 36 58

   * - Step
     - Pins
     - Timing
   * - 1
     - ``test_capture_core`` and ``test_capture_line`` to 0, then
       ``scan_en`` to 0
     - after the last unload, with ``scan_clk`` low. With no select high the
       fall of ``scan_en`` gives no pulse
   * - 2
     - ``core_rst_n``, ``line_rst_n``, ``ring_rst_n`` to 0
     - they act at once through the bypass and clear the synchronizers
   * - 3
     - ``test_mode`` to 0
     - with the resets still low. Each controller's gate opens at the next
       low phase of its clock, so the first functional pulse is whole. A
       ``clk_ring`` pulse cut at the ring mux falls inside the ring reset
   * - 4
     - functional start from step 3
     - the resets stay low over at least one rising edge of every clock they
       reach after ``test_mode`` falls, because the domains take no clock
       edge in ``capture`` and the resets act only from then on. The ring
       registers are back at their defaults, so the ring is programmed
       again

The resets are needed because the last unload leaves every register at a
shifted value.

**Forbidden**

- Both capture selects at 1. The block then pulses only ``clk_core``, which
  keeps the two domains apart, but no ``clk_line`` capture takes place.
- ``scan_en`` changing while ``scan_clk`` is high. The controllers' muxes
  would cut the ``scan_clk`` pulse in the core and line domains.
- ``test_mode`` changing while ``scan_en`` is 1. The muxes would switch under
  a running functional clock and cut its pulse.
- A ``scan_clk`` pulse in a core or line window, or in any window with a
  capture select at 1. The ring domain would then be captured together
  with a controller's domain.
- A capture select, reset or data input changing inside a window.
- Stopping ``clk_core`` or ``clk_line`` while ``test_mode`` is 1, since the
  controllers then see no fall of ``scan_en``.
- In functional mode, ``scan_en`` at 1, which opens every functional clock
  gate through its test enable.

**Simulation of the sequence**

``make capture-sim`` runs this sequence on the routed netlist, zero delay
and four-state from X. It watches one register clock pin on every leaf
clock net, every SRAM clock pin, the gate and clock outputs of both
controllers, and every register of the ring domain, which it finds from the
chain order and the clock trace of the netlist. It releases the resets ring
first, runs 40 ns in functional mode, enters shift, and makes a
``clk_core`` window, a ``clk_line`` window and a ring window, each after a
whole load of the longest chain. Then it adds a fourth window with both
capture selects at 1, which the sequence forbids (see Forbidden). This
window is not part of the programming sequence. The simulation adds it
after the sequence's own windows to show that controller B stays off and
only ``clk_core`` pulses. It then unloads and returns to functional mode
with the resets held. It does not program the ring, and it changes the mode
pins while ``clk_ring`` is low, so the cut ring pulse of step 2 of the entry
is not simulated.

It passes when every pulse has whole high and low phases, every ungated
leaf takes a pulse at each port clock edge in functional mode, the selected
domain takes exactly two pulses one period apart starting at the fourth
edge after ``scan_en`` falls, and no other domain pulses. Each controller's
gate and clock outputs must move in its own windows only, with four edges
there. In the ring window every ring leaf must take the one ``scan_clk``
pulse. Before the pulse every ring register must have SE at 0 and a known D,
and after it every one must hold the value that its D pin had, compared bit
by bit. The unload that follows must show that state at ``scan_out[15]``,
one bit a shift.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Result on the netlist of run 14
     - Value
   * - Leaf clock pins watched
     - 1,107 (218 core ungated with the 8 SRAMs, 842 core gated, 32 line,
       15 ring)
   * - ``scan_clk`` pulses at every leaf
     - 5,885 (five loads of 1,177)
   * - Capture pulses, at functional edges 4 and 5 in the core and line
       windows and at the ring pulse
     - 1,063
   * - Functional pulses, before entry and after return
     - 27,883
   * - Ring registers compared after the ring pulse
     - 324 (322 on chain 15 and the two ring reset synchronizer stages),
       none wrong
   * - Ring registers changed by the ring pulse
     - 20
   * - ``scan_out[15]`` bits compared in the unload
     - 322, none wrong
   * - Controller edges in the ring window
     - 0 at the gate and clock outputs of A and B
   * - Errors
     - 0

``make capture-sim`` in the sign-off run of run 14, 70 seconds on two
threads. In the core and line windows every ungated ``clk_core`` leaf and
all eight SRAM clock pins, or all 32 ``clk_line`` leaves, took exactly the
two pulses, at 1.000 ns and 1.280 ns apart, and the other domains none. In
the ring window all 15 ring leaves took the one pulse, 10.2 ns after the
fall of ``scan_en`` and 20.0 ns after the last load pulse, and ``scan_en``
rose 14.8 ns after the pulse fell.

The load is random, and most ring registers are configuration registers
and status copies that change only on a register write or a status
handshake, so the pulse changed 20 of the 324. For the others the compare
cannot tell a missing pulse, which the watch on their leaf net shows
instead. 168 had a scan input unlike D, so for those the compare also tells
a scan enable left high, which the SE check before the pulse shows for
every one.

Each of these made it fail on the netlist of run 12, in copies of the
project. They have not been repeated on run 14, whose leaf counts differ:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Fault
     - Printed
   * - the planted fault ``capture_window_held`` (controller A's pulse
       window never empties)
     - ``core pulse 3:`` in windows 1 and 4, and 53 edges at each output of
       controller A there
   * - the planted fault ``ring_window_gate_open`` (controller B's gate
       enable tied high)
     - 46 or 47 edges at each output of controller B in every window, the
       ring window included
   * - the planted fault ``ring_scan_enable_high`` (SE of
       ``u_status_bridge.copy_count[138]`` tied high)
     - ``SE 1 and D 0 before the ring pulse`` for that register
   * - a bench copy that gives no ring pulse
     - 0 pulses at all 16 ring leaves, 23 registers wrong after the window
       and 23 wrong bits at ``scan_out[15]``
   * - the clock pin of ``u_ring_node.packet_address[0]`` tied low
     - the probe list refuses it (``is listed in ring but clocked from
       None``) and the simulation does not start

On the netlist of run 09, a copy with controller A's gate enable taken from
the wrong net, and a bench copy that raises ``scan_en`` together with
``test_mode``, each made the earlier bench fail.

Sign-off and open items
-----------------------

Release 1.3 is judged by its own configuration, ``ranchi_mta-eco1``, with
the same locked limits as the block's. In run 18 it gave SIGNOFF PASS in its record run (31 checks), with
the ``frozen`` check holding the ECO's database to release 1.2's ports,
pins, pin order, outline, clock trees, placement and M8 and M9. The items
below still describe run 14's layout where they name it; the ECO changed
none of them.


Run 14 gives SIGNOFF PASS: 30 checks pass, and four (frozen, antenna,
levels, record) do not apply to this block. The own checks of ``make
signoff`` pass on the same layout (latency, scan shift, X check, capture
simulation, clock report, targets, pin order). The worst setup slack is
+81.1 ps (``func`` and ``capture`` at SS, from the aligner's read pointer
to its distance register) and the worst hold slack +6.7 ps (``shift`` at
FF, from ``line_rx_working_data[23]`` into the working receive FIFO). At FF
the worst hold slack is +10.4 ps in ``func`` and in ``capture``, and
neither path touches an SRAM.

What run 14 leaves open or estimated:

- DRC ran on 140 of the 696 windows of the die, with no violation there.
  79,520 markers lie in 15 rules that stock blocks break too and are not
  judged. LVS traced the metal to the cells' pins without device
  extraction, because ASAP7 has no LVS deck.
- Equivalence of the routed netlist to the RTL rests on random cycles (64
  runs of 20,000 cycles) for 285 of 46,679 compare points, 17 in the
  SEC-DED encoders and 268 in the decoders. It compares the block with
  ``scan_en`` and ``test_mode`` at 0 and leaves out ``scan_out``, so the
  test modes rest on the scan shift and capture simulations.
- Timing through the SRAMs uses a typical-only view, and their power is the
  4 mW an SRAM assumed above, so SRAM paths, power and IR drop are estimates.
- The Liberty views model the functional mode only.
- The ring window of ``make capture-sim`` takes one random pattern, which
  changes 20 of the 324 ring registers (see Simulation of the sequence).

What these notes could not settle:

- The specification gives no minimum reset pulse and no total IR budget of
  the chip, so the block's share of it is stated only as 3% a rail.
- The capture simulation is zero delay. It cannot show the late resolution
  of a synchronizer, and the timing of ``scan_en`` against the pulses rests
  on the specification's window and the margins under Port budgets, not on
  this simulation.
- The chain order file is written beside the final netlist but is not among
  the files that ``make views`` writes.
