// Ranchi-MTA top level: Ethernet clients to a protected 50G MTN group and back.
module ranchi_mta #(
  parameter int NUM_CLIENTS = 5
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_line,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         line_rst_n,
  input  logic         ring_rst_n,

  // LINE RECEIVE
  input  logic [65:0]  line_rx_working_data,
  input  logic         line_rx_working_valid,
  input  logic [65:0]  line_rx_standby_data,
  input  logic         line_rx_standby_valid,

  // LINE TRANSMIT
  output logic [65:0]  line_tx_working_data,
  output logic         line_tx_working_valid,
  output logic [65:0]  line_tx_standby_data,
  output logic         line_tx_standby_valid,

  // CLIENT STREAM IN
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic [2:0]   s_axis_tid,
  input  logic [0:0]   s_axis_tuser,
  output logic         s_axis_tready,

  // CLIENT STREAM OUT
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  output logic [2:0]   m_axis_tid,
  output logic [1:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  // TRAFFIC MANAGER PASS-THROUGH
  input  logic [511:0] tm_in_data,
  input  logic         tm_in_valid,
  output logic [511:0] tm_out_data,
  output logic         tm_out_valid,

  // REGISTER RING
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_capture_core,
  input  logic         test_capture_line,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CW = 3;

  // CLOCK CONTROLLERS
  logic core_clk;
  logic line_clk;
  logic ring_clk;
  logic capture_line_select;

  assign capture_line_select = test_capture_line & ~test_capture_core;

  clock_controller u_clock_controller_a (
    .clk_func       (clk_core),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (test_capture_core),
    .clk_out        (core_clk)
  );

  clock_controller u_clock_controller_b (
    .clk_func       (clk_line),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_line_select),
    .clk_out        (line_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (clk_ring),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

  // RESETS
  logic core_reset;
  logic core_reset_held;
  logic line_reset;
  logic ring_reset;
  logic line_reset_in_core;
  logic core_reset_in_line;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset),
    .held      (core_reset_held)
  );

  reset_sync u_line_reset_sync (
    .clk       (line_clk),
    .rst_n     (line_rst_n),
    .test_mode (test_mode),
    .reset     (line_reset),
    .held      ()
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset),
    .held      ()
  );

  // The other domain's reset is asserted at once in its synchronizer, so it
  // is registered by the local clock before it reaches logic that it does
  // not clear (FIFO valid and ready, the transmitter, the demappers). A
  // flop that goes metastable at the assertion has a whole cycle to settle,
  // and the reset is then held for at least two more edges.
  logic line_reset_core_raw;
  logic core_reset_line_raw;
  logic line_reset_core_flop;
  logic core_reset_line_flop;

  reset_sync u_line_reset_core_sync (
    .clk       (core_clk),
    .rst_n     (line_rst_n),
    .test_mode (test_mode),
    .reset     (line_reset_core_raw),
    .held      ()
  );

  reset_sync u_core_reset_line_sync (
    .clk       (line_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset_line_raw),
    .held      ()
  );

  always_ff @(posedge core_clk) begin
    line_reset_core_flop <= line_reset_core_raw;
  end

  always_ff @(posedge line_clk) begin
    core_reset_line_flop <= core_reset_line_raw;
  end

  // The tester drives every reset directly in test modes
  assign line_reset_in_core = test_mode ? line_reset_core_raw : line_reset_core_flop;
  assign core_reset_in_line = test_mode ? core_reset_line_raw : core_reset_line_flop;

  logic fifo_core_reset;
  logic fifo_line_reset;

  assign fifo_core_reset = core_reset | line_reset_in_core;
  assign fifo_line_reset = line_reset | core_reset_in_line;

  // RING AND CONFIGURATION
  logic                   reg_req;
  logic                   reg_write;
  logic [7:0]             reg_addr;
  logic [15:0]            reg_wdata;
  logic [15:0]            reg_rdata;

  logic [NUM_CLIENTS-1:0] cfg_client_enable;
  logic                   cfg_calendar_commit;
  logic [39:0]            cfg_calendar;
  logic [7:0]             cfg_group_id;
  logic [3:0]             cfg_protection_command;
  logic                   cfg_inject_arm;
  logic                   cfg_inject_path;
  logic                   cfg_inject_double;
  logic [15:0]            cfg_inject_bits;
  logic [16*12-1:0]       status_shadow;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  config_registers #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_config_registers (
    .clk                (ring_clk),
    .reset              (ring_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .client_enable      (cfg_client_enable),
    .calendar_commit    (cfg_calendar_commit),
    .calendar           (cfg_calendar),
    .group_id           (cfg_group_id),
    .protection_command (cfg_protection_command),
    .inject_arm         (cfg_inject_arm),
    .inject_path        (cfg_inject_path),
    .inject_double      (cfg_inject_double),
    .inject_bits        (cfg_inject_bits),
    .status_shadow      (status_shadow)
  );

  // CORE COPIES OF THE CONFIGURATION
  logic [NUM_CLIENTS-1:0] client_enable;
  logic                   enables_ready;
  logic [39:0]            calendar;
  logic [7:0]             group_id;
  logic [3:0]             protection_command;
  logic [1:0]             inject_request;
  logic                   inject_double;
  logic [15:0]            inject_bits;

  config_sync #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_config_sync (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .ring_client_enable     (cfg_client_enable),
    .ring_calendar_commit   (cfg_calendar_commit),
    .ring_calendar          (cfg_calendar),
    .ring_group_id          (cfg_group_id),
    .ring_protection_command(cfg_protection_command),
    .ring_inject_arm        (cfg_inject_arm),
    .ring_inject_path       (cfg_inject_path),
    .ring_inject_double     (cfg_inject_double),
    .ring_inject_bits       (cfg_inject_bits),
    .client_enable          (client_enable),
    .enables_ready          (enables_ready),
    .calendar               (calendar),
    .group_id               (group_id),
    .protection_command     (protection_command),
    .inject_request         (inject_request),
    .inject_double          (inject_double),
    .inject_bits            (inject_bits)
  );

  // SOURCE SIDE
  logic                   beat_valid;
  logic                   beat_ready;
  logic [CW-1:0]          beat_client;
  logic [63:0]            beat_data;
  logic [7:0]             beat_keep;
  logic                   beat_first;
  logic                   beat_last;
  logic                   beat_express;
  logic                   ingress_frame_dropped;

  logic [NUM_CLIENTS-1:0] adapter_room;
  logic [NUM_CLIENTS-1:0] adapter_flush;
  logic                   enc_valid;
  logic [CW-1:0]          enc_client;
  logic [1:0]             enc_count;
  logic [65:0]            enc_block0;
  logic [65:0]            enc_block1;

  logic [NUM_CLIENTS-1:0] adapter_nonempty;
  logic                   adapter_read;
  logic [CW-1:0]          adapter_read_client;
  logic [65:0]            adapter_read_block;

  logic                   tx_block_valid;
  logic                   tx_block_ready;
  logic [65:0]            tx_block;

  client_ingress #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_client_ingress (
    .clk           (core_clk),
    .reset         (core_reset),
    .reset_held    (core_reset_held),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .client_enable (client_enable),
    .enables_ready (enables_ready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_client   (beat_client),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_express  (beat_express),
    .frame_dropped (ingress_frame_dropped)
  );

  encoder_66b #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_encoder_66b (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .client_enable (client_enable),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_client   (beat_client),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_express  (beat_express),
    .adapter_room  (adapter_room),
    .adapter_flush (adapter_flush),
    .enc_valid     (enc_valid),
    .enc_client    (enc_client),
    .enc_count     (enc_count),
    .enc_block0    (enc_block0),
    .enc_block1    (enc_block1)
  );

  rate_adapter #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_rate_adapter (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .flush       (adapter_flush),
    .wr_valid    (enc_valid),
    .wr_client   (enc_client),
    .wr_count    (enc_count),
    .wr_block0   (enc_block0),
    .wr_block1   (enc_block1),
    .room        (adapter_room),
    .nonempty    (adapter_nonempty),
    .rd_en       (adapter_read),
    .rd_client   (adapter_read_client),
    .rd_block    (adapter_read_block)
  );

  calendar_mapper #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_calendar_mapper (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .calendar         (calendar),
    .group_id         (group_id),
    .client_enable    (client_enable),
    .adapter_flush    (adapter_flush),
    .adapter_nonempty (adapter_nonempty),
    .adapter_read     (adapter_read),
    .adapter_client   (adapter_read_client),
    .adapter_block    (adapter_read_block),
    .tx_valid         (tx_block_valid),
    .tx_ready         (tx_block_ready),
    .tx_block         (tx_block)
  );

  logic        tx_line_valid;
  logic        tx_line_ready;
  logic [65:0] tx_line_block;
  logic        tx_overflow_unused;

  async_fifo #(
    .WIDTH        (66),
    .WRITER_WAITS (1'b1)
  ) u_tx_fifo (
    .wr_clk      (core_clk),
    .wr_reset    (fifo_core_reset),
    .scan_en     (scan_en),
    .wr_valid    (tx_block_valid),
    .wr_ready    (tx_block_ready),
    .wr_data     (tx_block),
    .rd_clk      (line_clk),
    .rd_reset    (fifo_line_reset),
    .rd_valid    (tx_line_valid),
    .rd_ready    (tx_line_ready),
    .rd_data     (tx_line_block),
    .rd_overflow (tx_overflow_unused)
  );

  line_transmitter u_line_transmitter (
    .clk           (line_clk),
    .reset         (fifo_line_reset),
    .core_reset    (core_reset_line_flop),
    .fifo_valid    (tx_line_valid),
    .fifo_ready    (tx_line_ready),
    .fifo_block    (tx_line_block),
    .working_data  (line_tx_working_data),
    .working_valid (line_tx_working_valid),
    .standby_data  (line_tx_standby_data),
    .standby_valid (line_tx_standby_valid)
  );

  // SINK SIDE, PER PATH
  logic [1:0]        rx_valid;
  logic [1:0]        rx_ready;
  logic [1:0][65:0]  rx_block;
  logic [1:0]        rx_overflow;
  logic [1:0][65:0]  line_rx_data;
  logic [1:0]        line_rx_valid;

  logic [1:0]        path_locked;
  logic [1:0]        path_fail;
  logic [1:0]        path_relock;
  logic [1:0]        path_poh_error;
  logic [1:0]        path_bip_error;
  logic [1:0]        wr_valid;
  logic [1:0][24:0]  wr_index;
  logic [1:0][140:0] wr_word;

  assign line_rx_data[0] = line_rx_working_data;
  assign line_rx_data[1] = line_rx_standby_data;
  assign line_rx_valid   = {line_rx_standby_valid, line_rx_working_valid};

  for (genvar path = 0; path < 2; path++) begin : g_path

    async_fifo #(
      .WIDTH (66)
    ) u_rx_fifo (
      .wr_clk      (line_clk),
      .wr_reset    (fifo_line_reset),
      .scan_en     (scan_en),
      .wr_valid    (line_rx_valid[path]),
      .wr_ready    (),
      .wr_data     (line_rx_data[path]),
      .rd_clk      (core_clk),
      .rd_reset    (fifo_core_reset),
      .rd_valid    (rx_valid[path]),
      .rd_ready    (rx_ready[path]),
      .rd_data     (rx_block[path]),
      .rd_overflow (rx_overflow[path])
    );

    path_demapper #(
      .PATH (path)
    ) u_path_demapper (
      .clk            (core_clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .fifo_flush     (line_reset_in_core),
      .fifo_overflow  (rx_overflow[path]),
      .rx_valid       (rx_valid[path]),
      .rx_ready       (rx_ready[path]),
      .rx_block       (rx_block[path]),
      .group_id       (group_id),
      .inject_request (inject_request[path]),
      .inject_double  (inject_double),
      .inject_bits    (inject_bits),
      .locked         (path_locked[path]),
      .signal_fail    (path_fail[path]),
      .relock         (path_relock[path]),
      .poh_error      (path_poh_error[path]),
      .bip_error      (path_bip_error[path]),
      .wr_valid       (wr_valid[path]),
      .wr_index       (wr_index[path]),
      .wr_word        (wr_word[path])
    );

  end

  // DELAY BUFFERS, ALIGNER AND SELECTOR
  logic [5:0]  egress_free;
  logic        sel_valid;
  logic [65:0] sel_block;
  logic [9:0]  sel_position;
  logic        sel_cut;
  logic        sel_discard;
  logic [NUM_CLIENTS-1:0] express_open;
  logic [1:0]  rx_corrected;
  logic [1:0]  rx_uncorrectable;
  logic [9:0]  protection_status;
  logic        switch_event;

  protection_core #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_protection_core (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .path_locked        (path_locked),
    .path_fail          (path_fail),
    .path_relock        (path_relock),
    .wr_valid           (wr_valid),
    .wr_index           (wr_index),
    .wr_word            (wr_word),
    .protection_command (protection_command),
    .egress_free        (egress_free),
    .express_open       (express_open),
    .sel_valid          (sel_valid),
    .sel_block          (sel_block),
    .sel_position       (sel_position),
    .sel_cut            (sel_cut),
    .sel_discard        (sel_discard),
    .corrected          (rx_corrected),
    .uncorrectable      (rx_uncorrectable),
    .status             (protection_status),
    .switch_event       (switch_event)
  );

  // SINK SIDE, CLIENT
  logic          cb_valid;
  logic [CW-1:0] cb_client;
  logic [65:0]   cb_block;
  logic          cb_cut;
  logic          cb_discard;

  logic [1:0]    dec_count;
  logic [77:0]   dec_beat0;
  logic [77:0]   dec_beat1;
  logic          egress_frame_dropped;

  calendar_demapper #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_calendar_demapper (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .calendar      (calendar),
    .client_enable (client_enable),
    .sel_valid     (sel_valid),
    .sel_block     (sel_block),
    .sel_position  (sel_position),
    .sel_cut       (sel_cut),
    .sel_discard   (sel_discard),
    .cb_valid      (cb_valid),
    .cb_client     (cb_client),
    .cb_block      (cb_block),
    .cb_cut        (cb_cut),
    .cb_discard    (cb_discard)
  );

  decoder_66b #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_decoder_66b (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .client_enable (client_enable),
    .cb_valid      (cb_valid),
    .cb_client     (cb_client),
    .cb_block      (cb_block),
    .cb_cut        (cb_cut),
    .cb_discard    (cb_discard),
    .express_open  (express_open),
    .frame_dropped (egress_frame_dropped),
    .out_count     (dec_count),
    .out_beat0     (dec_beat0),
    .out_beat1     (dec_beat1)
  );

  client_egress u_client_egress (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_count      (dec_count),
    .in_beat0      (dec_beat0),
    .in_beat1      (dec_beat1),
    .free          (egress_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // STATUS
  status_bridge u_status_bridge (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ingress_dropped   (ingress_frame_dropped),
    .egress_dropped    (egress_frame_dropped),
    .poh_error         (path_poh_error),
    .bip_error         (path_bip_error),
    .corrected         (rx_corrected),
    .uncorrectable     (rx_uncorrectable),
    .switch_event      (switch_event),
    .protection_status (protection_status),
    .status_shadow     (status_shadow)
  );

  // TRAFFIC MANAGER PASS-THROUGH
  passthrough_bus u_passthrough_bus (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_data   (tm_in_data),
    .in_valid  (tm_in_valid),
    .out_data  (tm_out_data),
    .out_valid (tm_out_valid)
  );

  // Scan chains are stitched after placement and take over these outputs.
  assign scan_out = '0;

endmodule
