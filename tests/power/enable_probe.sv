`timescale 1ns/1ps

module enable_probe;

  localparam int CLIENTS = 5;

  ranchi_mta_tb bench ();

  wire core_clk = bench.dut.core_clk;
  wire line_clk = bench.dut.line_clk;
  wire ring_clk = bench.dut.ring_clk;

  logic [CLIENTS-1:0] read_clients;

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
  // clock gate already, "valid" one that loads every cycle while its value is
  // used only with a valid.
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

  // CORE CLOCK
  always @(posedge core_clk) begin
    // pass-through bus
    tally("u_passthrough_bus.west_data", "clk_core", "valid", "in_valid", 512, 1,
          on(bench.dut.u_passthrough_bus.in_valid));
    tally("u_passthrough_bus.out_data", "clk_core", "valid", "west_valid", 512, 1,
          on(bench.dut.u_passthrough_bus.west_valid));

    // client ingress
    tally("u_client_ingress.entry_beat", "clk_core", "enable", "accept, one entry", 77, 2,
          on(bench.dut.u_client_ingress.accept));
    tally("u_client_ingress.entry_select", "clk_core", "enable", "reset or accept, one entry", 8, 2,
          on(bench.dut.u_client_ingress.reset) ? 2 : on(bench.dut.u_client_ingress.accept));

    // encoder
    tally("u_encoder_66b.enc_block0", "clk_core", "valid", "take", 66, 1, on(bench.dut.u_encoder_66b.take));
    tally("u_encoder_66b.enc_block1", "clk_core", "valid", "take", 66, 1, on(bench.dut.u_encoder_66b.take));
    tally("u_encoder_66b.preemptable_count", "clk_core", "enable",
          "reset, client disabled or a preemptable start of that client", 2, CLIENTS,
          on(bench.dut.u_encoder_66b.reset) ? CLIENTS :
          $countones(bench.dut.u_encoder_66b.client_disabled |
                     ({CLIENTS{bench.dut.u_encoder_66b.take && bench.dut.u_encoder_66b.frame_start &&
                               !bench.dut.u_encoder_66b.beat_express}} & bench.dut.u_encoder_66b.client_select)));

    // rate adapter pointers
    tally("u_rate_adapter.read_onehot", "clk_core", "enable", "reset, flush or a read of that client", 16, CLIENTS,
          on(bench.dut.u_rate_adapter.reset) ? CLIENTS : $countones(bench.dut.u_rate_adapter.flush | read_clients));

    // calendar mapper
    tally("u_calendar_mapper.head_block", "clk_core", "enable", "head_load", 67, 1,
          on(bench.dut.u_calendar_mapper.head_load));
    tally("u_calendar_mapper.tail_block", "clk_core", "enable", "produce and not head_load", 67, 1,
          on(bench.dut.u_calendar_mapper.produce && !bench.dut.u_calendar_mapper.head_load));
    tally("u_calendar_mapper.sequence_number", "clk_core", "enable", "reset or a POH produced", 16, 1,
          on(bench.dut.u_calendar_mapper.reset ||
             (bench.dut.u_calendar_mapper.produce && bench.dut.u_calendar_mapper.overhead_due)));
    tally("u_calendar_mapper.parity", "clk_core", "enable", "reset or transfer", 8, 1,
          on(bench.dut.u_calendar_mapper.reset || bench.dut.u_calendar_mapper.transfer));

    // transmit FIFO, write side
    tally("u_tx_fifo.memory", "clk_core", "enable", "write, one entry", 66, 8,
          on(bench.dut.u_tx_fifo.write));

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

    // calendar demapper and decoder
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

    // client egress
    tally("u_client_egress.read_select", "clk_core", "enable", "reset or pop", 32, 1,
          on(bench.dut.u_client_egress.reset || bench.dut.u_client_egress.pop));
    tally("u_client_egress.m_axis_tdata", "clk_core", "enable", "reset or pop", 64, 1,
          on(bench.dut.u_client_egress.reset || bench.dut.u_client_egress.pop));
    tally("u_client_egress.g_entry.even_entry_data", "clk_core", "gated", "even_write, one entry", 73, 16,
          on(bench.dut.u_client_egress.even_write));
    tally("u_client_egress.g_entry.odd_entry_data", "clk_core", "gated", "odd_write, one entry", 73, 16,
          on(bench.dut.u_client_egress.odd_write));

    // status and configuration
    tally("u_status_bridge.counter", "clk_core", "enable", "reset or the event of that counter", 16, 11,
          on(bench.dut.u_status_bridge.core_reset) ? 11 : $countones(bench.dut.u_status_bridge.count_event));
    tally("u_status_bridge.holding_count", "clk_core", "enable", "request_sync differs from acknowledge", 176, 1,
          on(bench.dut.u_status_bridge.request_sync !== bench.dut.u_status_bridge.acknowledge));
    tally("u_config_sync.calendar", "clk_core", "enable", "reset or shadow_load", 40, 1,
          on(bench.dut.u_config_sync.reset || bench.dut.u_config_sync.shadow_load));
    tally("u_config_sync.inject_bits", "clk_core", "enable", "reset or arm_change", 16, 1,
          on(bench.dut.u_config_sync.reset || bench.dut.u_config_sync.arm_change));

    // SRAM pins, one line a buffer
    sram_edges++;
    sram_reads[0] += on(bench.dut.u_protection_core.g_buffer[0].u_delay_buffer.pin_enable &&
                        !bench.dut.u_protection_core.g_buffer[0].u_delay_buffer.pin_write);
    sram_writes[0] += on(bench.dut.u_protection_core.g_buffer[0].u_delay_buffer.pin_write);
    sram_reads[1] += on(bench.dut.u_protection_core.g_buffer[1].u_delay_buffer.pin_enable &&
                        !bench.dut.u_protection_core.g_buffer[1].u_delay_buffer.pin_write);
    sram_writes[1] += on(bench.dut.u_protection_core.g_buffer[1].u_delay_buffer.pin_write);
  end

  // RATE ADAPTER ENTRIES
  logic [CLIENTS-1:0][15:0] entry_writes;

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    assign read_clients[client] = bench.dut.u_rate_adapter.g_client[client].read;
    assign entry_writes[client] = bench.dut.u_rate_adapter.g_client[client].write_entry;
  end

  always @(posedge core_clk) begin
    tally("u_rate_adapter.g_client.g_entry.value", "clk_core", "gated", "write_entry, one entry", 66, CLIENTS * 16,
          $countones(entry_writes));
  end

  // PER PATH, CORE CLOCK
  for (genvar path = 0; path < 2; path++) begin : g_path
    always @(posedge core_clk) begin
      tally($sformatf("g_path[%0d].u_path_demapper.in_block", path), "clk_core", "valid", "rx_valid", 66, 1,
            on(bench.dut.g_path[path].u_path_demapper.rx_valid));
      tally($sformatf("g_path[%0d].u_path_demapper.even_block", path), "clk_core", "enable", "even_load", 66, 1,
            on(bench.dut.g_path[path].u_path_demapper.even_load));
      tally($sformatf("g_path[%0d].u_path_demapper.wr_word", path), "clk_core", "enable", "odd_load", 132, 1,
            on(bench.dut.g_path[path].u_path_demapper.odd_load));
      tally($sformatf("g_path[%0d].u_path_demapper.wr_index", path), "clk_core", "enable", "odd_load", 25, 1,
            on(bench.dut.g_path[path].u_path_demapper.odd_load));
      tally($sformatf("g_path[%0d].u_path_demapper.u_secded_encoder.partial", path), "clk_core", "enable", "even_load",
            8, 1, on(bench.dut.g_path[path].u_path_demapper.even_load));
      tally($sformatf("g_path[%0d].u_path_demapper.u_secded_encoder.code", path), "clk_core", "enable", "odd_load",
            9, 1, on(bench.dut.g_path[path].u_path_demapper.odd_load));
      tally($sformatf("g_path[%0d].u_path_demapper.frame_sequence", path), "clk_core", "enable",
            "reset, start_verify or a POH position while locked or verifying", 16, 1,
            on(bench.dut.g_path[path].u_path_demapper.reset || bench.dut.g_path[path].u_path_demapper.start_verify ||
               (bench.dut.g_path[path].u_path_demapper.in_valid && bench.dut.g_path[path].u_path_demapper.position_zero &&
                (bench.dut.g_path[path].u_path_demapper.locked || bench.dut.g_path[path].u_path_demapper.verify))));

      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.hold_word", path), "clk_core", "gated", "wr_valid",
            141, 1, on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.wr_valid));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.hold_index", path), "clk_core", "gated", "wr_valid",
            25, 1, on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.wr_valid));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.rd_word", path), "clk_core", "gated", "read_done",
            141, 1, on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.read_done));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.commit_index", path), "clk_core", "enable",
            "reset or pin_write", 25, 1,
            on(bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.reset ||
               bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.pin_write));
      tally($sformatf("u_protection_core.g_buffer[%0d].u_delay_buffer.first_index", path), "clk_core", "enable",
            "first write or restart", 25, 1,
            on((bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.pin_write &&
                !bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.known) ||
               bench.dut.u_protection_core.g_buffer[path].u_delay_buffer.restart));

      tally($sformatf("u_protection_core.g_decoder[%0d].u_secded_decoder.data", path), "clk_core", "gated", "in_valid",
            132, 1, on(bench.dut.u_protection_core.g_decoder[path].u_secded_decoder.in_valid));
      tally($sformatf("u_protection_core.g_decoder[%0d].u_secded_decoder.flip", path), "clk_core", "gated", "in_valid",
            132, 1, on(bench.dut.u_protection_core.g_decoder[path].u_secded_decoder.in_valid));
    end

    // receive FIFO, write side
    always @(posedge line_clk) begin
      tally($sformatf("g_path[%0d].u_rx_fifo.memory", path), "clk_line", "enable", "write, one entry", 66, 8,
            on(bench.dut.g_path[path].u_rx_fifo.write));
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
  // the enable low, enable. The tally reads these lines.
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
