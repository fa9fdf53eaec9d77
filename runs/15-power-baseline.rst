15 Power baseline of release 1.0.1
==================================

Before any change for power we took the sign-off's power of run 14 apart by
cause. Run 14 is the layout of commit b891187, which release 1.0.1 hands
over. Its sign-off gives 78.08 mW at SS in ``func`` with the workload
activity of the testbench (``+test=workload``). Of that, 54.78 mW belong to
the eight SRAMs, and 32 mW of those are the specification's assumption of
4 mW an SRAM on top of their Liberty view. The block's own share is
23.30 mW. All figures below are estimates, because they rest on the SRAM's
abstract view and on an activity without cell delays (integration notes,
Power).

How the table is made
---------------------

The command is ``make power-table`` at commit 9e8b018, on a copy of run 14's
sign-off folder::

  make power-table POWER_SIGNOFF=build/run14 POWER_NETLIST=build/run14/6_final.v \
    POWER_SPEF=build/run14/parasitics/SS.spef

The folder holds the sign-off's power of every instance
(``power/instances.tsv``), its clock and register groups (``power/clocks.log``),
its port loads and SRAM view, the workload activity of every pin, the report
and the SS parasitics that sign-off extracted. The target runs in three steps:

#. ``make enable-probe`` runs the workload in the simulator on the RTL of this
   checkout, which is that of b891187, with ``tests/power/enable_probe.sv``
   wrapped around the testbench (see Enables below).
#. ``scripts/power_split.tcl`` is a second OpenSTA session on the sign-off's
   inputs. It first writes the power of every instance again. It then keeps
   the duty of every data pin of every register and SRAM, sets its toggle
   rate to zero and writes the power of those cells once more. Only the clock
   pin then draws internal power, with the Liberty states that the duties
   give, so the second figure is the clock pin's share of each register.
#. ``scripts/power_table.py`` groups the instance file and writes the tables
   below to ``build/power_table/power_table.rst``. The tables in this record
   are that output as written.

The script sorts every instance into one group:

- Clock network: the cells that sign-off counts as clock cells in ``func``
  (an output that carries a clock), and the buffers of ``scan_clk``, which
  sign-off counts as logic because ``scan_clk`` is idle in ``func``. Each
  cell takes the domain of the port that its clock comes from, traced
  through buffers, clock gates and the controllers' muxes.
- Register clock pins: the clock-pin power of the second step. A register is
  gated when a functional clock gate lies between it and its controller.
- Register data, scan and state: the rest of each register's power, with
  all register leakage.
- Combinational logic: each cell goes to the units whose register, SRAM or
  clock gate inputs lie in its fanout cone, split equally where there are
  several (0.77 mW of the 6.15 mW). A cell whose cone reaches only ports
  takes the units of the registers in its fan-in. Cones that end only on
  scan enable pins form the row ``scan enable``.
- Hold buffers (instances ``hold*``) on their own, by the same rule.
- A unit is the first level of the instance name. ``g_path[0]`` and
  ``g_path[1]`` are split into their FIFO and demapper, and
  ``u_protection_core`` into its buffers, decoders, aligner and selector.

The script fails unless all of the following hold on its inputs:

- The instance file has its six columns, each row's parts add up to its
  total, and the file with 4 mW an SRAM gives the report's ``power_mw``,
  ``macro_power_mw`` and its internal, switching and leakage figures.
- The second session gives the instance file's power to 0.5%. With the
  sign-off's SS parasitics it gave 46.0785 mW against 46.0785 mW, and no
  instance differs by more than 1 nW. With the flow's own
  ``6_final.spef`` it gave 0.7% more, which fails, so the target takes the
  sign-off's SPEF.
- The groups add up to the report's ``power_mw``.
- The clock pins of three idle ungated, three busy ungated and three gated
  registers agree to 2% with the Liberty energy of the CLK pin, weighted by
  the states that the duties of D, SE, SI and QN give, at the session's
  slews and the clock rate of the activity. They agree to 0.01% (table
  below). The SRAM clock pins agree with 1.345 pJ an edge times 2e9 edges
  per second.
- Every bank of the probe exists in the netlist on the same clock. Every
  gated bank's enable is high in the same share of edges as its gated clock
  toggles in the sign-off's activity, and no bank's Q changes more often
  than its enable is high, both to 2 points.

Each check but the sum of the groups, which takes the same instances, was
seen to fail once, on copies of the inputs in ``build/bad``:

.. code-block:: text

  POWER TABLE FAIL: build/bad/missing/power/instances.tsv: the columns are ['instance',
    'cell', 'internal_w', 'switching_w', 'leakage_w'], not ['instance', 'cell',
    'internal_w', 'switching_w', 'leakage_w', 'total_w']
  POWER TABLE FAIL: the instance file gives 78.080031 mW for power_mw, the report
    78.078491 mW
  POWER TABLE FAIL: the clock-pin session gives 46.395 mW, +0.69% from the sign-off's
    46.078 mW
  POWER TABLE FAIL: g_path[0].u_path_demapper.bip_parity[0]$_DFFE_PP_: the clock-pin
    session gives 1030.7 nW, the Liberty energy 937.0 nW
  POWER TABLE FAIL: the probe's bank u_tx_fifo.storage has no register in the netlist
  POWER TABLE FAIL: the probe disagrees with the sign-off's activity:
    u_protection_core.g_buffer[1].u_delay_buffer.rd_word has its enable high in 34.00%
    of edges and its gated clock 30.14%
  POWER TABLE FAIL: the probe disagrees with the sign-off's activity:
    u_passthrough_bus.out_data changes at 50.0% of edges, its enable is high at 40.0%
  ENABLE PROBE FAIL: the bench run did not pass
  POWER SPLIT FAIL: cannot read build/run14/nothing.spef

In turn: the instance file without its last column; one register of the
pass-through bus with its internal power doubled and its total to match;
the flow's SPEF; one register's clock pin raised by 10%; a bank renamed in
the probe's log; a gated bank's and an ungated bank's enable-low count
changed in the log; the probe run with an unknown test; a missing SPEF.

Power by cause
--------------

Every instance of the instance file lies in exactly one group:

.. csv-table::
   :header: "Group", "Instances", "Internal and switching, mW", "Leakage, mW", "Total, mW"

   "Clock network, clk_core", "1,359", "5.191", "0.370", "5.561"
   "Clock network, clk_line", "52", "0.522", "0.012", "0.533"
   "Clock network, clk_ring", "22", "0.020", "0.004", "0.023"
   "Clock network, scan_clk", "11", "0.000", "0.003", "0.003"
   "Register clock pins, ungated", "6,418", "5.637", "0.000", "5.637"
   "Register clock pins, gated", "8,762", "0.457", "0.000", "0.457"
   "Register data, scan and state", "15,180", "3.054", "0.386", "3.440"
   "Combinational logic and buffers", "29,417", "6.145", "0.274", "6.419"
   "Hold buffers", "4,437", "1.189", "0.036", "1.225"
   "SRAMs, Liberty view", "8", "21.749", "1.031", "22.780"
   "SRAMs, 4 mW each (specification)", "8", "32.000", "0.000", "32.000"
   "Fill, decap and tap cells", "142,686", "0.000", "0.000", "0.000"
   "Total", "208,360", "75.963", "2.116", "78.078"
   "Sign-off ``power_mw``", "", "", "", "78.078"
   "Residual", "", "", "", "5.3e-07"

The same groups against the report's own figures:

.. csv-table::
   :header: "Sign-off figure", "Report, mW", "Groups above", "Sum, mW"

   "``clock_power_mw``", "6.118", "clock networks of clk_core, clk_line, clk_ring", "6.118"
   "``sequential_power_mw``", "9.534", "register clock pins and data", "9.534"
   "``combinational_power_mw``", "7.647", "combinational, hold and the scan_clk tree", "7.647"
   "``macro_power_mw``", "54.780", "SRAMs", "54.780"
   "``power_mw - macro_power_mw``", "23.298", "all but the SRAMs", "23.298"

The clock is half of the block. The clock network takes 6.12 mW and the
register clock pins another 6.09 mW, together 12.2 mW of the 23.30 mW. Most
of the network's power lies in the 562 leaf buffers of ``clk_core``
(3.77 mW), which drive the clock wires and pins of the registers. The 6,418
ungated registers draw 5.64 mW at their clock pins and the 8,762 gated ones
0.46 mW.

The pass-through bus is the largest unit, although it does no work of the
block. Its 1,026 registers take 0.96 mW at their clock pins and 1.03 mW in
their data, the repeaters and port buffers along its 513 wires 2.29 mW, and
the hold buffers on its paths 0.95 mW, about 5.2 mW in all.

Leakage is 2.12 mW. Half of it is the SRAMs' Liberty leakage. The 1,922
SLVT cells leak 0.42 mW, 0.39 mW of it in the 1,444 cells of the clock
trees and their gates, against 0.67 mW for the 48,110 LVT cells.

Clock trees and register clock pins
-----------------------------------

The clock network by domain and part. The buffers of ``scan_clk`` only leak
in ``func``:

.. csv-table::
   :header: "Clock", "Part", "Cells", "Internal and switching, uW", "Leakage, uW"

   "clk_core", "trunk and tree buffers", "100", "681.9", "23.7"
   "clk_core", "leaf buffers", "562", "3769.6", "124.1"
   "clk_core", "controller", "2", "6.9", "0.5"
   "clk_core", "clock gates", "695", "732.5", "222.0"
   "clk_line", "trunk and tree buffers", "16", "125.3", "2.9"
   "clk_line", "leaf buffers", "34", "391.0", "8.2"
   "clk_line", "controller", "2", "5.6", "0.5"
   "clk_ring", "trunk and tree buffers", "6", "7.1", "1.6"
   "clk_ring", "leaf buffers", "15", "12.3", "1.8"
   "clk_ring", "controller", "1", "0.4", "0.1"
   "scan_clk", "trunk and tree buffers", "8", "0.0", "2.5"
   "scan_clk", "leaf buffers", "3", "0.0", "0.8"

The register clock pins by unit, gated and ungated, beside the unit's clock
gates and the rest of its registers' power:

.. csv-table::
   :header: "Clock", "Unit", "Clock gates", "Gates, uW", "Gated registers", "Their clock pins, uW", "Ungated registers", "Their clock pins, uW", "Register data, uW"

   "clk_core", "``u_passthrough_bus``", "0", "0.0", "0", "0.0", "1,026", "961.6", "1034.3"
   "clk_core", "``u_decoder_66b``", "0", "0.0", "0", "0.0", "585", "562.0", "131.5"
   "clk_core", "``u_tx_fifo``", "0", "0.0", "0", "0.0", "545", "513.2", "39.1"
   "clk_core", "``u_status_bridge``", "0", "0.0", "0", "0.0", "363", "375.6", "0.3"
   "clk_core", "``g_path[0].u_path_demapper``", "0", "0.0", "0", "0.0", "393", "375.0", "102.9"
   "clk_core", "``g_path[1].u_path_demapper``", "0", "0.0", "0", "0.0", "393", "374.6", "105.1"
   "clk_core", "``u_protection_core.u_aligner``", "0", "0.0", "0", "0.0", "205", "205.1", "9.9"
   "clk_core", "``u_calendar_mapper``", "0", "0.0", "0", "0.0", "211", "201.2", "70.6"
   "clk_core", "``u_client_ingress``", "0", "0.0", "0", "0.0", "197", "188.7", "38.7"
   "clk_core", "``u_protection_core.g_buffer[0].u_delay_buffer``", "14", "45.8", "307", "108.4", "69", "69.1", "111.3"
   "clk_core", "``u_rate_adapter``", "529", "649.2", "5,280", "35.8", "135", "134.8", "527.2"
   "clk_core", "``u_protection_core.g_buffer[1].u_delay_buffer``", "16", "50.1", "307", "96.3", "69", "68.6", "118.3"
   "clk_core", "``u_client_egress``", "132", "188.1", "2,336", "39.2", "122", "118.1", "393.3"
   "clk_core", "``u_encoder_66b``", "0", "0.0", "0", "0.0", "159", "156.2", "39.3"
   "clk_core", "``u_protection_core.u_path_selector``", "0", "0.0", "0", "0.0", "160", "152.9", "57.0"
   "clk_core", "``u_config_sync``", "0", "0.0", "0", "0.0", "94", "99.6", "0.1"
   "clk_core", "``u_protection_core.g_decoder[0].u_secded_decoder``", "2", "11.4", "266", "97.8", "0", "0.0", "39.9"
   "clk_core", "``u_protection_core.g_decoder[1].u_secded_decoder``", "2", "10.0", "266", "79.2", "0", "0.0", "44.8"
   "clk_core", "``u_calendar_demapper``", "0", "0.0", "0", "0.0", "78", "74.4", "40.9"
   "clk_core", "``u_protection_core``", "0", "0.0", "0", "0.0", "55", "53.4", "11.4"
   "clk_core", "``g_path[1].u_rx_fifo``", "0", "0.0", "0", "0.0", "20", "19.1", "7.1"
   "clk_core", "``g_path[0].u_rx_fifo``", "0", "0.0", "0", "0.0", "20", "19.1", "7.0"
   "clk_core", "``u_clock_controller_a``", "0", "0.0", "0", "0.0", "5", "5.0", "0.0"
   "clk_core", "``u_core_reset_sync``", "0", "0.0", "0", "0.0", "2", "2.1", "0.0"
   "clk_core", "``u_line_reset_core_sync``", "0", "0.0", "0", "0.0", "2", "2.1", "0.0"
   "clk_line", "``g_path[0].u_rx_fifo``", "0", "0.0", "0", "0.0", "547", "402.0", "43.3"
   "clk_line", "``g_path[1].u_rx_fifo``", "0", "0.0", "0", "0.0", "547", "401.9", "42.6"
   "clk_line", "``u_line_transmitter``", "0", "0.0", "0", "0.0", "67", "49.4", "29.9"
   "clk_line", "``u_tx_fifo``", "0", "0.0", "0", "0.0", "16", "11.7", "7.7"
   "clk_line", "``u_clock_controller_b``", "0", "0.0", "0", "0.0", "5", "3.9", "0.0"
   "clk_line", "``u_line_reset_sync``", "0", "0.0", "0", "0.0", "2", "1.7", "0.0"
   "clk_line", "``u_core_reset_line_sync``", "0", "0.0", "0", "0.0", "2", "1.7", "0.0"
   "clk_ring", "``u_status_bridge``", "0", "0.0", "0", "0.0", "188", "19.4", "0.2"
   "clk_ring", "``u_config_registers``", "0", "0.0", "0", "0.0", "77", "8.0", "0.0"
   "clk_ring", "``u_ring_node``", "0", "0.0", "0", "0.0", "57", "5.9", "0.3"
   "clk_ring", "``u_ring_reset_sync``", "0", "0.0", "0", "0.0", "2", "0.2", "0.0"

The gates of a unit are those whose registers are mostly in it, copies of
the tree builder included. ``u_rate_adapter`` has 529 of the 695 gates, and
their 0.65 mW is more than its 5,280 gated registers draw at their clock
pins. The register data column shows what gating leaves: the rate
adapter's registers draw 0.53 mW in their data, mostly because the D pin of
every entry follows the write bus whether the entry is clocked or not.

The split checked against the Liberty energy of the CLK pin on nine
registers. For the idle ones the sign-off's own figure is the clock pin
alone:

.. csv-table::
   :header: "Register", "Cell", "Kind", "Clock edges, M/s", "CLK energy per cycle, fJ", "Liberty, nW", "Clock-pin session, nW", "Sign-off, internal and switching, nW"

   "``g_path[0].u_path_demapper.abort_word$_DFF_P_``", "SDFHx1_ASAP7_75t_L", "ungated, idle", "1000.0", "1.034", "1034.5", "1034.5", "1034.5"
   "``g_path[0].u_path_demapper.bad_count[0]$_DFFE_PP_``", "SDFHx1_ASAP7_75t_L", "ungated, idle", "1000.0", "1.026", "1026.1", "1026.1", "1026.1"
   "``g_path[0].u_path_demapper.bad_count[1]$_DFFE_PP_``", "SDFHx1_ASAP7_75t_L", "ungated, idle", "1000.0", "1.035", "1035.0", "1035.0", "1035.0"
   "``g_path[0].u_path_demapper.bip_enabled$_DFFE_PP_``", "SDFHx1_ASAP7_75t_L", "ungated, busy", "1000.0", "1.030", "1030.3", "1030.2", "1030.3"
   "``g_path[0].u_path_demapper.bip_parity[0]$_DFFE_PP_``", "SDFHx1_ASAP7_75t_L", "ungated, busy", "1000.0", "0.937", "937.0", "937.0", "1494.0"
   "``g_path[0].u_path_demapper.bip_parity[1]$_DFFE_PP_``", "SDFHx1_ASAP7_75t_L", "ungated, busy", "1000.0", "0.935", "934.7", "934.7", "2046.2"
   "``u_client_egress.g_entry[0].even_entry_data[0]$_DFF_P_``", "SDFHx1_ASAP7_75t_L", "gated, busy", "17.8", "0.944", "16.8", "16.8", "161.5"
   "``u_client_egress.g_entry[0].even_entry_data[10]$_DFF_P_``", "SDFHx1_ASAP7_75t_L", "gated, busy", "17.8", "0.941", "16.7", "16.7", "157.1"
   "``u_client_egress.g_entry[0].even_entry_data[11]$_DFF_P_``", "SDFHx1_ASAP7_75t_L", "gated, busy", "17.8", "0.945", "16.8", "16.8", "170.2"

Registers clocked while they hold
---------------------------------

The probe counts, at every edge of a bank's own clock, the bits whose load
condition is low, and prints one line a bank. A bank is one register of the
RTL with all its bits and entries. The kinds are:

- ``enable``: the RTL loads the register under a condition and holds it
  otherwise (synthesis keeps a hold mux in front of every bit).
- ``gated``: the register already sits behind a clock gate of the RTL.
- ``valid``: the register loads every cycle, while its value is used only
  with the valid named. Gating it changes its value in cycles without the
  valid. For the pass-through stages that value reaches ``tm_out_data``,
  which the interface document describes as the same bus two core cycles
  later, so those two banks need the interface's consent first. The other
  banks of this kind rest on our reading of the RTL, which a change that
  gates them must check like any other.

The saving is the enable-low share times the bank's clock pins and its
share of the clock net that drives them (the driver's switching power split
equally between its loads), less one new gate for every 16 registers at the
mean internal energy and leakage of the layout's gates. It leaves out the
hold muxes that gating removes and any change of the tree.

.. csv-table::
   :header: "Unit", "Bank", "Bits", "Clock", "Kind", "Enable", "Enable low, %", "Q changes, % of edges", "Clock pins, uW", "Clock net share, uW", "Saving, uW"

   "``g_path[0].u_path_demapper``", "``even_block``", "66", "clk_core", "enable", "even_load", "62.3", "14.1", "62.1", "15.8", "42.1"
   "``g_path[0].u_path_demapper``", "``frame_sequence``", "16", "clk_core", "enable", "reset, start_verify or a POH position while locked or verifying", "99.8", "0.0", "16.1", "3.8", "18.5"
   "``g_path[0].u_path_demapper``", "``in_block``", "66", "clk_core", "valid", "rx_valid", "22.1", "28.3", "62.1", "15.8", "10.7"
   "``g_path[0].u_path_demapper``", "``u_secded_encoder.code``", "9", "clk_core", "enable", "odd_load", "62.3", "14.6", "8.5", "2.2", "5.4"
   "``g_path[0].u_path_demapper``", "``u_secded_encoder.partial``", "8", "clk_core", "enable", "even_load", "62.3", "14.5", "7.5", "2.0", "4.7"
   "``g_path[0].u_path_demapper``", "``wr_index``", "25", "clk_core", "enable", "odd_load", "62.3", "3.0", "24.7", "6.4", "16.8"
   "``g_path[0].u_path_demapper``", "``wr_word``", "132", "clk_core", "enable", "odd_load", "62.3", "14.2", "124.2", "32.4", "85.9"
   "``g_path[0].u_rx_fifo``", "``memory``", "528", "clk_line", "enable", "write, one entry", "87.5", "4.5", "387.9", "97.3", "389.0"
   "``g_path[0].u_rx_fifo``", "``read_binary``", "4", "clk_core", "enable", "reset or a read", "22.0", "36.5", "3.7", "1.0", "-0.3"
   "``g_path[1].u_path_demapper``", "``even_block``", "66", "clk_core", "enable", "even_load", "63.9", "14.1", "62.1", "15.9", "43.3"
   "``g_path[1].u_path_demapper``", "``frame_sequence``", "16", "clk_core", "enable", "reset, start_verify or a POH position while locked or verifying", "99.9", "0.0", "16.0", "4.0", "18.7"
   "``g_path[1].u_path_demapper``", "``in_block``", "66", "clk_core", "valid", "rx_valid", "22.7", "28.3", "62.1", "16.3", "11.3"
   "``g_path[1].u_path_demapper``", "``u_secded_encoder.code``", "9", "clk_core", "enable", "odd_load", "63.9", "14.6", "8.5", "2.2", "5.5"
   "``g_path[1].u_path_demapper``", "``u_secded_encoder.partial``", "8", "clk_core", "enable", "even_load", "63.9", "14.5", "7.5", "2.0", "4.8"
   "``g_path[1].u_path_demapper``", "``wr_index``", "25", "clk_core", "enable", "odd_load", "63.9", "2.9", "24.5", "6.0", "16.9"
   "``g_path[1].u_path_demapper``", "``wr_word``", "132", "clk_core", "enable", "odd_load", "63.9", "14.2", "124.2", "32.7", "88.7"
   "``g_path[1].u_rx_fifo``", "``memory``", "528", "clk_line", "enable", "write, one entry", "87.6", "4.5", "387.8", "96.7", "388.8"
   "``g_path[1].u_rx_fifo``", "``read_binary``", "4", "clk_core", "enable", "reset or a read", "22.6", "36.2", "3.7", "0.9", "-0.2"
   "``u_calendar_demapper``", "``cb_block``", "66", "clk_core", "valid", "sel_valid", "25.3", "32.5", "62.8", "15.8", "13.4"
   "``u_calendar_mapper``", "``head_block``", "66", "clk_core", "enable", "head_load", "21.9", "28.3", "62.1", "15.9", "10.6"
   "``u_calendar_mapper``", "``parity``", "8", "clk_core", "enable", "reset or transfer", "21.9", "39.0", "7.5", "2.0", "0.8"
   "``u_calendar_mapper``", "``sequence_number``", "16", "clk_core", "enable", "reset or a POH produced", "99.8", "0.0", "16.0", "4.5", "19.2"
   "``u_calendar_mapper``", "``tail_block``", "66", "clk_core", "enable", "produce and not head_load", "78.2", "7.9", "62.1", "15.9", "54.5"
   "``u_client_egress``", "``g_entry.even_entry_data``", "1,168", "clk_core", "gated", "even_write, one entry", "98.3", "0.8", "19.6", "7.2", "gated"
   "``u_client_egress``", "``g_entry.odd_entry_data``", "1,168", "clk_core", "gated", "odd_write, one entry", "98.3", "0.8", "19.6", "7.3", "gated"
   "``u_client_egress``", "``m_axis_tdata``", "64", "clk_core", "enable", "reset or pop", "45.8", "28.4", "60.1", "16.2", "29.7"
   "``u_client_egress``", "``read_select``", "32", "clk_core", "enable", "reset or pop", "45.8", "3.6", "32.7", "8.0", "16.0"
   "``u_client_ingress``", "``entry_beat``", "154", "clk_core", "enable", "accept, one entry", "72.9", "12.5", "145.7", "37.8", "120.9"
   "``u_client_ingress``", "``entry_select``", "16", "clk_core", "enable", "reset or accept, one entry", "72.8", "7.1", "16.1", "3.9", "13.2"
   "``u_config_registers``", "``calendar``", "40", "clk_ring", "enable", "reset or a write to a calendar register", "99.8", "0.0", "4.2", "1.0", "3.9"
   "``u_config_sync``", "``calendar``", "40", "clk_core", "enable", "reset or shadow_load", "99.9", "0.0", "41.6", "9.7", "47.4"
   "``u_config_sync``", "``inject_bits``", "16", "clk_core", "enable", "reset or arm_change", "99.9", "0.0", "16.5", "4.6", "19.8"
   "``u_decoder_66b``", "``block_payload``", "64", "clk_core", "valid", "cb_valid", "45.0", "32.9", "60.9", "15.3", "29.1"
   "``u_decoder_66b``", "``held``", "320", "clk_core", "enable", "a data block of that client in an open frame", "89.3", "5.6", "300.8", "77.4", "311.7"
   "``u_decoder_66b``", "``out_beat0``", "78", "clk_core", "valid", "a beat out (out_count next not zero)", "46.4", "30.5", "74.3", "18.4", "36.6"
   "``u_decoder_66b``", "``out_later``", "77", "clk_core", "valid", "two beats out", "99.4", "0.4", "79.5", "18.1", "90.6"
   "``u_encoder_66b``", "``enc_block0``", "66", "clk_core", "valid", "take", "45.8", "27.6", "62.4", "15.8", "29.3"
   "``u_encoder_66b``", "``enc_block1``", "66", "clk_core", "valid", "take", "45.8", "0.9", "67.1", "16.0", "31.6"
   "``u_encoder_66b``", "``preemptable_count``", "10", "clk_core", "enable", "reset, client disabled or a preemptable start of that client", "99.8", "0.1", "9.4", "2.4", "10.5"
   "``u_line_transmitter``", "``block``", "66", "clk_line", "enable", "fifo_valid", "0.1", "36.2", "48.5", "12.4", "-5.4"
   "``u_passthrough_bus``", "``out_data``", "512", "clk_core", "valid", "west_valid", "25.4", "50.0", "479.8", "108.4", "107.8"
   "``u_passthrough_bus``", "``west_data``", "512", "clk_core", "valid", "in_valid", "25.3", "50.0", "479.8", "111.1", "108.2"
   "``u_protection_core.g_buffer[0].u_delay_buffer``", "``commit_index``", "25", "clk_core", "enable", "reset or pin_write", "62.2", "3.0", "25.0", "6.1", "16.8"
   "``u_protection_core.g_buffer[0].u_delay_buffer``", "``first_index``", "25", "clk_core", "enable", "first write or restart", "100.0", "0.0", "25.9", "6.0", "29.3"
   "``u_protection_core.g_buffer[0].u_delay_buffer``", "``hold_index``", "25", "clk_core", "gated", "wr_valid", "62.3", "3.0", "9.3", "2.8", "gated"
   "``u_protection_core.g_buffer[0].u_delay_buffer``", "``hold_word``", "141", "clk_core", "gated", "wr_valid", "62.3", "14.2", "49.8", "13.7", "gated"
   "``u_protection_core.g_buffer[0].u_delay_buffer``", "``rd_word``", "141", "clk_core", "gated", "read_done", "62.7", "14.2", "49.4", "12.7", "gated"
   "``u_protection_core.g_buffer[1].u_delay_buffer``", "``commit_index``", "25", "clk_core", "enable", "reset or pin_write", "63.9", "2.9", "24.5", "6.1", "16.9"
   "``u_protection_core.g_buffer[1].u_delay_buffer``", "``first_index``", "25", "clk_core", "enable", "first write or restart", "100.0", "0.0", "25.8", "6.1", "29.3"
   "``u_protection_core.g_buffer[1].u_delay_buffer``", "``hold_index``", "25", "clk_core", "gated", "wr_valid", "63.9", "2.9", "8.8", "2.6", "gated"
   "``u_protection_core.g_buffer[1].u_delay_buffer``", "``hold_word``", "141", "clk_core", "gated", "wr_valid", "63.9", "14.2", "47.6", "13.2", "gated"
   "``u_protection_core.g_buffer[1].u_delay_buffer``", "``rd_word``", "141", "clk_core", "gated", "read_done", "69.4", "14.2", "40.0", "10.4", "gated"
   "``u_protection_core.g_decoder[0].u_secded_decoder``", "``data``", "132", "clk_core", "gated", "in_valid", "62.7", "14.2", "46.2", "11.5", "gated"
   "``u_protection_core.g_decoder[0].u_secded_decoder``", "``flip``", "132", "clk_core", "gated", "in_valid", "62.7", "0.0", "50.8", "11.7", "gated"
   "``u_protection_core.g_decoder[1].u_secded_decoder``", "``data``", "132", "clk_core", "gated", "in_valid", "69.4", "14.2", "37.4", "9.7", "gated"
   "``u_protection_core.g_decoder[1].u_secded_decoder``", "``flip``", "132", "clk_core", "gated", "in_valid", "69.4", "0.0", "41.2", "9.5", "gated"
   "``u_protection_core.u_aligner``", "``age``", "13", "clk_core", "enable", "reset, a new stream or recent", "79.4", "3.3", "13.2", "3.4", "11.9"
   "``u_protection_core.u_aligner``", "``distance``", "50", "clk_core", "enable", "read_slot", "50.0", "0.9", "50.2", "12.2", "26.0"
   "``u_protection_core.u_aligner``", "``next_pointer``", "25", "clk_core", "enable", "read_slot", "50.0", "3.0", "24.5", "6.1", "12.7"
   "``u_protection_core.u_aligner``", "``read_pointer``", "25", "clk_core", "enable", "reset, or a jump or read in the decision cycle", "62.6", "3.0", "25.5", "6.2", "17.2"
   "``u_protection_core.u_aligner``", "``tag_position``", "9", "clk_core", "enable", "decision cycle (not read_slot)", "50.0", "8.3", "8.4", "2.1", "4.0"
   "``u_protection_core.u_aligner``", "``target``", "50", "clk_core", "enable", "read_slot", "50.0", "2.9", "49.0", "11.9", "25.3"
   "``u_protection_core.u_path_selector``", "``odd_block``", "66", "clk_core", "enable", "deliver", "62.7", "14.2", "62.1", "16.3", "42.6"
   "``u_protection_core.u_path_selector``", "``sel_position``", "10", "clk_core", "enable", "reset, deliver or odd_valid", "25.2", "14.9", "9.4", "2.3", "1.6"
   "``u_rate_adapter``", "``g_client.g_entry.value``", "5,280", "clk_core", "gated", "write_entry, one entry", "99.3", "0.4", "35.8", "12.1", "gated"
   "``u_rate_adapter``", "``read_onehot``", "80", "clk_core", "enable", "reset, flush or a read of that client", "88.9", "1.4", "80.7", "25.7", "88.2"
   "``u_status_bridge``", "``copy_count``", "176", "clk_ring", "enable", "reset, or a reply after the first round", "66.6", "0.0", "18.2", "4.3", "10.4"
   "``u_status_bridge``", "``counter``", "176", "clk_core", "enable", "reset or the event of that counter", "99.9", "0.0", "182.0", "42.4", "210.0"
   "``u_status_bridge``", "``holding_count``", "176", "clk_core", "enable", "request_sync differs from acknowledge", "96.7", "0.0", "182.6", "42.8", "203.7"
   "``u_tx_fifo``", "``memory``", "528", "clk_core", "enable", "write, one entry", "90.2", "3.5", "497.2", "125.8", "519.5"

The probe ran in the simulator, whose random stream differs from that of
the sign-off's run in Verilator: 286 frames in 39,875 core cycles against
300 frames in 37,775, at the same fill of 78.125%. The gated banks show that
the shares carry over:

.. csv-table::
   :header: "Bank", "Enable high, % of edges (probe)", "Gated clock, % of edges (sign-off activity)"

   "``u_client_egress.g_entry.even_entry_data``", "1.69", "1.78"
   "``u_client_egress.g_entry.odd_entry_data``", "1.69", "1.78"
   "``u_protection_core.g_buffer[0].u_delay_buffer.hold_index``", "37.69", "37.61"
   "``u_protection_core.g_buffer[0].u_delay_buffer.hold_word``", "37.69", "37.61"
   "``u_protection_core.g_buffer[0].u_delay_buffer.rd_word``", "37.34", "37.25"
   "``u_protection_core.g_buffer[1].u_delay_buffer.hold_index``", "36.08", "35.91"
   "``u_protection_core.g_buffer[1].u_delay_buffer.hold_word``", "36.08", "35.91"
   "``u_protection_core.g_buffer[1].u_delay_buffer.rd_word``", "30.61", "30.14"
   "``u_protection_core.g_decoder[0].u_secded_decoder.data``", "37.34", "37.25"
   "``u_protection_core.g_decoder[0].u_secded_decoder.flip``", "37.34", "37.25"
   "``u_protection_core.g_decoder[1].u_secded_decoder.data``", "30.61", "30.14"
   "``u_protection_core.g_decoder[1].u_secded_decoder.flip``", "30.61", "30.14"
   "``u_rate_adapter.g_client.g_entry.value``", "0.69", "0.72"

The registers with a load enable that the probe does not cover, by unit.
Their clock pins draw 0.24 mW in all:

.. csv-table::
   :header: "Clock", "Unit", "Registers", "Clock pins, uW", "Clock net share, uW"

   "clk_core", "``g_path[0].u_path_demapper``", "38", "36.4", "9.6"
   "clk_core", "``g_path[1].u_path_demapper``", "38", "36.4", "9.1"
   "clk_core", "``u_protection_core.u_aligner``", "30", "31.3", "7.9"
   "clk_core", "``u_calendar_mapper``", "25", "24.4", "6.5"
   "clk_core", "``u_protection_core.u_path_selector``", "15", "15.6", "3.8"
   "clk_core", "``u_client_egress``", "15", "14.6", "3.6"
   "clk_core", "``u_client_ingress``", "10", "9.8", "2.5"
   "clk_core", "``u_config_sync``", "9", "9.4", "2.2"
   "clk_core", "``u_status_bridge``", "8", "8.2", "2.0"
   "clk_line", "``u_tx_fifo``", "8", "5.8", "2.4"
   "clk_core", "``u_decoder_66b``", "5", "5.1", "1.2"
   "clk_core", "``u_calendar_demapper``", "5", "4.8", "1.2"
   "clk_core", "``u_protection_core.g_buffer[0].u_delay_buffer``", "4", "4.2", "1.0"
   "clk_core", "``u_protection_core.g_buffer[1].u_delay_buffer``", "4", "4.1", "1.0"
   "clk_ring", "``u_config_registers``", "37", "3.8", "0.9"
   "clk_core", "``u_tx_fifo``", "4", "3.7", "0.9"
   "clk_core", "``g_path[1].u_rx_fifo``", "4", "3.7", "0.9"
   "clk_core", "``g_path[0].u_rx_fifo``", "4", "3.7", "1.0"
   "clk_line", "``g_path[0].u_rx_fifo``", "5", "3.7", "1.0"
   "clk_line", "``g_path[1].u_rx_fifo``", "5", "3.7", "1.0"
   "clk_ring", "``u_ring_node``", "19", "2.0", "0.5"
   "clk_ring", "``u_status_bridge``", "10", "1.0", "0.2"

The ten largest savings add up to 2.45 mW, and every bank with a positive
saving to 3.52 mW (3.05 mW of it with an enable in the RTL), about 15% of
the block's share:

.. csv-table::
   :header: "Bank", "Bits", "Clock", "Enable", "Enable low, %", "Saving, uW"

   "``u_tx_fifo.memory``", "528", "clk_core", "write, one entry", "90.2", "519.5"
   "``g_path[0].u_rx_fifo.memory``", "528", "clk_line", "write, one entry", "87.5", "389.0"
   "``g_path[1].u_rx_fifo.memory``", "528", "clk_line", "write, one entry", "87.6", "388.8"
   "``u_decoder_66b.held``", "320", "clk_core", "a data block of that client in an open frame", "89.3", "311.7"
   "``u_status_bridge.counter``", "176", "clk_core", "reset or the event of that counter", "99.9", "210.0"
   "``u_status_bridge.holding_count``", "176", "clk_core", "request_sync differs from acknowledge", "96.7", "203.7"
   "``u_client_ingress.entry_beat``", "154", "clk_core", "accept, one entry", "72.9", "120.9"
   "``u_passthrough_bus.west_data``", "512", "clk_core", "in_valid", "25.3", "108.2"
   "``u_passthrough_bus.out_data``", "512", "clk_core", "west_valid", "25.4", "107.8"
   "``u_decoder_66b.out_later``", "77", "clk_core", "two beats out", "99.4", "90.6"

The FIFO entries lead because each of the eight entries of a FIFO is written
in one cycle of eight at most. ``u_decoder_66b.held`` is five 64-bit words,
one a client, each written only by a data block of its own client. The
status counters count only error and switch events, none of which the
workload has, and their holding copy loads in 3.3% of the cycles.

The probe names these signals of the RTL, so a change of the RTL that
renames one needs the same edit in ``tests/power/enable_probe.sv``. The
script then fails on a bank that the netlist lacks.

- ``u_passthrough_bus``: ``in_valid``, ``west_valid``
- ``u_client_ingress``: ``accept``, ``reset``
- ``u_encoder_66b``: ``take``, ``frame_start``, ``beat_express``,
  ``client_select``, ``client_disabled``, ``reset``
- ``u_rate_adapter``: ``g_client[c].write_entry``, ``g_client[c].read``,
  ``flush``, ``reset``
- ``u_calendar_mapper``: ``head_load``, ``produce``, ``overhead_due``,
  ``transfer``, ``reset``
- ``u_tx_fifo`` and ``g_path[p].u_rx_fifo``: ``write``, ``rd_valid``,
  ``rd_ready``, ``rd_reset``
- ``g_path[p].u_path_demapper``: ``rx_valid``, ``even_load``, ``odd_load``,
  ``start_verify``, ``in_valid``, ``position_zero``, ``locked``, ``verify``,
  ``reset``
- ``u_protection_core``: ``g_buffer[p].u_delay_buffer`` (``wr_valid``,
  ``read_done``, ``pin_enable``, ``pin_write``, ``known``, ``restart``,
  ``reset``), ``u_aligner`` (``read_slot``, ``jump``, ``do_read``,
  ``any_start``, ``recent``, ``reset``), ``u_path_selector`` (``deliver``,
  ``odd_valid``, ``reset``), ``g_decoder[p].u_secded_decoder.in_valid``
- ``u_calendar_demapper.sel_valid``; ``u_decoder_66b``: ``cb_valid``,
  ``mine``, ``open_cut``, ``block_discard``, ``block_data``,
  ``first_valid``, ``second_valid``, ``close_valid``
- ``u_client_egress``: ``pop``, ``even_write``, ``odd_write``, ``reset``
- ``u_status_bridge``: ``count_event``, ``request_sync``, ``acknowledge``,
  ``reply``, ``first_round``, ``core_reset``, ``ring_reset``;
  ``u_config_sync``: ``shadow_load``, ``arm_change``, ``reset``;
  ``u_config_registers``: ``write_strobe``, ``reg_addr``, ``reset``
- ``u_line_transmitter.fifo_valid``, and the clocks ``core_clk``,
  ``line_clk`` and ``ring_clk`` of the top level

Logic, hold buffers and leakage
-------------------------------

Combinational cells by the unit that they feed:

.. csv-table::
   :header: "Unit", "Cells", "Internal and switching, uW", "Leakage, uW"

   "``u_passthrough_bus``", "2,359", "2292.8", "14.0"
   "``u_rate_adapter``", "1,658", "547.3", "21.1"
   "``g_path[0].u_path_demapper``", "1,946", "427.4", "15.8"
   "``u_client_egress``", "2,101", "413.8", "22.8"
   "``g_path[1].u_path_demapper``", "1,805", "404.0", "15.9"
   "``u_calendar_mapper``", "3,920", "343.1", "43.7"
   "``u_protection_core.u_path_selector``", "1,343", "206.1", "9.8"
   "``u_protection_core.g_buffer[1].u_delay_buffer``", "674", "178.3", "4.4"
   "``u_decoder_66b``", "1,729", "169.9", "11.9"
   "``g_path[0].u_rx_fifo``", "1,434", "164.9", "9.0"
   "``g_path[1].u_rx_fifo``", "1,421", "162.2", "8.8"
   "``u_client_ingress``", "612", "148.4", "4.1"
   "``u_encoder_66b``", "560", "126.1", "3.7"
   "``u_protection_core.g_buffer[0].u_delay_buffer``", "529", "108.4", "3.8"
   "``u_protection_core.u_aligner``", "1,149", "88.2", "18.6"
   "``u_tx_fifo``", "1,209", "85.0", "6.2"
   "``u_line_transmitter``", "394", "77.4", "3.7"
   "``u_ring_node``", "444", "55.3", "4.2"
   "``u_protection_core.g_decoder[0].u_secded_decoder``", "658", "52.3", "5.3"
   "``u_protection_core.g_decoder[1].u_secded_decoder``", "618", "48.8", "5.2"
   "``u_calendar_demapper``", "177", "24.2", "1.1"
   "``u_status_bridge``", "1,535", "9.9", "13.5"
   "``u_protection_core``", "65", "8.9", "0.6"
   "``u_config_sync``", "225", "1.7", "2.4"
   "``u_config_registers``", "183", "0.1", "1.6"
   "``u_ring_reset_sync``", "4", "0.0", "0.0"
   "``u_core_reset_line_sync``", "4", "0.0", "0.0"
   "``u_core_reset_sync``", "3", "0.0", "0.0"
   "``u_line_reset_core_sync``", "3", "0.0", "0.0"
   "``u_line_reset_sync``", "3", "0.0", "0.0"
   "``u_clock_controller_b``", "19", "0.0", "0.2"
   "``u_clock_controller_a``", "15", "0.0", "0.2"
   "``u_ring_clock_mux``", "1", "0.0", "0.0"
   "scan enable", "618", "0.0", "22.4"

The logic of ``u_calendar_mapper`` includes the read mux of the rate
adapter's 80 entries, because its cone ends at the mapper's queue registers.
The logic of ``u_passthrough_bus`` is the repeaters and port buffers of the
bus.

Hold buffers by the same rule:

.. csv-table::
   :header: "Unit", "Cells", "Internal and switching, uW", "Leakage, uW"

   "``u_passthrough_bus``", "2,621", "949.0", "21.9"
   "``u_client_ingress``", "279", "61.2", "3.2"
   "``g_path[1].u_rx_fifo``", "218", "47.2", "2.2"
   "``g_path[0].u_rx_fifo``", "206", "47.0", "2.2"
   "``u_protection_core.g_buffer[1].u_delay_buffer``", "323", "37.8", "2.6"
   "``u_protection_core.g_buffer[0].u_delay_buffer``", "212", "35.7", "1.1"
   "``u_protection_core.g_decoder[0].u_secded_decoder``", "53", "3.8", "0.3"
   "``g_path[0].u_path_demapper``", "18", "1.8", "0.1"
   "``u_client_egress``", "104", "1.3", "0.4"
   "``u_calendar_mapper``", "11", "0.9", "0.1"
   "``u_tx_fifo``", "10", "0.8", "0.1"
   "``u_rate_adapter``", "208", "0.7", "0.8"
   "``g_path[1].u_path_demapper``", "9", "0.6", "0.1"
   "``u_protection_core``", "5", "0.5", "0.0"
   "``u_decoder_66b``", "8", "0.4", "0.0"
   "``u_calendar_demapper``", "2", "0.2", "0.0"
   "``u_line_transmitter``", "1", "0.2", "0.0"
   "``u_status_bridge``", "120", "0.1", "0.2"
   "``u_protection_core.g_decoder[1].u_secded_decoder``", "2", "0.0", "0.0"
   "``u_protection_core.u_path_selector``", "1", "0.0", "0.0"
   "``u_ring_node``", "24", "0.0", "0.2"
   "``u_protection_core.u_aligner``", "1", "0.0", "0.0"
   "``u_config_sync``", "1", "0.0", "0.0"

Three quarters of the hold buffers' power lies on the pass-through bus.

Leakage by threshold flavour, from the cell names:

.. csv-table::
   :header: "Threshold", "Cells", "Leakage, uW", "Share, %"

   "SRAM", "8", "1031.2", "48.7"
   "LVT", "48,110", "666.7", "31.5"
   "SLVT", "1,922", "417.6", "19.7"
   "RVT", "446", "0.2", "0.0"

SRAMs
-----

The SRAMs' Liberty power, with the duty of their enable and write pins in
the sign-off's activity:

.. csv-table::
   :header: "SRAM", "ce_in high, %", "we_in high, %", "Clock pin, uW", "Clock pin, % of Liberty", "Access pins, uW", "Output switching, uW", "Leakage, uW", "Liberty total, uW", "Clock pin while ce_in is low, uW"

   "``g_buffer[0].g_sram[0]``", "74.9", "37.6", "2690.0", "94.3", "15.3", "17.2", "128.9", "2851.4", "676.3"
   "``g_buffer[0].g_sram[1]``", "74.9", "37.6", "2690.0", "94.3", "15.3", "17.9", "128.9", "2852.1", "676.3"
   "``g_buffer[0].g_sram[2]``", "74.9", "37.6", "2690.0", "94.4", "15.3", "16.4", "128.9", "2850.6", "676.3"
   "``g_buffer[0].g_sram[3]``", "74.9", "37.6", "2690.0", "94.6", "15.3", "8.5", "128.9", "2842.7", "676.3"
   "``g_buffer[1].g_sram[0]``", "66.0", "35.9", "2690.0", "94.7", "15.2", "6.5", "128.9", "2840.7", "913.3"
   "``g_buffer[1].g_sram[1]``", "66.0", "35.9", "2690.0", "94.7", "15.2", "6.4", "128.9", "2840.6", "913.3"
   "``g_buffer[1].g_sram[2]``", "66.0", "35.9", "2690.0", "94.2", "15.2", "22.3", "128.9", "2856.5", "913.3"
   "``g_buffer[1].g_sram[3]``", "66.0", "35.9", "2690.0", "94.5", "15.2", "11.5", "128.9", "2845.7", "913.3"

Reads and writes at the pins of each delay buffer, counted by the probe:

.. csv-table::
   :header: "Buffer", "Core cycles", "Reads, %", "Writes, %", "Idle, %"

   "``u_protection_core.g_buffer[0].u_delay_buffer``", "39,875", "37.3", "37.7", "25.0"
   "``u_protection_core.g_buffer[1].u_delay_buffer``", "39,875", "30.6", "36.1", "33.3"

Each SRAM draws 94% of its Liberty power at the clock pin: 1.345 pJ on every
rising and every falling edge, whether or not ``ce_in`` is high. Real reads
and writes add only 15 uW an SRAM through the address, data and enable pins.
Buffer 0 accesses its SRAMs in 75.0% of the core cycles and buffer 1 in
66.7% (the ``ce_in`` duty of the sign-off's activity gives 74.9% and
66.0%). In this view, a clock that stops while ``ce_in`` is low would save
6.36 mW of the eight SRAMs' 22.78 mW. That saving exists only in the kit's
abstract view, whose clock energy ignores the enable. A real macro spends
most of its energy per access, and the 4 mW an SRAM that sign-off adds would
stay. We do not count it among the opportunities.

Not checked
-----------

- The savings are estimates from this layout. No layout with more clock
  gates was built or signed off here, so the tree that such gates would
  change and their effect on skew and insertion delay are not in them.
- The activity comes from a zero-delay run, so glitch power is missing from
  every figure, as in sign-off.
- Banks of fewer than eight bits and the ring registers are mostly left out
  of the probe. The table of enable registers without a probe shows what
  they draw.
- The split of the clock nets' switching between their loads is equal, not
  by pin capacitance.
- ``make power-table`` is not part of CI. It needs a sign-off folder, and
  this run used a copy of run 14's.
