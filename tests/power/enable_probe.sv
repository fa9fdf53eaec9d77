`timescale 1ns/1ps

module enable_probe;

  localparam int CLIENTS = 5;

  ranchi_mta_tb bench ();

  wire core_clk = bench.dut.core_clk;
  wire line_clk = bench.dut.line_clk;
  wire ring_clk = bench.dut.ring_clk;

  // BANK COUNTS
  // A bank is one register of the RTL, all its bits and entries. Counts are
  // in bit-edges, so that a bank whose entries have their own enables gives
  // the share of its bits that are clocked without need.
  string  bank_clock   [string];
  string  bank_kind    [string];
  string  bank_enable  [string];
  int     bank_bits    [string];
  longint bank_edges   [string];
  longint bank_low     [string];
  string  bank_order   [$];

  // kind: "enable" is a register with a load enable, "gated" one behind a
  // clock gate, whose enable is read at the gate, "valid" one that loads every
  // cycle while its value is used only with a valid.
  function automatic void tally(string name, string clock, string kind, string enable, int bits, int entries,
                                int high);
    if (!bank_bits.exists(name)) begin
      bank_clock[name] = clock;
      bank_kind[name] = kind;
      bank_enable[name] = enable;
      bank_bits[name] = bits * entries;
      bank_edges[name] = 0;
      bank_low[name] = 0;
      bank_order.push_back(name);
    end
    bank_edges[name] += longint'(bits) * entries;
    bank_low[name] += longint'(bits) * (entries - high);
  endfunction

  function automatic int on(logic value);
    return (value === 1'b1) ? 1 : 0;
  endfunction

  // SRAM ACCESSES
  longint sram_edges = 0;
  longint sram_reads [2] = '{0, 0};
  longint sram_writes [2] = '{0, 0};

  // GATES OF BOTH RELEASES
  logic [15:0]              even_open;
  logic [15:0]              odd_open;
  logic [CLIENTS-1:0][15:0] entry_open;

  for (genvar entry = 0; entry < 16; entry++) begin : g_egress
    assign even_open[entry] = bench.dut.u_client_egress.g_entry[entry].u_even_gate.enable;
    assign odd_open[entry] = bench.dut.u_client_egress.g_entry[entry].u_odd_gate.enable;
  end

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      assign entry_open[client][entry] = bench.dut.u_rate_adapter.g_client[client].g_entry[entry].u_entry_gate.enable;
    end
  end

  // CORE CLOCK
  // Banks whose RTL is the same in both releases.
  always @(posedge core_clk) begin
    // client ingress
    tally("u_client_ingress.entry_select", "clk_core", "enable", "reset or accept, one entry", 8, 2,
          on(bench.dut.u_client_ingress.reset) ? 2 : on(bench.dut.u_client_ingress.accept));

    // encoder
    tally("u_encoder_66b.preemptable_count", "clk_core", "enable",
          "reset, client disabled or a preemptable start of that client", 2, CLIENTS,
          on(bench.dut.u_encoder_66b.reset) ? CLIENTS :
          $countones(bench.dut.u_encoder_66b.client_disabled |
                     ({CLIENTS{bench.dut.u_encoder_66b.take && bench.dut.u_encoder_66b.frame_start &&
                               !bench.dut.u_encoder_66b.beat_express}} & bench.dut.u_encoder_66b.client_select)));

    // calendar mapper
    tally("u_calendar_mapper.parity", "clk_core", "enable", "reset or transfer", 8, 1,
          on(bench.dut.u_calendar_mapper.reset || bench.dut.u_calendar_mapper.transfer));

    // receive FIFOs, read side
    tally("g_path[0].u_rx_fifo.read_binary", "clk_core", "enable", "reset or a read", 4, 1,
          on(bench.dut.g_path[0].u_rx_fifo.rd_reset ||
             (bench.dut.g_path[0].u_rx_fifo.rd_valid && bench.dut.g_path[0].u_rx_fifo.rd_ready)));
    tally("g_path[1].u_rx_fifo.read_binary", "clk_core", "enable", "reset or a read", 4, 1,
          on(bench.dut.g_path[1].u_rx_fifo.rd_reset ||
             (bench.dut.g_path[1].u_rx_fifo.rd_valid && bench.dut.g_path[1].u_rx_fifo.rd_ready)));

    // protection core
    tally("u_protection_core.u_aligner.distance", "clk_core", "enable", "read_slot", 50, 1,
          on(bench.dut.u_protection_core.u_aligner.read_slot));
    tally("u_protection_core.u_aligner.target", "clk_core", "enable", "read_slot", 50, 1,
          on(bench.dut.u_protection_core.u_aligner.read_slot));
    tally("u_protection_core.u_aligner.next_pointer", "clk_core", "enable", "read_slot", 25, 1,
          on(bench.dut.u_protection_core.u_aligner.read_slot));
    tally("u_protection_core.u_aligner.read_pointer", "clk_core", "enable", "reset, or a jump or read in the decision cycle",
          25, 1,
          on(bench.dut.u_protection_core.u_aligner.reset ||
             (!bench.dut.u_protection_core.u_aligner.read_slot &&
              (bench.dut.u_protection_core.u_aligner.jump || bench.dut.u_protection_core.u_aligner.do_read))));
    tally("u_protection_core.u_aligner.tag_position", "clk_core", "enable", "decision cycle (not read_slot)", 9, 1,
          on(!bench.dut.u_protection_core.u_aligner.read_slot));
    tally("u_protection_core.u_aligner.age", "clk_core", "enable", "reset, a new stream or recent", 13, 1,
          on(bench.dut.u_protection_core.u_aligner.reset || bench.dut.u_protection_core.u_aligner.any_start ||
             bench.dut.u_protection_core.u_aligner.recent));
    tally("u_protection_core.u_path_selector.odd_block", "clk_core", "enable", "deliver", 66, 1,
          on(bench.dut.u_protection_core.u_path_selector.deliver));
    tally("u_protection_core.u_path_selector.sel_position", "clk_core", "enable", "reset, deliver or odd_valid", 10, 1,
          on(bench.dut.u_protection_core.u_path_selector.reset || bench.dut.u_protection_core.u_path_selector.deliver ||
             bench.dut.u_protection_core.u_path_selector.odd_valid));

    // client egress
    tally("u_client_egress.read_select", "clk_core", "enable", "reset or pop", 32, 1,
          on(bench.dut.u_client_egress.reset || bench.dut.u_client_egress.pop));
    tally("u_client_egress.m_axis_tdata", "clk_core", "enable", "reset or pop", 64, 1,
          on(bench.dut.u_client_egress.reset || bench.dut.u_client_egress.pop));
    tally("u_client_egress.g_entry.even_entry_data", "clk_core", "gated", "even_write, one entry", 73, 16,
          $countones(even_open));
    tally("u_client_egress.g_entry.odd_entry_data", "clk_core", "gated", "odd_write, one entry", 73, 16,
          $countones(odd_open));

    // rate adapter entries
    tally("u_rate_adapter.g_client.g_entry.value", "clk_core", "gated", "write_entry, one entry", 66, CLIENTS * 16,
          $countones(entry_open));

    // SRAM pins, one line a buffer
    sram_edges++;
    sram_reads[0] += on(bench.dut.u_protection_core.g_buffer[0].u_delay_buffer.pin_enable &&
                        !bench.dut.u_protection_core.g_buffer[0].u_delay_buffer.pin_write);
    sram_writes[0] += on(bench.dut.u_protection_core.g_buffer[0].u_delay_buffer.pin_write);
    sram_reads[1] += on(bench.dut.u_protection_core.g_buffer[1].u_delay_buffer.pin_enable &&
                        !bench.dut.u_protection_core.g_buffer[1].u_delay_buffer.pin_write);
    sram_writes[1] += on(bench.dut.u_protection_core.g_buffer[1].u_delay_buffer.pin_write);
  end

`ifdef RELEASE_1_0_1
  // RELEASE 1.0.1 BANKS
  // The RTL of release 1.0.1, before the clock gates of most banks.
  logic [CLIENTS-1:0] read_clients;

  for (genvar client = 0; client < CLIENTS; client++) begin : g_reader
    assign read_clients[client] = bench.dut.u_rate_adapter.g_client[client].read;
  end

  always @(posedge core_clk) begin
    tally("u_passthrough_bus.west_data", "clk_core", "valid", "in_valid", 512, 1,
          on(bench.dut.u_passthrough_bus.in_valid));
    tally("u_passthrough_bus.out_data", "clk_core", "valid", "west_valid", 512, 1,
          on(bench.dut.u_passthrough_bus.west_valid));
    tally("u_client_ingress.entry_beat", "clk_core", "enable", "accept, one entry", 77, 2,
          on(bench.dut.u_client_ingress.accept));
    tally("u_encoder_66b.enc_block0", "clk_core", "valid", "take", 66, 1, on(bench.dut.u_encoder_66b.take));
    tally("u_encoder_66b.enc_block1", "clk_core", "valid", "take", 66, 1, on(bench.dut.u_encoder_66b.take));
    tally("u_rate_adapter.read_onehot", "clk_core", "enable", "reset, flush or a read of that client", 16, CLIENTS,
          on(bench.dut.u_rate_adapter.reset) ? CLIENTS : $countones(bench.dut.u_rate_adapter.flush | read_clients));
    tally("u_calendar_mapper.head_block", "clk_core", "enable", "head_load", 67, 1,
          on(bench.dut.u_calendar_mapper.head_load));
    tally("u_calendar_mapper.tail_block", "clk_core", "enable", "produce and not head_load", 67, 1,
          on(bench.dut.u_calendar_mapper.produce && !bench.dut.u_calendar_mapper.head_load));
    tally("u_calendar_mapper.sequence_number", "clk_core", "enable", "reset or a POH produced", 16, 1,
          on(bench.dut.u_calendar_mapper.reset ||
             (bench.dut.u_calendar_mapper.produce && bench.dut.u_calendar_mapper.overhead_due)));
    tally("u_tx_fifo.memory", "clk_core", "enable", "write, one entry", 66, 8,
          on(bench.dut.u_tx_fifo.write));
    tally("u_calendar_demapper.cb_block", "clk_core", "valid", "sel_valid", 66, 1,
          on(bench.dut.u_calendar_demapper.sel_valid));
    tally("u_decoder_66b.block_payload", "clk_core", "valid", "cb_valid", 64, 1, on(bench.dut.u_decoder_66b.cb_valid));
    tally("u_decoder_66b.held", "clk_core", "enable", "a data block of that client in an open frame", 64, CLIENTS,
          $countones(bench.dut.u_decoder_66b.mine & bench.dut.u_decoder_66b.open_cut) *
          on(!bench.dut.u_decoder_66b.block_discard && bench.dut.u_decoder_66b.block_data));
    tally("u_decoder_66b.out_beat0", "clk_core", "valid", "a beat out (out_count next not zero)", 78, 1,
          on(bench.dut.u_decoder_66b.first_valid || bench.dut.u_decoder_66b.second_valid ||
             bench.dut.u_decoder_66b.close_valid));
    tally("u_decoder_66b.out_later", "clk_core", "valid", "two beats out", 77, 1,
          on((bench.dut.u_decoder_66b.first_valid && bench.dut.u_decoder_66b.second_valid) ||
             ((bench.dut.u_decoder_66b.first_valid || bench.dut.u_decoder_66b.second_valid) &&
              bench.dut.u_decoder_66b.close_valid)));
    tally("u_status_bridge.counter", "clk_core", "enable", "reset or the event of that counter", 16, 11,
          on(bench.dut.u_status_bridge.core_reset) ? 11 : $countones(bench.dut.u_status_bridge.count_event));
    tally("u_status_bridge.holding_count", "clk_core", "enable", "request_sync differs from acknowledge", 176, 1,
          on(bench.dut.u_status_bridge.request_sync !== bench.dut.u_status_bridge.acknowledge));
    tally("u_config_sync.calendar", "clk_core", "enable", "reset or shadow_load", 40, 1,
          on(bench.dut.u_config_sync.reset || bench.dut.u_config_sync.shadow_load));
    tally("u_config_sync.inject_bits", "clk_core", "enable", "reset or arm_change", 16, 1,
          on(bench.dut.u_config_sync.reset || bench.dut.u_config_sync.arm_change));
  end

  for (genvar path = 0; path < 2; path++) begin : g_release_path
    always @(posedge core_clk) begin
      tally($sformatf("g_path[%0d].u_path_demapper.in_block", path), "clk_core", "valid", "rx_valid", 66, 1,
            on(bench.dut.g_path[path].u_path_demapper.rx_valid));
      tally($sformatf("g_path[%0d].u_path_demapper.even_block", path), "clk_core", "enable", "even_load", 66, 1,
            on(bench.dut.g_path[path].u_path_demapper.even_load));
      tally($sformatf("g_path[%0d].u_path_demapper.wr_word", path), "clk_core", "enable", "odd_load", 132, 1,
            on(bench.dut.g_path[path].u_path_demapper.odd_load));
      tally($sformatf("g_path[%0d].u_path_demapper.wr_index", path), "clk_core", "enable", "odd_load", 25, 1,
            on(bench.dut.g_path[path].u_path_demapper.odd_load));
      tally($sformatf("g_path[%0d].u_path_demapper.frame_sequence", path), "clk_core", "enable",
            "reset, start_verify or a POH position while locked or verifying", 16, 1,
            on(bench.dut.g_path[path].u_path_demapper.reset || bench.dut.g_path[path].u_path_demapper.start_verify ||
               (bench.dut.g_path[path].u_path_demapper.in_valid && bench.dut.g_path[path].u_path_demapper.position_zero &&
                (bench.dut.g_path[path].u_path_demapper.locked || bench.dut.g_path[path].u_path_demapper.verify))));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.commit_index", path), "clk_core", "enable",
            "reset or pin_write", 25, 1,
            on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.reset ||
               bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.pin_write));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.first_index", path), "clk_core", "enable",
            "first write or restart", 25, 1,
            on((bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.pin_write &&
                !bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.known) ||
               bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.restart));
    end

    always @(posedge line_clk) begin
      tally($sformatf("g_path[%0d].u_rx_fifo.memory", path), "clk_line", "enable", "write, one entry", 66, 8,
            on(bench.dut.g_path[path].u_rx_fifo.write));
    end
  end
`else
  // GATED BANKS
  logic [7:0]         west_open;
  logic [7:0]         out_open;
  logic [1:0]         ingress_open;
  logic [CLIENTS-1:0] read_open;
  logic [7:0]         transmit_open;
  logic [CLIENTS-1:0] held_open;
  logic [10:0]        counter_open;
  logic [1:0][7:0]    receive_open;
  logic [1:0][3:0]    sram_open;

  for (genvar group = 0; group < 8; group++) begin : g_group
    assign west_open[group] = bench.dut.u_passthrough_bus.g_group[group].u_west_gate.enable;
    assign out_open[group] = bench.dut.u_passthrough_bus.g_group[group].u_out_gate.enable;
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_ingress
    assign ingress_open[entry] = bench.dut.u_client_ingress.g_entry[entry].u_entry_gate.enable;
  end

  for (genvar client = 0; client < CLIENTS; client++) begin : g_reader
    assign read_open[client] = bench.dut.u_rate_adapter.g_client[client].u_read_gate.enable;
    assign held_open[client] = bench.dut.u_decoder_66b.g_held[client].u_held_gate.enable;
  end

  for (genvar word = 0; word < 8; word++) begin : g_word
    assign transmit_open[word] = bench.dut.u_tx_fifo.g_word[word].u_word_gate.enable;
    assign receive_open[0][word] = bench.dut.g_path[0].u_rx_fifo.g_word[word].u_word_gate.enable;
    assign receive_open[1][word] = bench.dut.g_path[1].u_rx_fifo.g_word[word].u_word_gate.enable;
  end

  for (genvar counter = 0; counter < 11; counter++) begin : g_counter
    assign counter_open[counter] = bench.dut.u_status_bridge.g_counter[counter].u_count_gate.enable;
  end

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    assign sram_open[0][sram] = bench.dut.u_protection_core.g_buffer[0].u_delay_buffer.g_sram[sram].u_sram_gate.enable;
    assign sram_open[1][sram] = bench.dut.u_protection_core.g_buffer[1].u_delay_buffer.g_sram[sram].u_sram_gate.enable;
  end

  longint sram_open_edges [2][4] = '{default: 0};

  always @(posedge core_clk) begin
    tally("u_passthrough_bus.west_data", "clk_core", "gated", "in_valid", 64, 8, $countones(west_open));
    tally("u_passthrough_bus.out_data", "clk_core", "gated", "west_valid", 64, 8, $countones(out_open));
    tally("u_client_ingress.g_entry.beat", "clk_core", "gated", "accept, one entry", 77, 2, $countones(ingress_open));
    tally("u_encoder_66b.enc_block0", "clk_core", "gated", "take", 66, 1,
          on(bench.dut.u_encoder_66b.u_block_gate.enable));
    tally("u_encoder_66b.enc_block1", "clk_core", "gated", "take", 66, 1,
          on(bench.dut.u_encoder_66b.u_block_gate.enable));
    tally("u_rate_adapter.g_client.read_position", "clk_core", "gated", "reset, flush or a read of that client", 16,
          CLIENTS, $countones(read_open));
    tally("u_calendar_mapper.head_block", "clk_core", "gated", "head_load", 66, 1,
          on(bench.dut.u_calendar_mapper.u_head_gate.enable));
    tally("u_calendar_mapper.tail_block", "clk_core", "gated", "produce and not head_load", 66, 1,
          on(bench.dut.u_calendar_mapper.u_tail_gate.enable));
    tally("u_calendar_mapper.sequence_number", "clk_core", "gated", "reset or a POH produced", 16, 1,
          on(bench.dut.u_calendar_mapper.u_sequence_gate.enable));
    tally("u_tx_fifo.memory", "clk_core", "gated", "write, one word", 66, 8, $countones(transmit_open));
    tally("u_calendar_demapper.cb_block", "clk_core", "gated", "sel_valid", 66, 1,
          on(bench.dut.u_calendar_demapper.u_block_gate.enable));
    tally("u_decoder_66b.block_payload", "clk_core", "gated", "cb_valid", 64, 1,
          on(bench.dut.u_decoder_66b.u_payload_gate.enable));
    tally("u_decoder_66b.g_held.payload", "clk_core", "gated", "a data block of that client in an open frame", 64,
          CLIENTS, $countones(held_open));
    tally("u_decoder_66b.out_beat0", "clk_core", "gated", "at least one beat due", 78, 1,
          on(bench.dut.u_decoder_66b.u_beat0_gate.enable));
    tally("u_decoder_66b.out_later", "clk_core", "gated", "two beats due", 77, 1,
          on(bench.dut.u_decoder_66b.u_later_gate.enable));
    tally("u_status_bridge.g_counter.count", "clk_core", "gated", "reset or the event of that counter", 16, 11,
          $countones(counter_open));
    tally("u_status_bridge.holding_count", "clk_core", "gated", "request answered", 176, 1,
          on(bench.dut.u_status_bridge.u_holding_gate.enable));
    tally("u_config_sync.calendar", "clk_core", "gated", "reset or shadow_load", 40, 1,
          on(bench.dut.u_config_sync.u_shadow_gate.enable));
    tally("u_config_sync.inject_bits", "clk_core", "gated", "reset or arm_change", 16, 1,
          on(bench.dut.u_config_sync.u_inject_gate.enable));

    for (int path = 0; path < 2; path++) begin
      for (int sram = 0; sram < 4; sram++) begin
        sram_open_edges[path][sram] += on(sram_open[path][sram]);
      end
    end
  end

  for (genvar path = 0; path < 2; path++) begin : g_gated_path
    always @(posedge core_clk) begin
      tally($sformatf("g_path[%0d].u_path_demapper.in_block", path), "clk_core", "gated", "rx_valid", 66, 1,
            on(bench.dut.g_path[path].u_path_demapper.u_input_gate.enable));
      tally($sformatf("g_path[%0d].u_path_demapper.even_block", path), "clk_core", "gated", "even_load", 66, 1,
            on(bench.dut.g_path[path].u_path_demapper.u_even_gate.enable));
      tally($sformatf("g_path[%0d].u_path_demapper.wr_word", path), "clk_core", "gated", "odd_load", 132, 1,
            on(bench.dut.g_path[path].u_path_demapper.u_odd_gate.enable));
      tally($sformatf("g_path[%0d].u_path_demapper.wr_index", path), "clk_core", "gated", "odd_load", 25, 1,
            on(bench.dut.g_path[path].u_path_demapper.u_odd_gate.enable));
      tally($sformatf("g_path[%0d].u_path_demapper.frame_sequence", path), "clk_core", "gated",
            "reset, start_verify or a POH position while locked or verifying", 16, 1,
            on(bench.dut.g_path[path].u_path_demapper.u_sequence_gate.enable));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.commit_index", path), "clk_core", "gated",
            "reset or pin_write", 25, 1, on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.u_commit_gate.enable));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.first_index", path), "clk_core", "gated",
            "first write or restart", 25, 1, on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.u_first_gate.enable));
    end

    always @(posedge line_clk) begin
      tally($sformatf("g_path[%0d].u_rx_fifo.memory", path), "clk_line", "gated", "write, one word", 66, 8,
            $countones(receive_open[path]));
    end
  end
`endif

  // PER PATH, BOTH RELEASES
  for (genvar path = 0; path < 2; path++) begin : g_path
    always @(posedge core_clk) begin
      tally($sformatf("g_path[%0d].u_path_demapper.u_secded_encoder.partial", path), "clk_core", "enable", "even_load",
            8, 1, on(bench.dut.g_path[path].u_path_demapper.even_load));
      tally($sformatf("g_path[%0d].u_path_demapper.u_secded_encoder.code", path), "clk_core", "enable", "odd_load",
            9, 1, on(bench.dut.g_path[path].u_path_demapper.odd_load));

      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.hold_word", path), "clk_core", "gated", "wr_valid",
            141, 1, on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.u_hold_gate.enable));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.hold_index", path), "clk_core", "gated", "wr_valid",
            25, 1, on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.u_hold_gate.enable));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.rd_word", path), "clk_core", "gated", "read_done",
            141, 1, on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.u_capture_gate.enable));

      tally($sformatf("u_protection_core.g_decoder[%0d].u_secded_decoder.data", path), "clk_core", "gated", "in_valid",
            132, 1, on(bench.dut.u_protection_core.g_decoder[path].u_secded_decoder.u_stage_gate.enable));
      tally($sformatf("u_protection_core.g_decoder[%0d].u_secded_decoder.flip", path), "clk_core", "gated", "in_valid",
            132, 1, on(bench.dut.u_protection_core.g_decoder[path].u_secded_decoder.u_stage_gate.enable));
    end
  end

  // LINE CLOCK
  always @(posedge line_clk) begin
    tally("u_line_transmitter.block", "clk_line", "enable", "fifo_valid", 66, 1,
          on(bench.dut.u_line_transmitter.fifo_valid));
  end

  // RING CLOCK
  always @(posedge ring_clk) begin
    tally("u_status_bridge.copy_count", "clk_ring", "enable", "reset, or a reply after the first round", 176, 1,
          on(bench.dut.u_status_bridge.ring_reset ||
             (bench.dut.u_status_bridge.reply && !bench.dut.u_status_bridge.first_round)));
    tally("u_config_registers.calendar", "clk_ring", "enable", "reset or a write to a calendar register", 40, 1,
          on(bench.dut.u_config_registers.reset ||
             (bench.dut.u_config_registers.write_strobe && bench.dut.u_config_registers.reg_addr inside {8'h04, 8'h05, 8'h06})));
  end

  // REPORT
  // One line a bank: clock, kind, register, bits, bit-edges, bit-edges with
  // the enable low, enable. Then the reads and writes of each buffer, and the
  // edges at which the clock gate of each SRAM is open. The tally reads these
  // lines.
  final begin
    foreach (bank_order[index]) begin
      automatic string name = bank_order[index];
      $display("ENABLE %s %s %s %0d %0d %0d %s", bank_clock[name], bank_kind[name], name, bank_bits[name],
               bank_edges[name], bank_low[name], bank_enable[name]);
    end
    for (int path = 0; path < 2; path++) begin
      $display("ACCESS u_protection_core.g_buffer[%0d].u_delay_buffer %0d %0d %0d", path, sram_edges, sram_reads[path],
               sram_writes[path]);
    end
`ifndef RELEASE_1_0_1
    for (int path = 0; path < 2; path++) begin
      for (int sram = 0; sram < 4; sram++) begin
        $display("SRAM GATE u_protection_core.g_buffer[%0d].u_delay_buffer.g_sram[%0d].u_sram.u_ram %0d %0d", path, sram,
                 sram_edges, sram_open_edges[path][sram]);
      end
    end
`endif
    if (!bench.bench_done) begin
      $display("ENABLE PROBE FAIL: the bench run did not pass");
      $error("the bench run did not pass");
    end else if (bank_order.size() == 0 || sram_edges == 0) begin
      $display("ENABLE PROBE FAIL: no clock edge was counted");
      $error("no clock edge was counted");
    end else begin
      $display("ENABLE PROBE PASS");
    end
  end

endmodule
