`timescale 1ns/1ps

module boundary_tb;
  import bench_pkg::*;

  localparam real LINE_PERIOD = 1.28;
  localparam real FRAME_NS = 1024.0 * LINE_PERIOD;
  localparam logic [15:0] GROUP = 16'h005A;
  localparam int  FAR_END_TIMEOUT = 20;   // clk_line cycles without a block that a far end takes as a gap
  localparam int  SHOWN = 4;              // failures printed for each kind

  // CLOCKS
  // Each generator notes the time of its latest rising edge before the edge, so a probe can tell whether it
  // changed in the time step of an edge.
  real  core_period = 1.0;
  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic clk_ring = 1'b0;
  real  core_edge_ns = -10.0;
  real  line_edge_ns = -10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      if (!clk_core) core_edge_ns = $realtime;
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(LINE_PERIOD / 2.0);
      if (!clk_line) line_edge_ns = $realtime;
      clk_line = ~clk_line;
    end
  end

  always #5.000 clk_ring = ~clk_ring;

  // DESIGN AND FAR END
  // Reset pins are driven at chosen times, never on a clock edge. The other inputs change 100 ps after the
  // bench's edges, so they never race the gated clocks inside.
  logic         core_rst_n = 1'b0;
  logic         line_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         far_core_rst_n = 1'b0;
  logic         far_line_rst_n = 1'b0;

  logic [65:0]  line_rx_working_data;
  logic         line_rx_working_valid;
  logic [65:0]  line_rx_standby_data;
  logic         line_rx_standby_valid;
  logic [65:0]  line_tx_working_data;
  logic         line_tx_working_valid;
  logic [65:0]  line_tx_standby_data;
  logic         line_tx_standby_valid;
  logic [63:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [2:0]   s_axis_tid = '0;
  logic [0:0]   s_axis_tuser = '0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [2:0]   m_axis_tid;
  logic [1:0]   m_axis_tuser;
  logic [511:0] tm_out_data;
  logic         tm_out_valid;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_mid_data;
  logic         ring_mid_valid;
  logic [15:0]  scan_out;

  logic [65:0]  far_rx_working_data;
  logic         far_rx_working_valid;
  logic [65:0]  far_rx_standby_data;
  logic         far_rx_standby_valid;
  logic [65:0]  far_tx_working_data;
  logic         far_tx_working_valid;
  logic [65:0]  far_tx_standby_data;
  logic         far_tx_standby_valid;
  logic         far_s_axis_tready;
  logic [63:0]  far_m_axis_tdata;
  logic [7:0]   far_m_axis_tkeep;
  logic         far_m_axis_tlast;
  logic         far_m_axis_tvalid;
  logic [2:0]   far_m_axis_tid;
  logic [1:0]   far_m_axis_tuser;
  logic [511:0] far_tm_out_data;
  logic         far_tm_out_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  far_scan_out;

  wire [65:0]   line_rx_working_data_pin;
  wire          line_rx_working_valid_pin;
  wire [65:0]   line_rx_standby_data_pin;
  wire          line_rx_standby_valid_pin;
  wire [63:0]   s_axis_tdata_pin;
  wire [7:0]    s_axis_tkeep_pin;
  wire          s_axis_tlast_pin;
  wire          s_axis_tvalid_pin;
  wire [2:0]    s_axis_tid_pin;
  wire [0:0]    s_axis_tuser_pin;
  wire [15:0]   ring_in_data_pin;
  wire          ring_in_valid_pin;
  wire [65:0]   far_rx_working_data_pin;
  wire          far_rx_working_valid_pin;
  wire [65:0]   far_rx_standby_data_pin;
  wire          far_rx_standby_valid_pin;
  wire [15:0]   ring_mid_data_pin;
  wire          ring_mid_valid_pin;
  assign #0.1 line_rx_working_data_pin = line_rx_working_data;
  assign #0.1 line_rx_working_valid_pin = line_rx_working_valid;
  assign #0.1 line_rx_standby_data_pin = line_rx_standby_data;
  assign #0.1 line_rx_standby_valid_pin = line_rx_standby_valid;
  assign #0.1 s_axis_tdata_pin = s_axis_tdata;
  assign #0.1 s_axis_tkeep_pin = s_axis_tkeep;
  assign #0.1 s_axis_tlast_pin = s_axis_tlast;
  assign #0.1 s_axis_tvalid_pin = s_axis_tvalid;
  assign #0.1 s_axis_tid_pin = s_axis_tid;
  assign #0.1 s_axis_tuser_pin = s_axis_tuser;
  assign #0.1 ring_in_data_pin = ring_in_data;
  assign #0.1 ring_in_valid_pin = ring_in_valid;
  assign #0.1 far_rx_working_data_pin = far_rx_working_data;
  assign #0.1 far_rx_working_valid_pin = far_rx_working_valid;
  assign #0.1 far_rx_standby_data_pin = far_rx_standby_data;
  assign #0.1 far_rx_standby_valid_pin = far_rx_standby_valid;
  assign #0.1 ring_mid_data_pin = ring_mid_data;
  assign #0.1 ring_mid_valid_pin = ring_mid_valid;

  ranchi_mta dut (
    .clk_core              (clk_core),
    .clk_line              (clk_line),
    .clk_ring              (clk_ring),
    .scan_clk              (1'b0),
    .core_rst_n            (core_rst_n),
    .line_rst_n            (line_rst_n),
    .ring_rst_n            (ring_rst_n),
    .line_rx_working_data  (line_rx_working_data_pin),
    .line_rx_working_valid (line_rx_working_valid_pin),
    .line_rx_standby_data  (line_rx_standby_data_pin),
    .line_rx_standby_valid (line_rx_standby_valid_pin),
    .line_tx_working_data  (line_tx_working_data),
    .line_tx_working_valid (line_tx_working_valid),
    .line_tx_standby_data  (line_tx_standby_data),
    .line_tx_standby_valid (line_tx_standby_valid),
    .s_axis_tdata          (s_axis_tdata_pin),
    .s_axis_tkeep          (s_axis_tkeep_pin),
    .s_axis_tlast          (s_axis_tlast_pin),
    .s_axis_tvalid         (s_axis_tvalid_pin),
    .s_axis_tid            (s_axis_tid_pin),
    .s_axis_tuser          (s_axis_tuser_pin),
    .s_axis_tready         (s_axis_tready),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tkeep          (m_axis_tkeep),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tid            (m_axis_tid),
    .m_axis_tuser          (m_axis_tuser),
    .m_axis_tready         (1'b1),
    .tm_in_data            ('0),
    .tm_in_valid           (1'b0),
    .tm_out_data           (tm_out_data),
    .tm_out_valid          (tm_out_valid),
    .ring_in_data          (ring_in_data_pin),
    .ring_in_valid         (ring_in_valid_pin),
    .ring_out_data         (ring_mid_data),
    .ring_out_valid        (ring_mid_valid),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .test_capture_core     (1'b0),
    .test_capture_line     (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out)
  );

  // The far end takes the design's line output and is the next node of the register ring
  ranchi_mta far_end (
    .clk_core              (clk_core),
    .clk_line              (clk_line),
    .clk_ring              (clk_ring),
    .scan_clk              (1'b0),
    .core_rst_n            (far_core_rst_n),
    .line_rst_n            (far_line_rst_n),
    .ring_rst_n            (ring_rst_n),
    .line_rx_working_data  (far_rx_working_data_pin),
    .line_rx_working_valid (far_rx_working_valid_pin),
    .line_rx_standby_data  (far_rx_standby_data_pin),
    .line_rx_standby_valid (far_rx_standby_valid_pin),
    .line_tx_working_data  (far_tx_working_data),
    .line_tx_working_valid (far_tx_working_valid),
    .line_tx_standby_data  (far_tx_standby_data),
    .line_tx_standby_valid (far_tx_standby_valid),
    .s_axis_tdata          ('0),
    .s_axis_tkeep          ('0),
    .s_axis_tlast          (1'b0),
    .s_axis_tvalid         (1'b0),
    .s_axis_tid            ('0),
    .s_axis_tuser          ('0),
    .s_axis_tready         (far_s_axis_tready),
    .m_axis_tdata          (far_m_axis_tdata),
    .m_axis_tkeep          (far_m_axis_tkeep),
    .m_axis_tlast          (far_m_axis_tlast),
    .m_axis_tvalid         (far_m_axis_tvalid),
    .m_axis_tid            (far_m_axis_tid),
    .m_axis_tuser          (far_m_axis_tuser),
    .m_axis_tready         (1'b1),
    .tm_in_data            ('0),
    .tm_in_valid           (1'b0),
    .tm_out_data           (far_tm_out_data),
    .tm_out_valid          (far_tm_out_valid),
    .ring_in_data          (ring_mid_data_pin),
    .ring_in_valid         (ring_mid_valid_pin),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .test_capture_core     (1'b0),
    .test_capture_line     (1'b0),
    .scan_in               ('0),
    .scan_out              (far_scan_out)
  );

  line_loop u_loop_working (
    .clk      (clk_line),
    .tx_data  (line_tx_working_data),
    .tx_valid (line_tx_working_valid),
    .rx_data  (line_rx_working_data),
    .rx_valid (line_rx_working_valid)
  );

  line_loop u_loop_standby (
    .clk      (clk_line),
    .tx_data  (line_tx_standby_data),
    .tx_valid (line_tx_standby_valid),
    .rx_data  (line_rx_standby_data),
    .rx_valid (line_rx_standby_valid)
  );

  line_loop u_far_working (
    .clk      (clk_line),
    .tx_data  (line_tx_working_data),
    .tx_valid (line_tx_working_valid),
    .rx_data  (far_rx_working_data),
    .rx_valid (far_rx_working_valid)
  );

  line_loop u_far_standby (
    .clk      (clk_line),
    .tx_data  (line_tx_standby_data),
    .tx_valid (line_tx_standby_valid),
    .rx_data  (far_rx_standby_data),
    .rx_valid (far_rx_standby_valid)
  );

  // RUN CONTROL
  string test_name = "";
  int    failures = 0;
  bit    stopped = 0;
  real   watchdog_ns = 60000.0;

  function automatic void stop_bench(string why);
    stopped = 1;
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, why, $realtime);
    $finish;
  endfunction

  function automatic void note_failure(string why);
    failures++;
    $display("BENCH FAIL %s: %s", test_name, why);
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) stop_bench($sformatf("watchdog at %0.0f ns", watchdog_ns));
    end
  end

  // REGISTER RING
  // Node 0 is the design and node 1 the far end. Every answer leaves the far end.
  logic [15:0] ring_words [$];
  logic [7:0]  ring_tag = '0;

  always @(posedge clk_ring) begin
    if (ring_out_valid) ring_words.push_back(ring_out_data);
  end

  task automatic reg_write(input int node, input logic [15:0] address, input logic [15:0] data);
    logic [15:0] head;
    int waited = 0;
    ring_tag = ring_tag + 8'd1;
    head = {2'b01, 6'(node), ring_tag};
    ring_words.delete();
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= head;
    @(posedge clk_ring);
    ring_in_data <= address;
    @(posedge clk_ring);
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    while (ring_words.size() < 3) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 40) stop_bench($sformatf("register ring: no answer to the write of %h at node %0d", address, node));
    end
    if (ring_words[0] !== {2'b11, 6'd0, ring_tag} || ring_words[1] !== address) begin
      stop_bench($sformatf("register ring: write of %h at node %0d answered %h %h", address, node, ring_words[0],
                           ring_words[1]));
    end
  endtask

  // BRING-UP
  task automatic bring_up();
    #25;
    @(posedge clk_ring);
    #0.3;
    ring_rst_n = 1'b1;
    @(posedge clk_line);
    #0.3;
    line_rst_n = 1'b1;
    far_line_rst_n = 1'b1;
    @(posedge clk_core);
    #0.3;
    core_rst_n = 1'b1;
    far_core_rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    for (int node = 0; node < 2; node++) begin
      reg_write(node, CALENDAR_0, calendar_register(0));
      reg_write(node, CALENDAR_1, calendar_register(1));
      reg_write(node, CALENDAR_2, calendar_register(2));
      reg_write(node, GROUP_ID, GROUP);
      reg_write(node, CALENDAR_COMMIT, 16'h0001);
      reg_write(node, CALENDAR_COMMIT, 16'h0000);
      reg_write(node, CLIENT_ENABLE, 16'(ALL_CLIENTS));
    end
    #100;
    $display("%0.0f ns: both nodes configured", $realtime);
  endtask

  // CLIENT STREAM IN
  // Beats go round the clients in calendar order, so every rate adapter is refilled at its share of the
  // slots. The upstream is not reset with the block: a beat stays on s_axis until a cycle with TREADY high.
  bit          sending = 0;
  bit          offered = 0;
  int          offered_client = 0;
  int          slot_turn = 0;
  int          frame_offset [TID_VALUES];
  int          frame_length [TID_VALUES];
  int unsigned sent_serial [TID_VALUES];
  int          preemptable [TID_VALUES];
  bit          disabled [TID_VALUES];    // client disabled by the run, its blocks are no longer predicted

  // Expected line blocks of each client: bit 64 marks a data block, bits 63:0 are block bits 65:2
  logic [64:0] expected_blocks [TID_VALUES][$];

  initial begin
    for (int c = 0; c < TID_VALUES; c++) begin
      frame_offset[c] = 0;
      frame_length[c] = 0;
      sent_serial[c] = 0;
      preemptable[c] = 0;
      disabled[c] = 0;
    end
  end

  function automatic int length_of(int client, int unsigned serial);
    logic [31:0] mix = serial * 32'h7FEB352D + client * 32'h846CA68B + 32'h165667B1;
    mix = mix ^ (mix >> 15);
    return 64 + int'(mix % 32'd1400);
  endfunction

  function automatic void choose_beat();
    int c = SLOT_CLIENT[slot_turn];
    slot_turn = (slot_turn + 1) % 10;
    if (frame_offset[c] >= frame_length[c]) begin
      sent_serial[c]++;
      frame_length[c] = length_of(c, sent_serial[c]);
      frame_offset[c] = 0;
    end
    offered_client = c;
    offered = 1;
  endfunction

  function automatic logic [63:0] beat_data(int client, int offset);
    logic [63:0] data = '0;
    for (int i = 0; i < 8; i++) begin
      if (offset + i < frame_length[client]) begin
        data[8*i +: 8] = frame_byte(client, sent_serial[client], frame_length[client], offset + i);
      end
    end
    return data;
  endfunction

  // The blocks that a beat makes, as the specification's Frames into blocks gives them
  function automatic void predict_blocks(int client);
    int          left = frame_length[client] - frame_offset[client];
    bit          first = frame_offset[client] == 0;
    bit          last = left <= 8;
    logic [63:0] data = beat_data(client, frame_offset[client]);
    logic [7:0]  smd;
    logic [63:0] terminate;

    if (disabled[client]) return;
    if (first) begin
      smd = SMD_S[preemptable[client] % 4];
      preemptable[client]++;
      expected_blocks[client].push_back({1'b0, smd, {6{8'h55}}, TYPE_START});
    end
    if (!last || left == 8) expected_blocks[client].push_back({1'b1, data});
    if (last) begin
      terminate = '0;
      terminate[7:0] = TERMINATE_TYPE[left % 8];
      for (int j = 0; j < left % 8; j++) begin
        terminate[8 + 8*j +: 8] = data[8*j +: 8];
      end
      expected_blocks[client].push_back({1'b0, terminate});
    end
  endfunction

  always @(posedge clk_core) begin
    int c;
    int left;
    if (offered && s_axis_tready === 1'b1) begin
      predict_blocks(offered_client);
      frame_offset[offered_client] += 8;
      offered = 0;
    end
    if (!offered && sending) choose_beat();
    s_axis_tvalid <= offered;
    if (offered) begin
      c = offered_client;
      left = frame_length[c] - frame_offset[c];
      s_axis_tdata <= beat_data(c, frame_offset[c]);
      for (int i = 0; i < 8; i++) begin
        s_axis_tkeep[i] <= i < left;
      end
      s_axis_tid <= 3'(c);
      s_axis_tuser <= 1'b0;
      s_axis_tlast <= left <= 8;
    end
  end

  // FAR END CLIENT STREAM OUT
  // A frame that leaves the far end without TUSER[1] must be a frame that was sent on its TID, whole.
  bit          far_open [TID_VALUES];
  int          far_length [TID_VALUES];
  int unsigned far_hash [TID_VALUES];
  logic [7:0]  far_head [TID_VALUES][4];
  int          far_intact = 0;
  int          far_cut = 0;
  int          far_wrong = 0;
  int          far_wrong_window = 0;   // since the last line reset
  bit          far_judged = 0;

  initial begin
    for (int c = 0; c < TID_VALUES; c++) begin
      far_open[c] = 0;
    end
  end

  function automatic void far_frame_ended(int tid, bit cut);
    int unsigned serial = {8'd0, far_head[tid][3], far_head[tid][1], far_head[tid][0]};
    bit          named = far_length[tid] >= 4 && far_head[tid][2] == {5'h15, 3'(tid)};
    bit          intact = named && serial >= 1 && serial <= sent_serial[tid] &&
                          far_length[tid] == length_of(tid, serial) &&
                          far_hash[tid] == frame_hash(tid, serial, far_length[tid]);
    if (cut) begin
      far_cut++;
      return;
    end
    if (intact) begin
      far_intact++;
      return;
    end
    far_wrong++;
    far_wrong_window++;
    if (far_wrong <= SHOWN) begin
      if (far_length[tid] >= 4 && far_head[tid][2][7:3] == 5'h15 && far_head[tid][2][2:0] != 3'(tid)) begin
        note_failure($sformatf("far end m_axis TID %0d at %0.3f ns: frame of %0d bytes without TUSER[1] holds the bytes of client %0d (frame %0d)",
                               tid, $realtime, far_length[tid], far_head[tid][2][2:0], serial));
      end else if (named) begin
        note_failure($sformatf("far end m_axis TID %0d at %0.3f ns: frame of %0d bytes without TUSER[1] is not whole (frame %0d has %0d bytes)",
                               tid, $realtime, far_length[tid], serial, length_of(tid, serial)));
      end else begin
        note_failure($sformatf("far end m_axis TID %0d at %0.3f ns: frame of %0d bytes without TUSER[1] is not a frame that was sent (first bytes %h %h %h %h)",
                               tid, $realtime, far_length[tid], far_head[tid][0], far_head[tid][1], far_head[tid][2], far_head[tid][3]));
      end
    end
  endfunction

  always @(negedge clk_core) begin
    int t;
    if (far_judged && far_core_rst_n && far_m_axis_tvalid) begin
      t = int'(far_m_axis_tid);
      if (t >= NUM_CLIENTS) begin
        note_failure($sformatf("far end m_axis: TID %0d out of range", t));
      end else begin
        if (!far_open[t]) begin
          far_open[t] = 1;
          far_length[t] = 0;
          far_hash[t] = hash_start();
          far_head[t] = '{default: 8'h00};
        end
        for (int i = 0; i < 8; i++) begin
          if (far_m_axis_tkeep[i]) begin
            far_hash[t] = hash_step(far_hash[t], far_m_axis_tdata[8*i +: 8]);
            if (far_length[t] < 4) far_head[t][far_length[t]] = far_m_axis_tdata[8*i +: 8];
            far_length[t]++;
          end
        end
        if (far_m_axis_tlast) begin
          far_open[t] = 0;
          far_frame_ended(t, far_m_axis_tuser[1]);
        end
      end
    end
  end

  // LINE HEADERS
  // Positions are counted from the first valid block after the core reset, and the client of each calendar
  // position follows from the slot counter. A block is a data block when it is the next data block predicted
  // for that client from the beats taken at s_axis. The header is never used to classify a block.
  localparam int POH_BLOCK = 0;
  localparam int IDLE_BLOCK = 1;
  localparam int START_BLOCK = 2;
  localparam int DATA_BLOCK = 3;
  localparam int TERMINATE_BLOCK = 4;
  localparam int ERROR_BLOCK = 5;
  localparam logic [63:0] IDLE_PAYLOAD = {56'd0, TYPE_IDLE};
  localparam logic [63:0] ERROR_PAYLOAD = {{8{7'h1E}}, TYPE_IDLE};
  localparam string CLASS_NAME [6] = '{"POH", "idle", "start", "data", "terminate", "error"};

  bit          header_judged = 0;
  bit          tx_started = 0;
  int          tx_position = 0;
  int          tx_slot = 0;
  logic [15:0] tx_sequence = '0;
  int          class_count [6] = '{default: 0};
  int          class_wrong [6] = '{default: 0};
  int          invalid_headers = 0;
  int          unknown_blocks = 0;
  int          bridge_mismatches = 0;
  bit          line_open [TID_VALUES];
  bit          error_sent [TID_VALUES];

  initial begin
    for (int c = 0; c < TID_VALUES; c++) begin
      line_open[c] = 0;
      error_sent[c] = 0;
    end
  end

  function automatic void judge_header(int kind, logic [65:0] block, string where);
    logic [1:0] wanted = kind == DATA_BLOCK ? 2'b10 : 2'b01;
    string      family = kind == DATA_BLOCK ? "data" : "control";
    class_count[kind]++;
    if (block[1:0] != 2'b01 && block[1:0] != 2'b10) begin
      invalid_headers++;
      if (invalid_headers <= SHOWN) begin
        note_failure($sformatf("line_tx %s block%s at %0.3f ns has the invalid sync header 2'b%b", CLASS_NAME[kind],
                               where, $realtime, block[1:0]));
      end
      return;
    end
    if (block[1:0] != wanted) begin
      class_wrong[kind]++;
      if (class_wrong[kind] == 1) begin
        note_failure($sformatf("line_tx %s block%s at %0.3f ns has sync header 2'b%b, a %s block takes 2'b%b",
                               CLASS_NAME[kind], where, $realtime, block[1:0], family, wanted));
      end
    end
  endfunction

  function automatic void judge_line_block(logic [65:0] block);
    logic [63:0] payload = block[65:2];
    int          client;
    int          kind;
    string       where;

    if (!tx_started) begin
      tx_started = 1;
      tx_position = 0;
      tx_slot = 0;
      tx_sequence = '0;
    end

    // Position 0 carries the POH, recognised by its type, sequence and phase
    if (tx_position == 0) begin
      if (payload[7:0] != TYPE_POH || payload[23:8] != tx_sequence || payload[27:24] != 4'(tx_slot)) begin
        stop_bench($sformatf("line_tx: block %h at position 0 is not the POH of sequence %0d and phase %0d",
                             block, tx_sequence, tx_slot));
      end
      judge_header(POH_BLOCK, block, $sformatf(" (sequence %0d)", tx_sequence));
      tx_sequence++;
      tx_position = 1;
      return;
    end

    client = SLOT_CLIENT[tx_slot];
    tx_slot = (tx_slot + 1) % 10;
    tx_position = (tx_position + 1) % 1024;
    where = $sformatf(" of client %0d", client);
    if (expected_blocks[client].size() > 0 && expected_blocks[client][0][63:0] == payload) begin
      if (expected_blocks[client][0][64]) kind = DATA_BLOCK;
      else if (payload[7:0] == TYPE_START) kind = START_BLOCK;
      else kind = TERMINATE_BLOCK;
      void'(expected_blocks[client].pop_front());
      line_open[client] = kind != TERMINATE_BLOCK;
    end else if (payload == IDLE_PAYLOAD) begin
      kind = IDLE_BLOCK;
      where = "";
    end else if (payload == ERROR_PAYLOAD && disabled[client]) begin
      kind = ERROR_BLOCK;
      error_sent[client] = 1;
      line_open[client] = 0;
      expected_blocks[client].delete();
    end else begin
      unknown_blocks++;
      if (unknown_blocks <= SHOWN) begin
        note_failure($sformatf("line_tx: block %h in a slot of client %0d at %0.3f ns is neither the client's next block nor an idle block",
                               block, client, $realtime));
      end
      return;
    end
    judge_header(kind, block, where);
  endfunction

  always @(negedge clk_line) begin
    if (header_judged) begin
      if (line_tx_standby_valid !== line_tx_working_valid ||
          (line_tx_working_valid && line_tx_standby_data !== line_tx_working_data)) begin
        bridge_mismatches++;
        if (bridge_mismatches <= SHOWN) note_failure($sformatf("line_tx: standby differs from working at %0.3f ns",
                                                               $realtime));
      end
      if (line_tx_working_valid === 1'b1) judge_line_block(line_tx_working_data);
    end
  end

  // POH SPACING
  // POHs are found by their contents. Between two POHs either every position is sent, or the line is idle long
  // enough for a far end to see a gap.
  bit          spacing_judged = 0;
  bit          spacing_poh_seen = 0;
  int          spacing_blocks = 0;
  int          low_run = 0;
  int          longest_low = 0;
  logic [15:0] spacing_sequence = '0;
  int          spacing_frames = 0;
  int          reset_count = 0;
  int          reset_in_span = 0;      // line resets since the last POH
  string       reset_note = "";

  function automatic bit poh_contents(logic [65:0] block);
    return (block[1:0] == 2'b01 || block[1:0] == 2'b10) && block[9:2] == TYPE_POH &&
           block[45:38] == GROUP[7:0] && block[65:46] == '0;
  endfunction

  always @(negedge clk_line) begin
    if (spacing_judged) begin
      if (line_tx_working_valid !== 1'b1) begin
        low_run++;
        if (low_run > longest_low) longest_low = low_run;
      end else begin
        low_run = 0;
        if (poh_contents(line_tx_working_data)) begin
          if (spacing_poh_seen) begin
            spacing_frames++;
            if (spacing_blocks == 1023 && line_tx_working_data[25:10] == spacing_sequence + 16'd1) begin
              if (reset_in_span > 0) begin
                $display("%0.0f ns: %s: valid low for at most %0d clk_line cycles, POH %0d follows after 1023 blocks",
                         $realtime, reset_note, longest_low, line_tx_working_data[25:10]);
              end
            end else if (longest_low >= FAR_END_TIMEOUT) begin
              $display("%0.0f ns: %s: valid low for %0d clk_line cycles, POH %0d follows POH %0d after %0d blocks",
                       $realtime, reset_in_span > 0 ? reset_note : "no line reset", longest_low,
                       line_tx_working_data[25:10], spacing_sequence, spacing_blocks);
            end else begin
              note_failure($sformatf("line_tx: POH %0d follows POH %0d after %0d blocks (1023 expected) with valid low for at most %0d clk_line cycles (%s)",
                                     line_tx_working_data[25:10], spacing_sequence, spacing_blocks, longest_low,
                                     reset_in_span > 0 ? reset_note : "no line reset"));
            end
          end
          spacing_poh_seen = 1;
          spacing_sequence = line_tx_working_data[25:10];
          spacing_blocks = 0;
          longest_low = 0;
          reset_in_span = 0;
        end else begin
          spacing_blocks++;
        end
      end
    end
  end

  // LINE POSITIONS ACROSS LINE RESETS
  // Each valid block on line_tx_working gets its absolute position, the frame sequence times 1024 plus its
  // position in the frame. The first frame has sequence 0 and phase 0, so the slot of every calendar position
  // follows from it. A line reset leaves a gap of unknown length on the line, so the blocks after the gap are
  // held until the next POH gives their positions. The positions lost are those from the gap to that POH less
  // the blocks received in between, which is the count of valid blocks between the two POHs around the reset
  // against 1024 a frame.
  bit          positions_judged = 0;
  bit          positions_started = 0;
  bit          positions_known = 0;
  bit          line_reset_pending = 0;   // set by a run as it asserts line_rst_n
  int          line_absolute = 0;        // position of the next valid block
  int          gap_start = 0;
  logic [65:0] gap_blocks [$];
  bit          may_skip [TID_VALUES];    // the client's next block may lie beyond blocks lost in the gap
  int          gaps_closed = 0;
  int          gap_lost = 0;             // positions lost in the latest gap
  int          gap_skipped = 0;          // client blocks lost in the latest gap
  int          position_faults = 0;
  int          output_mismatches = 0;
  int          beats_in_reset = 0;       // beats taken at s_axis while line_rst_n is low

  initial begin
    for (int c = 0; c < TID_VALUES; c++) begin
      may_skip[c] = 0;
    end
  end

  always @(posedge clk_core) begin
    if (line_rst_n === 1'b0 && s_axis_tvalid_pin === 1'b1 && s_axis_tready === 1'b1) beats_in_reset++;
  end

  // The line starts before the ring is programmed, so the group identifier is not judged here
  function automatic bit poh_any_group(logic [65:0] block);
    return block[1:0] == 2'b01 && block[9:2] == TYPE_POH && block[65:46] == '0;
  endfunction

  function automatic int slot_at(int absolute);
    return (absolute - absolute / 1024 - 1) % 10;
  endfunction

  function automatic void position_fault(string why);
    position_faults++;
    if (position_faults <= SHOWN) note_failure(why);
  endfunction

  function automatic void judge_position(int absolute, logic [65:0] block);
    logic [63:0] payload = block[65:2];
    int          frame = absolute / 1024;
    int          client;
    int          depth;
    int          found = -1;
    int          kind;

    if (absolute % 1024 == 0) begin
      if (!poh_any_group(block) || block[25:10] != 16'(frame) || block[29:26] != 4'(slot_at(absolute + 1))) begin
        position_fault($sformatf("line_tx: block %h at %0.3f ns stands at position 0 of frame %0d and is not its POH (sequence %0d, phase %0d)",
                                 block, $realtime, frame, 16'(frame), slot_at(absolute + 1)));
        return;
      end
      judge_header(POH_BLOCK, block, $sformatf(" (sequence %0d)", 16'(frame)));
      return;
    end

    client = SLOT_CLIENT[slot_at(absolute)];
    if (payload == IDLE_PAYLOAD) begin
      judge_header(IDLE_BLOCK, block, "");
      return;
    end
    depth = may_skip[client] ? gap_lost + 1 : 1;
    for (int k = 0; k < depth && k < expected_blocks[client].size(); k++) begin
      if (expected_blocks[client][k][63:0] == payload) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      position_fault($sformatf("line_tx: block %h at position %0d of frame %0d (%0.3f ns), a slot of client %0d, is neither the client's next block nor an idle block",
                               block, absolute % 1024, frame, $realtime, client));
      return;
    end
    if (expected_blocks[client][found][64]) kind = DATA_BLOCK;
    else if (payload[7:0] == TYPE_START) kind = START_BLOCK;
    else kind = TERMINATE_BLOCK;
    gap_skipped += found;
    for (int k = 0; k <= found; k++) begin
      void'(expected_blocks[client].pop_front());
    end
    may_skip[client] = 0;
    judge_header(kind, block, $sformatf(" of client %0d", client));
  endfunction

  // The POH after a gap fixes the positions of the blocks held since the gap
  function automatic void close_gap(logic [65:0] poh);
    int frame = gap_start / 1024;
    int ahead = int'(16'(poh[25:10] - 16'(frame)));
    int poh_absolute = (frame + ahead) * 1024;
    int blocks = gap_blocks.size();

    gap_lost = poh_absolute - gap_start - blocks;
    gap_skipped = 0;
    if (gap_lost < 0) begin
      position_fault($sformatf("line_tx: POH %0d at %0.3f ns follows %0d blocks after the gap, more than the %0d positions from position %0d of frame %0d",
                               poh[25:10], $realtime, blocks, poh_absolute - gap_start, gap_start % 1024, frame));
    end else begin
      for (int c = 0; c < TID_VALUES; c++) begin
        may_skip[c] = 1;
      end
      for (int j = 0; j < blocks; j++) begin
        judge_position(poh_absolute - blocks + j, gap_blocks[j]);
      end
    end
    gap_blocks.delete();
    judge_position(poh_absolute, poh);
    line_absolute = poh_absolute + 1;
    positions_known = 1;
    gaps_closed++;
  endfunction

  always @(negedge clk_line) begin
    logic [65:0] block;
    if (positions_judged) begin
      if (line_tx_standby_valid !== line_tx_working_valid ||
          (line_tx_working_valid && line_tx_standby_data !== line_tx_working_data)) begin
        output_mismatches++;
        if (output_mismatches <= SHOWN) note_failure($sformatf("line_tx: standby differs from working at %0.3f ns",
                                                               $realtime));
      end
      block = line_tx_working_data;
      if (line_tx_working_valid !== 1'b1) begin
        if (positions_known && line_reset_pending) begin
          positions_known = 0;
          gap_start = line_absolute;
          line_reset_pending = 0;
        end
      end else if (!positions_started) begin
        if (!poh_any_group(block) || block[25:10] != 16'd0 || block[29:26] != 4'd0) begin
          stop_bench($sformatf("line_tx: the first valid block %h is not the POH of sequence 0 and phase 0", block));
        end
        positions_started = 1;
        positions_known = 1;
        judge_position(0, block);
        line_absolute = 1;
      end else if (positions_known) begin
        judge_position(line_absolute, block);
        line_absolute++;
      end else if (poh_any_group(block)) begin
        close_gap(block);
      end else begin
        gap_blocks.push_back(block);
        if (gap_blocks.size() > 1024) stop_bench("line_tx: 1025 valid blocks after a line reset without a POH");
      end
    end
  end

  // RESET CROSSING PROBES
  // Ports that only a flop of their own clock may change, while the other domain's reset is asserted.
  // A domain's own reset is asserted at once, so its changes are not judged during its own reset.
  localparam int PROBES = 6;
  localparam int NO_RESET = 0;
  localparam int CORE_RESET = 1;
  localparam int LINE_RESET = 2;
  localparam string PROBE_NAME [PROBES] = '{"u_line_transmitter.fifo_valid", "g_path[0].u_rx_fifo.rd_valid",
                                            "g_path[1].u_rx_fifo.rd_valid", "u_tx_fifo.wr_ready",
                                            "g_path[0].u_path_demapper.fifo_flush",
                                            "g_path[1].u_path_demapper.fifo_flush"};
  localparam bit PROBE_ON_LINE [PROBES] = '{1, 0, 0, 0, 0, 0};

  bit    crossing_judged = 0;
  int    reset_cause = NO_RESET;
  string cause_note = "no reset";
  real   cause_fall_ns = 0.0;
  int    probe_changes [PROBES] = '{default: 0};
  int    probe_between [PROBES] = '{default: 0};
  int    probe_own_reset [PROBES] = '{default: 0};
  int    event_changes = 0;        // changes of the judged probes in the current reset's window
  int    event_shown [PROBES] = '{default: 0};
  int    crossing_faults = 0;

  function automatic void probe_changed(int probe, logic value);
    real edge_ns;
    real since;
    bit  own;
    if (!crossing_judged) return;
    probe_changes[probe]++;
    edge_ns = PROBE_ON_LINE[probe] ? line_edge_ns : core_edge_ns;
    since = $realtime - edge_ns;
    own = PROBE_ON_LINE[probe] ? reset_cause == LINE_RESET : reset_cause == CORE_RESET;
    if (own) begin
      probe_own_reset[probe]++;
      return;
    end
    if (reset_cause != NO_RESET) event_changes++;
    if (since < 0.0005) return;
    probe_between[probe]++;
    crossing_faults++;
    event_shown[probe]++;
    if (event_shown[probe] == 1) begin
      note_failure($sformatf("%s %s at %0.3f ns, %0.3f ns after the %s edge at %0.3f ns, between edges; cause %s, which fell at %0.3f ns",
                             PROBE_NAME[probe], value ? "rose" : "fell", $realtime, since,
                             PROBE_ON_LINE[probe] ? "clk_line" : "clk_core", edge_ns, cause_note, cause_fall_ns));
    end
  endfunction

  // Sign-off's extra benches build this file against mutants and netlists, where
  // these instances do not exist, so the probes and the run that reads them are
  // left out there (NO_PROBES) and run by make boundary-bench alone.
`ifndef NO_PROBES
  always @(dut.u_line_transmitter.fifo_valid) probe_changed(0, dut.u_line_transmitter.fifo_valid);
  always @(dut.g_path[0].u_rx_fifo.rd_valid) probe_changed(1, dut.g_path[0].u_rx_fifo.rd_valid);
  always @(dut.g_path[1].u_rx_fifo.rd_valid) probe_changed(2, dut.g_path[1].u_rx_fifo.rd_valid);
  always @(dut.u_tx_fifo.wr_ready) probe_changed(3, dut.u_tx_fifo.wr_ready);
  always @(dut.g_path[0].u_path_demapper.fifo_flush) probe_changed(4, dut.g_path[0].u_path_demapper.fifo_flush);
  always @(dut.g_path[1].u_path_demapper.fifo_flush) probe_changed(5, dut.g_path[1].u_path_demapper.fifo_flush);
`endif

  // Moves the present time off the edges of both clocks by at least 20 ps
  task automatic clear_of_edges();
    for (int tries = 0; tries < 8; tries++) begin
      if ($realtime - core_edge_ns >= 0.02 && core_edge_ns + core_period - $realtime >= 0.02 &&
          $realtime - line_edge_ns >= 0.02 && line_edge_ns + LINE_PERIOD - $realtime >= 0.02) return;
      #0.05;
    end
  endtask

  // RUNS
  // Start-up without traffic, where every block is a control block, then traffic on every client, then client 3
  // disabled in the middle of a frame on the line so that an error block follows.
  task automatic run_header();
    real start;
    watchdog_ns = 20000.0;
    header_judged = 1;
    bring_up();
    wait (tx_sequence >= 2);
    $display("%0.0f ns: %0d blocks of the start-up judged, traffic starts", $realtime, class_count.sum());
    sending = 1;
    wait (tx_sequence >= 6);

    start = $realtime;
    while (!(line_open[3] && frame_length[3] - frame_offset[3] >= 240)) begin
      @(negedge clk_line);
      if ($realtime - start > 4.0 * FRAME_NS) stop_bench("client 3 had no long frame open on the line");
    end
    disabled[3] = 1;
    reg_write(0, CLIENT_ENABLE, 16'(ALL_CLIENTS) & ~16'h0008);
    $display("%0.0f ns: client 3 disabled with a frame open on the line", $realtime);
    #(FRAME_NS);
    header_judged = 0;

    $display("SUMMARY %0d POH, %0d idle, %0d start, %0d data, %0d terminate, %0d error blocks judged",
             class_count[POH_BLOCK], class_count[IDLE_BLOCK], class_count[START_BLOCK], class_count[DATA_BLOCK],
             class_count[TERMINATE_BLOCK], class_count[ERROR_BLOCK]);
    for (int k = 0; k < 6; k++) begin
      if (class_wrong[k] > 0) begin
        note_failure($sformatf("%0d of %0d %s blocks left line_tx with the wrong sync header", class_wrong[k],
                               class_count[k], CLASS_NAME[k]));
      end
      if (class_count[k] == 0) note_failure($sformatf("no %s block was judged", CLASS_NAME[k]));
    end
    if (!error_sent[3]) note_failure("no error block followed the disable of client 3");
  endtask

  // Short line resets in mid-traffic, at several widths and phases of clk_line. The far end must never deliver
  // a frame on the wrong TID, and must deliver frames again after each reset.
  task automatic run_line_reset_short();
    real widths [7] = '{1.40, 1.70, 2.00, 2.30, 2.70, 3.00, 3.30};
    real phases [7] = '{0.10, 0.45, 0.80, 1.15, 0.30, 0.95, 0.60};
    real start;
    int  intact_before;

    watchdog_ns = 150000.0;
    u_loop_working.delay = 20;
    u_loop_standby.delay = 20;
    u_far_working.delay = 30;
    u_far_standby.delay = 30;
    bring_up();
    far_judged = 1;
    sending = 1;
    spacing_judged = 1;
    start = $realtime;
    wait (far_intact >= 20 || $realtime - start > 20000.0);
    if (far_intact < 20) stop_bench($sformatf("the far end delivered %0d intact frames in 20 us", far_intact));
    $display("%0.0f ns: the far end delivers, %0d intact frames", $realtime, far_intact);

    for (int k = 0; k < 7; k++) begin
      @(posedge clk_line);
      #(phases[k]);
      reset_count++;
      reset_in_span++;
      reset_note = $sformatf("line reset %0d, %0.2f ns low from %0.2f ns after a clk_line edge", k + 1, widths[k],
                             phases[k]);
      intact_before = far_intact;
      far_wrong_window = 0;
      line_rst_n = 1'b0;
      #(widths[k]);
      line_rst_n = 1'b1;
      $display("%0.3f ns: %s released", $realtime, reset_note);

      // Time for a far end to find the gap, relock and read a lap of its buffer
      start = $realtime;
      #(3.0 * FRAME_NS);
      wait (far_intact >= intact_before + 10 || $realtime - start > 30000.0);
      if (far_intact < intact_before + 10) begin
        note_failure($sformatf("the far end delivered %0d intact frames in 30 us after line reset %0d",
                               far_intact - intact_before, k + 1));
      end
      if (far_wrong_window > 0) begin
        note_failure($sformatf("%0d frames left the far end without TUSER[1] on the wrong TID or not whole after line reset %0d",
                               far_wrong_window, k + 1));
      end else begin
        $display("%0.0f ns: line reset %0d, the far end delivered %0d intact frames and none on the wrong TID",
                 $realtime, k + 1, far_intact - intact_before);
      end
    end
    #(2.0 * FRAME_NS);
    $display("SUMMARY %0d line resets, %0d frames spaced on line_tx, far end %0d intact, %0d cut, %0d wrong",
             reset_count, spacing_frames, far_intact, far_cut, far_wrong);
  endtask

  // A beat waits on s_axis with TREADY high when core_rst_n falls between two clk_core edges. TREADY must be low
  // at the next edge, and at the first edge after the reset ends.
  task automatic run_tready_reset_edge();
    real   phases [8] = '{0.03, 0.16, 0.29, 0.42, 0.55, 0.68, 0.81, 0.94};
    real   fall_ns;
    real   next_edge_ns;
    real   start;
    logic  ready_seen;
    logic  valid_seen;
    int    tries;

    watchdog_ns = 20000.0;
    bring_up();
    sending = 1;
    #2000;

    for (int k = 0; k < 8; k++) begin
      tries = 0;
      do begin
        @(posedge clk_core);
        #(phases[k] * core_period);
        tries++;
        if (tries > 1000) stop_bench("s_axis never offered a beat with TREADY high");
      end while (!(s_axis_tready === 1'b1 && s_axis_tvalid_pin === 1'b1));
      fall_ns = $realtime;
      next_edge_ns = core_edge_ns + core_period;
      core_rst_n = 1'b0;
      #(next_edge_ns - 0.001 - $realtime);
      ready_seen = s_axis_tready;
      valid_seen = s_axis_tvalid_pin;
      if (valid_seen !== 1'b1) stop_bench("the upstream dropped TVALID in the reset");
      if (ready_seen !== 1'b0) begin
        note_failure($sformatf("core_rst_n fell at %0.3f ns, %0.2f of a clk_core period after an edge; s_axis_tready was %b at the next edge (%0.3f ns) with TVALID high, so a beat transferred into the reset",
                               fall_ns, phases[k], ready_seen, next_edge_ns));
      end else begin
        $display("%0.3f ns: reset at %0.2f of the period, s_axis_tready low at the next edge", fall_ns, phases[k]);
      end

      // Release, and the first edge after it
      repeat (8) @(posedge clk_core);
      #(0.4 * core_period);
      core_rst_n = 1'b1;
      next_edge_ns = core_edge_ns + core_period;
      #(next_edge_ns - 0.001 - $realtime);
      if (s_axis_tready !== 1'b0) begin
        note_failure($sformatf("s_axis_tready was %b at the first clk_core edge after the reset ended (%0.3f ns)",
                               s_axis_tready, next_edge_ns));
      end
      start = $realtime;
      wait (s_axis_tready === 1'b1 || $realtime - start > 40.0 * core_period);
      if (s_axis_tready !== 1'b1) stop_bench("s_axis_tready did not rise after the reset");
      #500;
    end
  endtask

  // Resets of one domain alone in mid-traffic, falling at several phases of clk_line
  task automatic run_reset_crossing();
    real phases [6] = '{0.05, 0.26, 0.47, 0.68, 0.89, 1.10};
    int  changes_before;

    watchdog_ns = 60000.0;
    u_loop_working.delay = 20;
    u_loop_standby.delay = 20;
    bring_up();
    sending = 1;
    #3000;
    crossing_judged = 1;
    #500;

    for (int domain = 0; domain < 2; domain++) begin
      for (int k = 0; k < 6; k++) begin
        @(posedge clk_line);
        #(phases[k]);
        clear_of_edges();
        cause_fall_ns = $realtime;
        cause_note = $sformatf("%s alone (%0.3f ns after a clk_line edge, %0.3f ns after a clk_core edge)",
                               domain == 0 ? "core_rst_n" : "line_rst_n", $realtime - line_edge_ns,
                               $realtime - core_edge_ns);
        event_changes = 0;
        event_shown = '{default: 0};
        if (domain == 0) begin
          reset_cause = CORE_RESET;
          core_rst_n = 1'b0;
          repeat (20) @(posedge clk_core);
          #(0.4 * core_period);
          core_rst_n = 1'b1;
        end else begin
          reset_cause = LINE_RESET;
          line_rst_n = 1'b0;
          repeat (16) @(posedge clk_line);
          #(0.4 * LINE_PERIOD);
          line_rst_n = 1'b1;
        end
        repeat (24) @(posedge clk_line);
        repeat (24) @(posedge clk_core);
        if (event_changes == 0) note_failure($sformatf("no probe of the other domain changed after %s", cause_note));
        reset_cause = NO_RESET;
        cause_note = "no reset";
        #1500;
      end
    end
    crossing_judged = 0;

    $display("SUMMARY probe changes (between edges, during the own reset):");
    for (int p = 0; p < PROBES; p++) begin
      $display("  %s: %0d (%0d, %0d)", PROBE_NAME[p], probe_changes[p], probe_between[p], probe_own_reset[p]);
      if (probe_changes[p] == 0) note_failure($sformatf("%s never changed, so it was not judged", PROBE_NAME[p]));
    end
    if (crossing_faults > 0) note_failure($sformatf("%0d probe changes between clock edges", crossing_faults));
  endtask

  // The two clocks line up again after a whole number of both periods (32 ns at 1.0 and 1.28 ns)
  function automatic real clock_pattern_ns();
    longint core_ps = longint'(core_period * 1000.0);
    longint line_ps = longint'(LINE_PERIOD * 1000.0);
    longint a = core_ps;
    longint b = line_ps;
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return real'(core_ps / a * line_ps) / 1000.0;
  endfunction

  task automatic wait_pattern(real offset_ns);
    real pattern = clock_pattern_ns();
    real target = pattern * ($floor($realtime / pattern) + 1.0) + offset_ns;
    #(target - $realtime);
  endtask

  // The upstream restarts with the core, so every TID begins again with the first beat of a frame
  function automatic void restart_upstream();
    sending = 0;
    offered = 0;
    slot_turn = 0;
    for (int c = 0; c < TID_VALUES; c++) begin
      frame_offset[c] = frame_length[c];
      preemptable[c] = 0;
      expected_blocks[c].delete();
      line_open[c] = 0;
    end
  endfunction

  function automatic bit first_poh(logic [65:0] block);
    return poh_contents(block) && block[1:0] == 2'b01 && block[25:10] == 16'd0 && block[29:26] == 4'd0;
  endfunction

  function automatic int blocks_outstanding();
    int total = 0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      total += expected_blocks[c].size();
    end
    return total;
  endfunction

  // Start-ups in which core_rst_n rises 8 to 12 ns before line_rst_n, with beats waiting on s_axis from
  // before the core leaves reset. The first valid block on each line output must be the POH of sequence 0,
  // and the header judge then checks every position, slot and client block of the next frames.
  task automatic run_startup_order();
    real         leads [4] = '{8.0, 9.5, 10.5, 12.0};
    real         phases [4] = '{0.15, 0.40, 0.65, 0.90};   // of a clk_core period after its edge
    string       outputs [2] = '{"line_tx_working", "line_tx_standby"};
    real         core_release_ns;
    real         line_release_ns;
    real         start;
    logic [65:0] first_block [2];
    bit          first_seen [2];
    logic        valid_now;
    logic [65:0] data_now;
    int          waited;
    int          clean_startups = 0;
    int          starts_before;
    int          data_before;
    int          left;

    watchdog_ns = 60000.0;
    for (int k = 0; k < 4; k++) begin
      // Whole block in reset
      header_judged = 0;
      core_rst_n = 1'b0;
      line_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      restart_upstream();
      #(40.0 + 7.3 * k);

      // Ring released and programmed while the core and line stay in reset
      @(posedge clk_ring);
      #0.3;
      ring_rst_n = 1'b1;
      repeat (4) @(posedge clk_ring);
      reg_write(0, CALENDAR_0, calendar_register(0));
      reg_write(0, CALENDAR_1, calendar_register(1));
      reg_write(0, CALENDAR_2, calendar_register(2));
      reg_write(0, GROUP_ID, GROUP);
      reg_write(0, CALENDAR_COMMIT, 16'h0001);
      reg_write(0, CALENDAR_COMMIT, 16'h0000);
      reg_write(0, CLIENT_ENABLE, 16'(ALL_CLIENTS));
      sending = 1;
      #(23.0 + 3.1 * k);

      // Core first, then the line
      @(posedge clk_core);
      #(phases[k] * core_period);
      clear_of_edges();
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
      #(leads[k]);
      clear_of_edges();
      line_rst_n = 1'b1;
      line_release_ns = $realtime;
      $display("%0.3f ns: start-up %0d, core_rst_n rose at %0.3f ns (%0.2f of a clk_core period after an edge), line_rst_n %0.3f ns later (%0.3f ns after a clk_line edge)",
               line_release_ns, k + 1, core_release_ns, phases[k], line_release_ns - core_release_ns,
               line_release_ns - line_edge_ns);

      // First valid block of each output. It is sampled before the falling edge, so the header judge, which
      // samples there, takes the same block as position 0.
      first_seen = '{0, 0};
      waited = 0;
      starts_before = class_count[START_BLOCK];
      data_before = class_count[DATA_BLOCK];
      while (!(first_seen[0] && first_seen[1])) begin
        @(posedge clk_line);
        #(0.25 * LINE_PERIOD);
        waited++;
        if (waited > 200) stop_bench($sformatf("start-up %0d: no valid block on the line within 200 clk_line cycles",
                                               k + 1));
        for (int o = 0; o < 2; o++) begin
          valid_now = o == 0 ? line_tx_working_valid : line_tx_standby_valid;
          data_now = o == 0 ? line_tx_working_data : line_tx_standby_data;
          if (!first_seen[o] && valid_now === 1'b1) begin
            first_seen[o] = 1;
            first_block[o] = data_now;
            if (o == 0 && first_poh(data_now)) begin
              tx_started = 0;
              tx_sequence = '0;
              header_judged = 1;
            end
          end
        end
      end
      for (int o = 0; o < 2; o++) begin
        if (first_poh(first_block[o])) begin
          $display("%0.3f ns: start-up %0d, the first valid block on %s is the POH of sequence 0", $realtime,
                   k + 1, outputs[o]);
        end else begin
          note_failure($sformatf("start-up %0d: the first valid block on %s after line_rst_n rose is %h (header 2'b%b, type %h, bits 25:10 %0d), not the POH of sequence 0 at position 0",
                                 k + 1, outputs[o], first_block[o], first_block[o][1:0], first_block[o][9:2],
                                 first_block[o][25:10]));
        end
      end
      if (!header_judged) continue;

      // Three frames judged, then the upstream stops and every block built must reach the line
      start = $realtime;
      while (tx_sequence < 3) begin
        @(negedge clk_line);
        if ($realtime - start > 5.0 * FRAME_NS) stop_bench($sformatf("start-up %0d: POH 2 not seen", k + 1));
      end
      sending = 0;
      while (offered) @(posedge clk_core);
      #(FRAME_NS);
      left = blocks_outstanding();
      if (left > 0) begin
        note_failure($sformatf("start-up %0d: %0d client blocks built from beats taken at s_axis never reached the line",
                               k + 1, left));
      end
      if (class_count[START_BLOCK] == starts_before || class_count[DATA_BLOCK] == data_before) begin
        note_failure($sformatf("start-up %0d: no client frame was judged on the line", k + 1));
      end
      $display("%0.0f ns: start-up %0d, POH 0 to %0d judged with %0d start and %0d data blocks between, %0d blocks outstanding",
               $realtime, k + 1, tx_sequence - 1, class_count[START_BLOCK] - starts_before,
               class_count[DATA_BLOCK] - data_before, left);
      if (left == 0) clean_startups++;
      header_judged = 0;
    end

    $display("SUMMARY %0d start-ups, %0d began with the POH of sequence 0 and lost no block; %0d POH, %0d idle, %0d start, %0d data, %0d terminate blocks judged",
             4, clean_startups, class_count[POH_BLOCK], class_count[IDLE_BLOCK], class_count[START_BLOCK],
             class_count[DATA_BLOCK], class_count[TERMINATE_BLOCK]);
    for (int k = 0; k < 6; k++) begin
      if (class_wrong[k] > 0) begin
        note_failure($sformatf("%0d of %0d %s blocks left line_tx with the wrong sync header", class_wrong[k],
                               class_count[k], CLASS_NAME[k]));
      end
    end
  endtask

  // Line resets of one cycle and of about 20, 150 and 400 ns in mid-traffic. By the interface document only
  // the transmit FIFO's content is lost, so a long reset may lose no more positions than a one-cycle reset.
  // The FIFO's fill depends on the phase of the two clocks, so every reset of a set falls at the same point
  // of their common pattern and is held to the one-cycle reset of its set, with no slack.
  task automatic run_line_reset_long();
    real widths [4] = '{1.40, 20.30, 150.70, 400.90};
    real offsets [3] = '{3.30, 11.02, 26.07};   // ns into the clock pattern
    int  lost [3][4];
    int  skipped [3][4];
    int  taken [3][4];
    real start;
    real fall_ns;
    real held_ns;
    int  closed_before;
    int  intact_before;
    int  left;

    watchdog_ns = 200000.0;
    u_loop_working.delay = 20;
    u_loop_standby.delay = 20;
    u_far_working.delay = 30;
    u_far_standby.delay = 30;
    positions_judged = 1;
    bring_up();
    far_judged = 1;
    sending = 1;
    start = $realtime;
    while (far_intact < 20 && $realtime - start < 20000.0) @(posedge clk_line);
    if (far_intact < 20) stop_bench($sformatf("the far end delivered %0d intact frames in 20 us", far_intact));
    $display("%0.0f ns: the far end delivers, %0d intact frames, clock pattern %0.3f ns", $realtime, far_intact,
             clock_pattern_ns());

    for (int p = 0; p < 3; p++) begin
      for (int w = 0; w < 4; w++) begin
        closed_before = gaps_closed;
        intact_before = far_intact;
        far_wrong_window = 0;
        wait_pattern(offsets[p]);
        clear_of_edges();
        fall_ns = $realtime;
        beats_in_reset = 0;
        line_reset_pending = 1;
        line_rst_n = 1'b0;
        #(widths[w]);
        clear_of_edges();
        line_rst_n = 1'b1;
        held_ns = $realtime - fall_ns;
        taken[p][w] = beats_in_reset;

        // The gap closes at the first POH after the release
        start = $realtime;
        while (gaps_closed == closed_before && $realtime - start < 3.0 * FRAME_NS) @(negedge clk_line);
        if (gaps_closed == closed_before) stop_bench($sformatf("no POH on line_tx within 3 frames of the line reset at %0.3f ns",
                                                              fall_ns));
        lost[p][w] = gap_lost;

        // Time for the far end to find the gap, relock and read a lap of its buffer
        start = $realtime;
        #(2.0 * FRAME_NS);
        while (far_intact < intact_before + 10 && $realtime - start < 30000.0) @(posedge clk_line);

        // A client's blocks lost in the gap are counted at its first block after the gap, which can come
        // after the POH, so they are read only now
        skipped[p][w] = gap_skipped;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
          if (may_skip[c]) note_failure($sformatf("client %0d sent no block on the line after the line reset at %0.3f ns",
                                                  c, fall_ns));
        end
        $display("%0.3f ns: line reset from %0.3f ns into the clock pattern, %0.2f ns low: %0d positions lost, %0d client blocks among them, %0d beats taken at s_axis during the reset",
                 fall_ns, offsets[p], held_ns, lost[p][w], skipped[p][w], taken[p][w]);
        if (far_intact < intact_before + 10) begin
          note_failure($sformatf("the far end delivered %0d intact frames in 30 us after the line reset at %0.3f ns",
                                 far_intact - intact_before, fall_ns));
        end
        if (far_wrong_window > 0) begin
          note_failure($sformatf("%0d frames left the far end without TUSER[1] on the wrong TID or not whole after the line reset at %0.3f ns",
                                 far_wrong_window, fall_ns));
        end
      end
    end

    // The far end discards what arrives while it relocks, so client frames are accounted for on the line:
    // every block built from a beat taken at s_axis must have left, or be counted lost in a gap.
    sending = 0;
    while (offered) @(posedge clk_core);
    #(2.0 * FRAME_NS);
    left = blocks_outstanding();
    if (left > 0) note_failure($sformatf("%0d client blocks built from beats taken at s_axis never reached the line", left));

    for (int p = 0; p < 3; p++) begin
      $display("SUMMARY positions lost at %0.2f ns into the clock pattern: %0d (1.40 ns), %0d (20.30 ns), %0d (150.70 ns), %0d (400.90 ns); client blocks lost %0d, %0d, %0d, %0d",
               offsets[p], lost[p][0], lost[p][1], lost[p][2], lost[p][3], skipped[p][0], skipped[p][1],
               skipped[p][2], skipped[p][3]);
      for (int w = 1; w < 4; w++) begin
        if (lost[p][w] > lost[p][0]) begin
          note_failure($sformatf("a line reset of %0.2f ns lost %0d positions, the one-cycle reset at the same clock phase %0d",
                                 widths[w], lost[p][w], lost[p][0]));
        end
        if (skipped[p][w] > lost[p][0]) begin
          note_failure($sformatf("a line reset of %0.2f ns lost %0d client blocks, more than the %0d positions of the one-cycle reset at the same clock phase",
                                 widths[w], skipped[p][w], lost[p][0]));
        end
      end
    end
    $display("SUMMARY %0d line resets, far end %0d intact, %0d cut, %0d wrong", 12, far_intact, far_cut, far_wrong);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("RUN test=%s clk_core period %0.3f ns", test_name, core_period);
    if (test_name == "header") run_header();
    else if (test_name == "line_reset_short") run_line_reset_short();
    else if (test_name == "tready_reset_edge") run_tready_reset_edge();
    else if (test_name == "reset_crossing") run_reset_crossing();
    else if (test_name == "startup_order") run_startup_order();
    else if (test_name == "line_reset_long") run_line_reset_long();
    else stop_bench($sformatf("unknown test '%s'", test_name));
    if (failures > 0) stop_bench($sformatf("%0d checks failed", failures));
    else if (!stopped) $display("BENCH PASS");
    $finish;
  end

endmodule
