`timescale 1ns/1ps

module protection_tb;
  import bench_pkg::*;

  localparam logic [15:0] WORKING_BEYOND = 16'h0100;
  localparam logic [15:0] STANDBY_BEYOND = 16'h0200;
  localparam logic [15:0] SETTLED = WORKING_LOCKED | STANDBY_LOCKED | WORKING_FAIL | STANDBY_FAIL | ALIGNED |
                                    READ_VALID;
  localparam logic [15:0] HEALTHY = WORKING_LOCKED | STANDBY_LOCKED | ALIGNED | READ_VALID;
  localparam real BLOCK_NS = 1.28;
  localparam real FRAME_NS = 1024.0 * BLOCK_NS;
  localparam real LAP_NS = 4096.0 * BLOCK_NS;

  // CLOCKS
  real  core_period = 1.0;
  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always #0.640 clk_line = ~clk_line;
  always #5.000 clk_ring = ~clk_ring;

  // DESIGN
  logic         core_rst_n = 1'b1;
  logic         line_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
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
  logic         m_axis_tready = 1'b1;
  logic [511:0] tm_out_data;
  logic         tm_out_valid;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  initial begin
    #0.2;
    core_rst_n = 1'b0;
    line_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Inputs change 100 ps after the bench's edges, so they never race the gated clocks inside
  wire          core_rst_n_pin;
  wire          line_rst_n_pin;
  wire          ring_rst_n_pin;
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
  wire          m_axis_tready_pin;
  wire [15:0]   ring_in_data_pin;
  wire          ring_in_valid_pin;
  assign #0.1 core_rst_n_pin = core_rst_n;
  assign #0.1 line_rst_n_pin = line_rst_n;
  assign #0.1 ring_rst_n_pin = ring_rst_n;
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
  assign #0.1 m_axis_tready_pin = m_axis_tready;
  assign #0.1 ring_in_data_pin = ring_in_data;
  assign #0.1 ring_in_valid_pin = ring_in_valid;

  ranchi_mta dut (
    .clk_core              (clk_core),
    .clk_line              (clk_line),
    .clk_ring              (clk_ring),
    .scan_clk              (1'b0),
    .core_rst_n            (core_rst_n_pin),
    .line_rst_n            (line_rst_n_pin),
    .ring_rst_n            (ring_rst_n_pin),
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
    .m_axis_tready         (m_axis_tready_pin),
    .tm_in_data            ('0),
    .tm_in_valid           (1'b0),
    .tm_out_data           (tm_out_data),
    .tm_out_valid          (tm_out_valid),
    .ring_in_data          (ring_in_data_pin),
    .ring_in_valid         (ring_in_valid_pin),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .test_capture_core     (1'b0),
    .test_capture_line     (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out)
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

  // RUN CONTROL
  string test_name = "";
  string verdicts [$];
  bit    verbose = 0;                  // failed checks that let the case run on
  real   watchdog_ns = 60000.0;

  bit    failed = 0;

  function automatic void stop_bench(string why);
    failed = 1;
    $display("BENCH FAIL %s: %s (at %0.0f ns)", test_name, why, $realtime);
    $finish;
  endfunction

  // A failed status check is reported at once, and the case goes on so that its frames are judged too
  function automatic void note_failure(string why);
    $display("BENCH FAIL %s: %s (at %0.0f ns)", test_name, why, $realtime);
    verdicts.push_back(why);
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) stop_bench($sformatf("watchdog at %0.0f ns", watchdog_ns));
    end
  end

  // REGISTER RING
  logic [15:0] ring_words [$];
  logic [7:0]  ring_tag = '0;
  bit          ring_busy = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid) ring_words.push_back(ring_out_data);
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [15:0] data,
                            output logic [15:0] value);
    logic [15:0] head;
    int waited = 0;
    while (ring_busy) @(posedge clk_ring);
    ring_busy = 1;
    ring_tag = ring_tag + 8'd1;
    head = {1'b0, write, 6'd0, ring_tag};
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
      if (waited > 40) stop_bench($sformatf("register ring: no answer to the access of %h", address));
    end
    if (ring_words[0] !== (head | 16'h8000) || ring_words[1] !== address) begin
      stop_bench($sformatf("register ring: access of %h answered %h %h", address, ring_words[0], ring_words[1]));
    end
    value = ring_words[2];
    ring_busy = 0;
  endtask

  // The status poller steps aside while a write waits
  bit ring_wanted = 0;

  task automatic reg_write(input logic [15:0] address, input logic [15:0] data);
    logic [15:0] value;
    ring_wanted = 1;
    reg_access(1, address, data, value);
    ring_wanted = 0;
  endtask

  // STATUS POLLING
  // One process owns the ring after the set-up and keeps the latest PATH_STATUS
  logic [15:0] status_now = '0;
  logic [15:0] status_seen = '0;        // every bit seen set since the last clear
  bit          polling = 0;
  event        status_read;

  initial begin
    logic [15:0] value;
    wait (polling);
    forever begin
      while (ring_wanted) @(posedge clk_ring);
      reg_access(0, PATH_STATUS, 16'h0000, value);
      if (verbose && value != status_now) $display("%0.0f ns: PATH_STATUS %h", $realtime, value);
      status_now = value;
      status_seen |= value;
      -> status_read;
    end
  end

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input real timeout_ns,
                             input string what, input bit stop_on_timeout = 1);
    real start = $realtime;
    while ((status_now & mask) != value) begin
      @(status_read);
      if ($realtime - start > timeout_ns) begin
        if (stop_on_timeout) stop_bench($sformatf("%s: PATH_STATUS %h after %0.0f ns", what, status_now, timeout_ns));
        note_failure($sformatf("%s: PATH_STATUS %h after %0.0f ns", what, status_now, timeout_ns));
        return;
      end
    end
    $display("%0.0f ns: %s (PATH_STATUS %h)", $realtime, what, status_now);
  endtask

  // STATUS HOLD
  // Once set, every refresh must show the held bits, and the first one that does not is reported
  bit          holding = 0;
  logic [15:0] hold_mask = '0;
  logic [15:0] hold_value = '0;
  int          hold_breaks = 0;
  real         hold_break_ns = 0.0;

  initial begin
    forever begin
      @(status_read);
      if (holding && (status_now & hold_mask) != hold_value) begin
        if (hold_breaks == 0) begin
          hold_break_ns = $realtime;
          note_failure($sformatf("PATH_STATUS %h, where the masked bits (%h) must stay %h", status_now, hold_mask,
                                 hold_value));
        end
        hold_breaks++;
      end
    end
  end

  task automatic hold_status(input logic [15:0] mask, input logic [15:0] value);
    hold_mask = mask;
    hold_value = value;
    holding = 1;
  endtask

  task automatic release_status(input string what);
    holding = 0;
    if (hold_breaks > 0) begin
      note_failure($sformatf("%s: %0d of the refreshes since %0.0f ns broke it, the last PATH_STATUS %h", what,
                             hold_breaks, hold_break_ns, status_now));
    end else begin
      $display("%0.0f ns: %s held", $realtime, what);
    end
    hold_breaks = 0;
  endtask

  // CLIENT STREAM IN
  // Beats go round the clients in calendar order, so that every client's rate adapter is refilled at its share
  // of the slots. The length follows from the client and serial number, so a frame can be checked whole at m_axis.
  bit          sending = 0;
  bit          beat_valid = 0;
  int          slot_turn = 0;
  int          beat_client = 0;
  int          frame_offset [NUM_CLIENTS];
  int          frame_length [NUM_CLIENTS];
  int unsigned sent_serial [NUM_CLIENTS];
  int          express_client = -1;    // every frame of this client is sent as an express frame

  // Clients 0 to clients - 1 are enabled and carry traffic. A three-client run uses a calendar of its own, in
  // which no slot has the client of the slot before it or five before it.
  localparam int THREE_SLOT_CLIENT [10] = '{0, 1, 2, 0, 1, 2, 0, 1, 2, 0};
  int          clients = NUM_CLIENTS;
  int          slot_client [10];

  initial begin
    foreach (slot_client[s]) slot_client[s] = SLOT_CLIENT[s];
  end

  function automatic void use_three_clients();
    clients = 3;
    foreach (slot_client[s]) slot_client[s] = THREE_SLOT_CLIENT[s];
  endfunction

  function automatic logic [15:0] calendar_word(int index);
    logic [15:0] value = '0;
    for (int k = 0; k < 4 && 4 * index + k < 10; k++) begin
      value[4*k +: 4] = {1'b1, 3'(slot_client[4*index + k])};
    end
    return value;
  endfunction

  function automatic int length_of(int client, int unsigned serial);
    logic [31:0] mix = serial * 32'h9E3779B1 + client * 32'h85EBCA77;
    mix = mix ^ (mix >> 13);
    return 64 + int'(mix % 32'd1400);
  endfunction

  function automatic void choose_beat();
    int c = slot_client[slot_turn];
    slot_turn = (slot_turn + 1) % 10;
    if (frame_offset[c] >= frame_length[c]) begin
      sent_serial[c]++;
      frame_length[c] = length_of(c, sent_serial[c]);
      frame_offset[c] = 0;
    end
    beat_client = c;
    beat_valid = 1;
  endfunction

  always @(posedge clk_core) begin
    int c;
    int left;
    if (!core_rst_n) begin
      beat_valid = 0;

      // A frame that a core reset cuts at s_axis is given up, and the next beat opens a new one
      for (int k = 0; k < NUM_CLIENTS; k++) frame_offset[k] = frame_length[k];
    end else begin
      if (beat_valid && s_axis_tready) begin
        frame_offset[beat_client] += 8;
        beat_valid = 0;
      end
      if (!beat_valid && sending) choose_beat();
    end
    s_axis_tvalid <= beat_valid;
    if (beat_valid) begin
      c = beat_client;
      left = frame_length[c] - frame_offset[c];
      for (int i = 0; i < 8; i++) begin
        s_axis_tkeep[i] <= i < left;
        s_axis_tdata[8*i +: 8] <= i < left ? frame_byte(c, sent_serial[c], frame_length[c], frame_offset[c] + i) : 8'h00;
      end
      s_axis_tid <= 3'(c);
      s_axis_tuser <= 1'(c == express_client);
      s_axis_tlast <= left <= 8;
    end
  end

  // CLIENT STREAM OUT
  bit          rx_open [NUM_CLIENTS];
  int          rx_length [NUM_CLIENTS];
  int unsigned rx_hash [NUM_CLIENTS];
  logic [7:0]  rx_head [NUM_CLIENTS][4];
  bit          rx_express [NUM_CLIENTS];
  int unsigned last_good [NUM_CLIENTS]; // serial of the last intact frame
  bit          watched [NUM_CLIENTS];   // open when the reads stopped, must end with TUSER[1]
  int          good_frames = 0;
  int          cut_frames = 0;
  int          lost_frames = 0;
  int          watched_left = 0;
  bit          draining = 0;            // watched frames may still end whole until the first cut
  int          watched_cut = 0;
  bit          counting_losses = 0;
  real         last_beat_ns = 0.0;
  real         longest_pause_ns = 0.0;
  bit          timing_pause = 0;
  bit          recovered = 0;           // every frame taken from here on must arrive
  int unsigned recovered_serial [NUM_CLIENTS];
  int          cuts_by_client [NUM_CLIENTS];

  initial begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      rx_open[c] = 0;
      last_good[c] = 0;
      watched[c] = 0;
      sent_serial[c] = 0;
      frame_offset[c] = 0;
      frame_length[c] = 0;
      cuts_by_client[c] = 0;
    end
  end

  // An express frame that must leave whole, and whether it has
  int unsigned kept_serial = 0;
  bit          kept_ended = 0;

  // A cut frame may end early, but what it carries must be the start of one frame of its own client
  bit strict_cuts = 0;

  function automatic int unsigned prefix_hash(int client, int unsigned serial, int length, int count);
    int unsigned hash = hash_start();
    for (int i = 0; i < count; i++) begin
      hash = hash_step(hash, frame_byte(client, serial, length, i));
    end
    return hash;
  endfunction

  function automatic void check_cut_frame(int client);
    int unsigned serial = {8'd0, rx_head[client][3], rx_head[client][1], rx_head[client][0]};
    int          length;

    if (rx_length[client] >= 3 && rx_head[client][2] != {5'h15, 3'(client)}) begin
      stop_bench($sformatf("m_axis client %0d: frame of %0d bytes with TUSER[1] does not start as a frame of this client (byte 2 is %h)",
                           client, rx_length[client], rx_head[client][2]));
      return;
    end
    if (rx_length[client] < 4) return;
    length = serial >= 1 && serial <= sent_serial[client] ? length_of(client, serial) : 0;
    if (length == 0 || rx_length[client] > length ||
        rx_hash[client] != prefix_hash(client, serial, length, rx_length[client])) begin
      stop_bench($sformatf("m_axis client %0d: frame of %0d bytes with TUSER[1] is not the start of a frame that was sent (header serial %0d, %0d bytes sent)",
                           client, rx_length[client], serial, length));
    end
  endfunction

  function automatic void frame_ended(int client, bit cut);
    int unsigned serial = {8'd0, rx_head[client][3], rx_head[client][1], rx_head[client][0]};
    bit          named = rx_length[client] >= 4 && rx_head[client][2] == {5'h15, 3'(client)};
    bit          intact = named && serial >= 1 && serial <= sent_serial[client] &&
                          rx_length[client] == length_of(client, serial) &&
                          rx_hash[client] == frame_hash(client, serial, rx_length[client]);
    string       how = "whole";

    if (verbose) begin
      $display("%0.0f ns: m_axis client %0d frame %0d, %0d bytes, TUSER[1] %0d, intact %0d", $realtime, client, serial,
               rx_length[client], cut, intact);
    end
    if (named && last_good[client] != 0 && serial <= last_good[client]) begin
      if (cut) how = "with TUSER[1]";
      stop_bench($sformatf("m_axis client %0d: frame %0d left again after frame %0d (%s)", client, serial,
                           last_good[client], how));
    end
    if (watched[client]) begin
      watched[client] = 0;
      watched_left--;
      if (cut) begin
        watched_cut++;
      end else if (!draining) begin
        stop_bench($sformatf("m_axis client %0d: frame %0d, open when the reads stopped, ended without TUSER[1] (%0d bytes, %s)",
                             client, serial, rx_length[client], intact ? "intact" : "not a frame that was sent"));
        return;
      end
    end
    if (cut) begin
      draining = 0;
      if (client == express_client && named && serial == kept_serial) begin
        stop_bench($sformatf("m_axis client %0d: express frame %0d, begun at m_axis before the forced switch was requested, ended with TUSER[1] (%0d bytes)",
                             client, serial, rx_length[client]));
      end
      if (strict_cuts) check_cut_frame(client);
      cut_frames++;
      cuts_by_client[client]++;
      return;
    end
    if (!intact) begin
      stop_bench($sformatf("m_axis client %0d: frame of %0d bytes without TUSER[1] is not a frame that was sent (header serial %0d, %0d bytes expected)",
                           client, rx_length[client], serial, named ? length_of(client, serial) : 0));
    end
    if (rx_express[client] != (client == express_client)) begin
      stop_bench($sformatf("m_axis client %0d: frame %0d left with TUSER[0] %0d", client, serial, rx_express[client]));
    end
    if (client == express_client && serial == kept_serial) kept_ended = 1;
    if (counting_losses && last_good[client] != 0) lost_frames += serial - last_good[client] - 1;
    if (recovered && last_good[client] != 0 && serial > last_good[client] + 1 &&
        serial - 1 > recovered_serial[client]) begin
      stop_bench($sformatf("m_axis client %0d: frame %0d, taken after the recovery time, was lost", client, serial - 1));
    end
    last_good[client] = serial;
    good_frames++;
  endfunction

  always @(posedge clk_core) begin
    int c;
    if (core_rst_n && m_axis_tvalid && m_axis_tready) begin
      c = int'(m_axis_tid);
      if (c >= NUM_CLIENTS) stop_bench($sformatf("m_axis: TID %0d out of range", c));
      if (timing_pause && $realtime - last_beat_ns > longest_pause_ns) longest_pause_ns = $realtime - last_beat_ns;
      last_beat_ns = $realtime;
      if (!rx_open[c]) begin
        rx_open[c] = 1;
        rx_length[c] = 0;
        rx_hash[c] = hash_start();
        rx_head[c] = '{default: 8'h00};
        rx_express[c] = m_axis_tuser[0];
      end
      for (int i = 0; i < 8; i++) begin
        if (m_axis_tkeep[i]) begin
          rx_hash[c] = hash_step(rx_hash[c], m_axis_tdata[8*i +: 8]);
          if (rx_length[c] < 4) rx_head[c][rx_length[c]] = m_axis_tdata[8*i +: 8];
          rx_length[c]++;
        end
      end
      if (m_axis_tlast) begin
        rx_open[c] = 0;
        frame_ended(c, m_axis_tuser[1]);
      end
    end
  end

  function automatic void watch_open_frames();
    watched_left = 0;
    watched_cut = 0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      watched[c] = rx_open[c];
      if (rx_open[c]) watched_left++;
    end
  endfunction

  // BRING-UP
  task automatic bring_up(input int working_delay, input int standby_delay, input logic [15:0] far_first);
    u_loop_working.delay = working_delay;
    u_loop_standby.delay = standby_delay;
    u_loop_working.sequence_offset = far_first;
    u_loop_standby.sequence_offset = far_first;
    #25;
    @(posedge clk_ring);
    ring_rst_n <= 1'b1;
    @(posedge clk_line);
    line_rst_n <= 1'b1;
    @(posedge clk_core);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge clk_ring);

    reg_write(CALENDAR_0, calendar_word(0));
    reg_write(CALENDAR_1, calendar_word(1));
    reg_write(CALENDAR_2, calendar_word(2));
    reg_write(GROUP_ID, 16'h005A);
    reg_write(CALENDAR_COMMIT, 16'h0001);
    reg_write(CALENDAR_COMMIT, 16'h0000);
    reg_write(CLIENT_ENABLE, 16'((1 << clients) - 1));
    #100;
    polling = 1;
    sending = 1;
    $display("%0.0f ns: configured, line delays %0d and %0d blocks, far end from sequence %0d, %0d clients",
             $realtime, working_delay, standby_delay, far_first, clients);
  endtask

  // FAR-END RESTART
  // The loops carry this block's own stream. A restart is made on each line at the same point of that stream:
  // the line is muted for a gap, and from the POH of original sequence old_sequence on it carries the
  // sequence first_sequence and counts on. BIP-8 covers positions 1 to 1023 only, so the POH may change.
  bit restart_begun [2] = '{0, 0};
  bit restart_done [2] = '{0, 0};

  task automatic restart_line(input int path, input logic [15:0] old_sequence, input logic [15:0] first_sequence,
                              input int gap);
    logic [15:0] offset = first_sequence - old_sequence;
    logic [15:0] frame_now;
    int          remaining;

    // Blocks left before the POH of old_sequence, counted from the POH before it or the one before that
    forever begin
      @(negedge clk_line);
      frame_now = path == 0 ? u_loop_working.last_sequence : u_loop_standby.last_sequence;
      remaining = 1023 - (path == 0 ? u_loop_working.since_poh : u_loop_standby.since_poh);
      if (frame_now == 16'(old_sequence - 2)) remaining += 1024;
      else if (frame_now != 16'(old_sequence - 1)) continue;
      if ((path == 0 ? u_loop_working.poh_passed : u_loop_standby.poh_passed) > 0 && remaining <= gap) break;
    end
    if (path == 0) begin
      u_loop_working.stopped = 1;
      u_loop_working.sequence_offset = offset;
    end else begin
      u_loop_standby.stopped = 1;
      u_loop_standby.sequence_offset = offset;
    end
    restart_begun[path] = 1;
    $display("%0.0f ns: far-end restart reaches the %s line, sequence %0d from original sequence %0d", $realtime,
             path == 0 ? "working" : "standby", first_sequence, old_sequence);
    forever begin
      @(negedge clk_line);
      if (path == 0 && u_loop_working.last_sequence == 16'(old_sequence - 1) && u_loop_working.since_poh >= 1023) break;
      if (path == 1 && u_loop_standby.last_sequence == 16'(old_sequence - 1) && u_loop_standby.since_poh >= 1023) break;
    end
    if (path == 0) u_loop_working.stopped = 0;
    else u_loop_standby.stopped = 0;
    restart_done[path] = 1;
  endtask

  // LINE FRAMES
  // The restarts are placed by the POHs that the loops find, so each line must show one every 1,024 blocks
  // with the next sequence until its restart
  int          line_pohs [2] = '{0, 0};
  int          line_irregular [2] = '{0, 0};
  int          line_gap [2] = '{0, 0};          // blocks before the POH, at the last irregular one
  logic [15:0] line_sequence [2];
  int          line_since [2] = '{0, 0};

  always @(negedge clk_line) begin
    int          count;
    int          since;
    logic [15:0] last;
    for (int p = 0; p < 2; p++) begin
      count = p == 0 ? u_loop_working.poh_passed : u_loop_standby.poh_passed;
      since = p == 0 ? u_loop_working.since_poh : u_loop_standby.since_poh;
      last = p == 0 ? u_loop_working.last_sequence : u_loop_standby.last_sequence;
      if (count != line_pohs[p]) begin
        if (line_pohs[p] > 0 && !restart_begun[p] && (line_since[p] != 1023 || last != line_sequence[p] + 16'd1)) begin
          line_irregular[p]++;
          line_gap[p] = line_since[p];
        end
        line_pohs[p] = count;
        line_sequence[p] = last;
      end
      line_since[p] = since;
    end
  end

  task automatic check_line_frames();
    for (int p = 0; p < 2; p++) begin
      if (line_pohs[p] < 2 || line_irregular[p] > 0) begin
        stop_bench($sformatf("the %s line does not show a POH every 1,024 blocks with the next sequence (%0d POHs, %0d of them irregular, the last after %0d blocks), so no far-end restart can be placed on it",
                             p == 0 ? "working" : "standby", line_pohs[p], line_irregular[p], line_gap[p]));
      end
    end
  endtask

  // A far end that stops in the middle of the frame before old_sequence, after the block at cut_position,
  // sends nothing for idle blocks and starts again with the POH of old_sequence, numbered first_sequence.
  // The line skips the rest of the frame, which the far end never sent, so it becomes that much shorter.
  task automatic cut_line(input int path, input logic [15:0] old_sequence, input logic [15:0] first_sequence,
                          input int cut_position, input int idle);
    int skip = 1023 - cut_position - idle;

    forever begin
      @(negedge clk_line);
      if (path == 0 && u_loop_working.poh_passed > 0 && u_loop_working.last_sequence == 16'(old_sequence - 1) &&
          u_loop_working.since_poh == cut_position) break;
      if (path == 1 && u_loop_standby.poh_passed > 0 && u_loop_standby.last_sequence == 16'(old_sequence - 1) &&
          u_loop_standby.since_poh == cut_position) break;
    end
    restart_begun[path] = 1;
    $display("%0.0f ns: far-end restart reaches the %s line after position %0d, %0d idle blocks, then sequence %0d from original sequence %0d",
             $realtime, path == 0 ? "working" : "standby", cut_position, idle, first_sequence, old_sequence);
    if (path == 0) u_loop_working.stopped = 1;
    else u_loop_standby.stopped = 1;
    repeat (idle) @(negedge clk_line);
    if (path == 0) begin
      u_loop_working.delay -= skip;
      u_loop_working.sequence_offset = first_sequence - old_sequence;
      u_loop_working.stopped = 0;
    end else begin
      u_loop_standby.delay -= skip;
      u_loop_standby.sequence_offset = first_sequence - old_sequence;
      u_loop_standby.stopped = 0;
    end
    restart_done[path] = 1;
  endtask

  // CASES
  // A run named STEM followed by a number takes that parameter point of the case
  function automatic int point_of(string stem);
    string rest;
    if (test_name.len() <= stem.len() || test_name.substr(0, stem.len() - 1) != stem) return -1;
    rest = test_name.substr(stem.len(), test_name.len() - 1);
    foreach (rest[i]) begin
      if (rest[i] < "0" || rest[i] > "9") return -1;
    end
    return rest.atoi();
  endfunction

  // The later path stays beyond a buffer behind R, or within it, while working alone is read. Working's line
  // then stops: no frame may leave twice, and none may be lost or cut.
  task automatic run_failover(input int standby_delay, input bit beyond);
    int  good_before;
    real stop_ns;
    real pause_bound;

    watchdog_ns = 50000.0;
    bring_up(20, 20 + standby_delay, 16'd0);
    wait_status(WORKING_LOCKED | STANDBY_LOCKED | READ_VALID, WORKING_LOCKED | STANDBY_LOCKED | READ_VALID,
                14000.0, "both paths locked, R loaded");

    // Standby's first word came soon after working started the stream, so standby is on probation for a lap
    // and takes working's stream only at its end. A failure of working before that would start a new stream.
    #(LAP_NS + 1000.0);
    if (beyond) begin
      wait_status(STANDBY_BEYOND, STANDBY_BEYOND, 1000.0, "standby shown beyond the buffer", 0);
    end else begin
      wait_status(SETTLED, HEALTHY, 2.0 * BLOCK_NS * standby_delay + 2000.0, "both paths aligned, standby within a buffer");

      // R waits for standby's words once standby is usable, so the output pauses for the difference of the delays
      #(BLOCK_NS * standby_delay);
    end
    #1500;
    if (status_seen & WORKING_BEYOND) note_failure("PATH_STATUS bit 8 set for working, the earlier path");
    if (!beyond && (status_seen & STANDBY_BEYOND)) note_failure("PATH_STATUS bit 9 set for a standby within a buffer");
    if (good_frames == 0) stop_bench("no frame left m_axis before the failure");

    // Working fails
    counting_losses = 1;
    good_before = good_frames;
    status_seen = '0;
    stop_ns = $realtime;
    timing_pause = 1;
    longest_pause_ns = 0.0;
    last_beat_ns = $realtime;
    u_loop_working.stopped = 1;
    $display("%0.0f ns: working's line stopped, %0d frames delivered so far", $realtime, good_frames);
    wait_status(WORKING_LOCKED, 16'h0000, 2000.0, "working out of lock");

    // The output pauses for at most the difference of the delays, then standby is read from R on
    #(2.0 * BLOCK_NS * standby_delay + 6000.0);
    if (good_frames < good_before + 20) begin
      stop_bench($sformatf("%0d frames left m_axis from standby after working failed", good_frames - good_before));
    end
    $display("%0.0f ns: %0d frames from standby, longest pause at m_axis %0.0f ns, %0d cut, %0d lost", $realtime,
             good_frames - good_before, longest_pause_ns, cut_frames, lost_frames);
    pause_bound = beyond ? BLOCK_NS * standby_delay + 1000.0 : 1000.0;
    if (longest_pause_ns > pause_bound) begin
      note_failure($sformatf("m_axis paused %0.0f ns after working failed, bound %0.0f ns", longest_pause_ns,
                             pause_bound));
    end
    if (lost_frames > 0) note_failure($sformatf("%0d frames lost after working failed", lost_frames));
    if (cut_frames > 0) note_failure($sformatf("%0d frames ended with TUSER[1] after working failed", cut_frames));
    if (!(status_now & STANDBY_CHOSEN)) note_failure($sformatf("standby not selected, PATH_STATUS %h", status_now));
    if (status_now & (WORKING_BEYOND | STANDBY_BEYOND)) begin
      note_failure($sformatf("PATH_STATUS %h still shows a path beyond the buffer with standby read", status_now));
    end
  endtask

  // The far end numbers its stream from 9,020 and restarts at 9,029, nine frames below the sequence that it
  // had reached, after a gap of 1,500 blocks. The restart reaches working's line first, and working relocks on
  // the new stream while standby, 3,600 blocks later, is still steady on the old one. Working's first word then
  // lies about 2,800 words below standby's W. m_axis is held from the gap to the relock, so that R falls about
  // 1,300 words behind standby's W and working's first word lies within reach behind R. Standby then fails,
  // and the frames open at R must end with TUSER[1].
  task automatic run_far_sequence();
    logic [15:0] now_sequence;
    logic [15:0] old_sequence;
    logic [15:0] first_sequence;
    int          good_before;

    watchdog_ns = 60000.0;
    bring_up(20, 3620, 16'd9020);
    wait_status(SETTLED, HEALTHY, 24000.0, "both paths aligned, standby 3,600 blocks later");
    #1000;

    // Original sequences, before the far end's numbering
    now_sequence = u_loop_working.last_sequence;
    old_sequence = now_sequence + 16'd3 > 16'd18 ? now_sequence + 16'd3 : 16'd18;
    first_sequence = old_sequence + 16'd9020 - 16'd9;
    fork
      restart_line(0, old_sequence, first_sequence, 1500);
      restart_line(1, old_sequence, first_sequence, 1500);
    join_none

    // R stands still while m_axis is held, and standby's words go on
    wait (restart_begun[0]);
    counting_losses = 1;
    m_axis_tready = 1'b0;
    wait (restart_done[0]);
    wait_status(WORKING_LOCKED, WORKING_LOCKED, 2.0 * FRAME_NS + 500.0, "working relocked on the new stream");
    if (restart_begun[1] || (status_now & (STANDBY_LOCKED | STANDBY_FAIL)) != STANDBY_LOCKED) begin
      stop_bench($sformatf("standby was not steady on the old stream when working relocked (PATH_STATUS %h)",
                           status_now));
    end
    #200;
    m_axis_tready = 1'b1;
    $display("%0.0f ns: m_axis released", $realtime);

    // Frames open at m_axis once the read pipeline has emptied
    wait (restart_begun[1]);
    #300;
    watch_open_frames();
    if (watched_left == 0) stop_bench("no frame was open at m_axis when standby failed");
    $display("%0.0f ns: standby failed, %0d frames open at m_axis", $realtime, watched_left);
    good_before = good_frames;

    fork
      begin
        wait (watched_left == 0);
      end
      begin
        #(2.0 * LAP_NS);
      end
    join_any
    if (watched_left > 0) stop_bench($sformatf("%0d frames open when standby failed never ended", watched_left));
    $display("%0.0f ns: the frames open when standby failed ended with TUSER[1]", $realtime);
    #3000;
    if (good_frames < good_before + 10) stop_bench("too few frames of the new stream left m_axis");
    $display("%0.0f ns: %0d frames of the new stream intact, %0d cut in all", $realtime, good_frames - good_before,
             cut_frames);
  endtask

  // Equal line delays and a forced switch to standby. A line reset drops both locks at once, and both paths
  // relock on the same POH pair. Soon after the stream started, both first words go on probation without a
  // witness and both probations end in one decision. Long after it (late), both first words would start a
  // stream in one decision. Either way the selected path, standby, must start the stream, and the output goes
  // on from standby after one cut. Had working started it, standby would be restarted and held out for a lap
  // under the forced switch, and a lap of frames (5.24 us) would be dropped.
  task automatic run_forced_relock(input bit late);
    real release_ns;
    int  cut_before [NUM_CLIENTS];
    int  good_before;

    watchdog_ns = 40000.0;
    bring_up(20, 20, 16'd0);
    wait_status(SETTLED, HEALTHY, LAP_NS + 8000.0, "both paths aligned, equal line delays");
    reg_write(PROTECTION_COMMAND, 16'h0002);
    wait_status(SETTLED | STANDBY_CHOSEN, HEALTHY | STANDBY_CHOSEN, 1000.0, "forced switch to standby");
    #1000;

    // The stream started with working's first word, about 1.5 us after the core reset
    if (late) #(2000.0 + 8191.0 * core_period - $realtime);

    // Line reset
    cut_before = cuts_by_client;
    @(posedge clk_line);
    #0.2;
    line_rst_n = 1'b0;
    counting_losses = 1;
    repeat (16) @(posedge clk_line);
    line_rst_n <= 1'b1;
    release_ns = $realtime;
    $display("%0.0f ns: line reset released", $realtime);
    wait_status(WORKING_LOCKED | STANDBY_LOCKED, 16'h0000, 1000.0, "both paths out of lock");

    // Two POHs to lock, one more for the calendar after the cut, and the read pipeline
    wait_status(WORKING_LOCKED | STANDBY_LOCKED, WORKING_LOCKED | STANDBY_LOCKED, 3.0 * FRAME_NS,
                "both paths relocked");
    #(release_ns + 3.0 * FRAME_NS + 500.0 - $realtime);
    recovered_serial = sent_serial;
    recovered = 1;
    good_before = good_frames;
    $display("%0.0f ns: frames taken from here on must arrive", $realtime);

    #(LAP_NS + 1500.0);
    if (good_frames < good_before + 20) stop_bench($sformatf("%0d frames left m_axis after the relock",
                                                            good_frames - good_before));
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (cuts_by_client[c] - cut_before[c] > 1) begin
        stop_bench($sformatf("m_axis client %0d: %0d frames ended with TUSER[1] after the line reset, where one cut ends one",
                             c, cuts_by_client[c] - cut_before[c]));
      end
    end
    wait_status(SETTLED | STANDBY_CHOSEN, HEALTHY | STANDBY_CHOSEN, 2000.0, "working aligned again, standby selected");
    $display("%0.0f ns: %0d frames after the relock, %0d cut in all", $realtime, good_frames - good_before, cut_frames);
  endtask

  // Standby's line is down, so the paths are not aligned when a forced switch to standby is requested. Reads
  // pause, and the switch then waits for the express frames open at R. With express frames (every frame of
  // client 0), the request comes as a long express frame begins at m_axis. That frame must end whole, and
  // PATH_STATUS bit 6 must be seen while it is read. Without them the switch is carried out after the pause.
  // Nothing leaves from standby while it is down, and once it is back every frame open at m_axis after the
  // switch must end with TUSER[1].
  task automatic run_forced_wait(input bit express);
    int unsigned serial;
    int          cycles = 0;
    int          good_before;

    watchdog_ns = 50000.0;
    strict_cuts = 1;
    if (express) express_client = 0;
    bring_up(20, 20, 16'd0);
    wait_status(SETTLED, HEALTHY, LAP_NS + 8000.0, "both paths aligned, equal line delays");

    u_loop_standby.stopped = 1;
    $display("%0.0f ns: standby's line stopped", $realtime);
    wait_status(STANDBY_LOCKED | ALIGNED, 16'h0000, 2000.0, "standby out of lock, the paths not aligned");
    #500;

    // A frame of at least 1,200 bytes takes 640 ns at client 0's three slots, far longer than the ring write
    // and the pause
    if (express) begin
      forever begin
        @(negedge clk_core);
        if (m_axis_tvalid && m_axis_tready && m_axis_tid == 3'(express_client) && !rx_open[express_client] &&
            m_axis_tkeep[0]) begin
          serial = {8'd0, m_axis_tdata[31:24], m_axis_tdata[15:8], m_axis_tdata[7:0]};
          if (serial >= 1 && serial <= sent_serial[express_client] && length_of(express_client, serial) >= 1200) break;
        end
        cycles++;
        if (cycles > 20000) stop_bench("no express frame of 1,200 bytes or more began at m_axis");
      end
      kept_serial = serial;
      $display("%0.0f ns: express frame %0d of %0d bytes begins at m_axis", $realtime, serial,
               length_of(express_client, serial));
    end
    // The wait is at most one frame of 1,464 bytes, about 780 ns at client 0's share
    status_seen = '0;
    reg_write(PROTECTION_COMMAND, 16'h0002);
    wait_status(FORCED_WAITING | STANDBY_CHOSEN, STANDBY_CHOSEN, express ? 1500.0 : 500.0,
                "forced switch to standby carried out", 0);
    if (express && !(status_seen & FORCED_WAITING)) note_failure("PATH_STATUS bit 6 never seen during the wait");

    // The output stops once the words read before the switch have left
    #300;
    if (express && !kept_ended) begin
      stop_bench($sformatf("express frame %0d had not ended 300 ns after the forced switch", kept_serial));
    end
    watch_open_frames();
    good_before = good_frames;
    $display("%0.0f ns: %0d frames open at m_axis after the switch", $realtime, watched_left);
    #2000;
    if (good_frames != good_before || watched_cut > 0) begin
      note_failure($sformatf("%0d frames ended at m_axis while standby, selected, was down",
                             good_frames - good_before + watched_cut));
    end

    // Standby back, read from R on after a cut
    u_loop_standby.stopped = 0;
    $display("%0.0f ns: standby's line back", $realtime);
    wait_status(STANDBY_LOCKED, STANDBY_LOCKED, 3.0 * FRAME_NS, "standby relocked");
    wait_status(SETTLED | STANDBY_CHOSEN, HEALTHY | STANDBY_CHOSEN, LAP_NS + 4000.0, "both paths aligned, standby selected");
    fork
      begin
        wait (watched_left == 0);
      end
      begin
        #2000;
      end
    join_any
    if (watched_left > 0) note_failure($sformatf("%0d frames open after the switch never ended", watched_left));
    else $display("%0.0f ns: the frames open after the switch ended with TUSER[1]", $realtime);
    #3000;
    if (good_frames < good_before + 10) stop_bench($sformatf("%0d frames left m_axis from standby", good_frames - good_before));
    $display("%0.0f ns: %0d frames from standby", $realtime, good_frames - good_before);
  endtask

  // Both lines start 4,420 blocks long and the paths align, with neither shown beyond the buffer. Standby's
  // line then goes down and comes back 4,400 blocks (2,200 words) shorter, so it relocks more than a buffer
  // ahead of R, which follows working. Standby is full and not usable, and keeps the margin. Working, whose
  // write pointer is now a buffer or more behind standby's, must be shown beyond the buffer and not in signal
  // fail while R follows it (PATH_STATUS 0x018B), and no frame may be lost or cut.
  task automatic run_later_followed();
    int cut_before;
    int good_before;

    watchdog_ns = 50000.0;
    bring_up(4420, 4420, 16'd0);
    wait_status(SETTLED, HEALTHY, 20000.0, "both paths aligned, equal line delays");
    hold_status(16'h03DF, HEALTHY);
    #2000;
    release_status("PATH_STATUS 0x0093 or 0x00B3 with both paths aligned");

    counting_losses = 1;
    cut_before = cut_frames;
    good_before = good_frames;
    u_loop_standby.stopped = 1;
    $display("%0.0f ns: standby's line stopped", $realtime);
    wait_status(STANDBY_LOCKED, 16'h0000, 2000.0, "standby out of lock");
    u_loop_standby.delay = 20;
    u_loop_standby.stopped = 0;
    $display("%0.0f ns: standby's line back, 4,400 blocks shorter", $realtime);
    wait_status(STANDBY_LOCKED, STANDBY_LOCKED, 3.0 * FRAME_NS, "standby relocked");

    // Standby's first word is on probation for a lap, and the status must not change when it ends
    wait_status(16'h03FF, 16'h018B, 2000.0, "working shown beyond the buffer with R following it", 0);
    hold_status(16'h03FF, 16'h018B);
    #(LAP_NS + 3000.0);
    release_status("PATH_STATUS 0x018B through standby's probation and after it");

    if (good_frames < good_before + 50) stop_bench($sformatf("%0d frames left m_axis from working", good_frames - good_before));
    if (lost_frames > 0) note_failure($sformatf("%0d frames lost after standby's line stopped", lost_frames));
    if (cut_frames > cut_before) note_failure($sformatf("%0d frames ended with TUSER[1] after standby's line stopped",
                                                       cut_frames - cut_before));
    $display("%0.0f ns: %0d frames from working since standby's line stopped", $realtime, good_frames - good_before);
  endtask

  // Switch under a command while the output is timed
  task automatic switch_step(input logic [15:0] command, input logic [15:0] chosen, input string what);
    int good_before = good_frames;

    longest_pause_ns = 0.0;
    last_beat_ns = $realtime;
    timing_pause = 1;
    reg_write(PROTECTION_COMMAND, command);
    wait_status(STANDBY_CHOSEN, chosen, 1000.0, what, 0);
    #2000;
    timing_pause = 0;
    $display("%0.0f ns: %0d frames in the 2 us after the %s, longest pause at m_axis %0.0f ns", $realtime,
             good_frames - good_before, what, longest_pause_ns);
    if (good_frames < good_before + 8) begin
      note_failure($sformatf("%0d frames left m_axis in the 2 us after the %s", good_frames - good_before, what));
    end
    if (longest_pause_ns > 1000.0) begin
      note_failure($sformatf("m_axis paused %0.0f ns after the %s", longest_pause_ns, what));
    end
  endtask

  // Lines 4,062 blocks (5.199 us) apart, within the 5.2 us that a buffer holds. The paths align a lap after
  // the later one's first word and must stay aligned to 30 us and beyond. A forced switch to standby, a manual
  // switch back to working and a signal fail of working must then each lose, repeat and cut no frame, as must
  // the manual switch to working that comes first when standby was selected at start-up.
  task automatic run_delay_limit(input bit swapped);
    int  short_delay = swapped ? 150 : 100;
    int  long_delay = short_delay + 4062;
    int  cut_before;
    int  good_before;

    watchdog_ns = 60000.0;
    strict_cuts = 1;
    if (swapped) bring_up(long_delay, short_delay, 16'd0);
    else bring_up(short_delay, long_delay, 16'd0);
    wait_status(SETTLED, HEALTHY, 20000.0, "both paths aligned, 4,062 blocks apart");

    // From the alignment on, no frame may be lost or cut
    counting_losses = 1;
    cut_before = cut_frames;
    hold_status(SETTLED | WORKING_BEYOND | STANDBY_BEYOND, HEALTHY);
    if ($realtime < 30000.0) #(30000.0 - $realtime);
    $display("%0.0f ns: %0d frames delivered, %0d lost and %0d cut since the alignment", $realtime, good_frames,
             lost_frames, cut_frames - cut_before);

    // Standby is selected when working, the later path, was not usable at start-up
    if ((status_now & STANDBY_CHOSEN) != 0) begin
      switch_step(16'h0004, 16'h0000, "manual switch to working");
      reg_write(PROTECTION_COMMAND, 16'h0000);
    end
    switch_step(16'h0002, STANDBY_CHOSEN, "forced switch to standby");
    reg_write(PROTECTION_COMMAND, 16'h0000);
    switch_step(16'h0004, 16'h0000, "manual switch to working");
    reg_write(PROTECTION_COMMAND, 16'h0000);
    release_status("alignment from the first alignment to the signal fail");

    // Working's line stops, and standby takes over
    good_before = good_frames;
    longest_pause_ns = 0.0;
    last_beat_ns = $realtime;
    timing_pause = 1;
    u_loop_working.stopped = 1;
    $display("%0.0f ns: working's line stopped", $realtime);
    wait_status(STANDBY_CHOSEN, STANDBY_CHOSEN, 2000.0, "signal-fail switch to standby", 0);
    #3000;
    timing_pause = 0;
    $display("%0.0f ns: %0d frames from standby, longest pause at m_axis %0.0f ns", $realtime,
             good_frames - good_before, longest_pause_ns);
    if (good_frames < good_before + 20) begin
      note_failure($sformatf("%0d frames left m_axis in the 3 us after working's line stopped", good_frames - good_before));
    end
    if (longest_pause_ns > 1000.0) begin
      note_failure($sformatf("m_axis paused %0.0f ns after working's line stopped", longest_pause_ns));
    end
    if (lost_frames > 0) note_failure($sformatf("%0d frames lost after the alignment", lost_frames));
    if (cut_frames > cut_before) note_failure($sformatf("%0d frames ended with TUSER[1] after the alignment",
                                                       cut_frames - cut_before));
  endtask

  // Every client must deliver an intact frame that was taken at s_axis after the restart
  int unsigned restart_serial [NUM_CLIENTS];

  task automatic settle_after_restart(input real timeout_ns, input string what);
    // The paths relock at least a frame after the restart, so the status is not looked at before that
    #(3.0 * FRAME_NS);
    wait_status(SETTLED, HEALTHY, timeout_ns, what);
    recovered_serial = sent_serial;
    recovered = 1;
    #3000;
    for (int c = 0; c < clients; c++) begin
      if (last_good[c] <= restart_serial[c]) begin
        note_failure($sformatf("m_axis client %0d: no frame taken after the restart arrived intact (last intact frame %0d, %0d taken before the restart)",
                               c, last_good[c], restart_serial[c]));
      end
    end
    $display("%0.0f ns: %0d intact frames and %0d cut in all", $realtime, good_frames, cut_frames);
  endtask

  // Core reset of this block with the lines looped back. The lines still carry the old stream's last frames
  // after the reset, a path can lock on them again, and the new stream's first POH then reaches it in the
  // middle of a frame. No frame may leave on another client, and no frame may take bytes of the new stream.
  task automatic run_core_restart(input int point);
    int  working_delays [4] = '{2100, 4200, 3000, 5000};
    int  standby_delays [4] = '{5100, 2600, 3000, 8000};
    real widths [4] = '{1.3, 7.0, 4.0, 10.0};
    real phases [4] = '{700.0, 1900.0, 700.0, 1234.0};
    real reset_ns;
    real end_ns [2];
    bit  relocked_on_old [2];
    int  order [2];

    if (point < 0 || point > 3) stop_bench($sformatf("no parameter point %0d", point));
    watchdog_ns = 70000.0;
    strict_cuts = 1;
    bring_up(working_delays[point], standby_delays[point], 16'd0);
    wait_status(SETTLED, HEALTHY, 25000.0, "both paths aligned");
    #(phases[point]);

    @(posedge clk_core);
    #0.3;
    core_rst_n = 1'b0;
    reset_ns = $realtime;
    restart_serial = sent_serial;
    // The lines still carry frames that have left from the earlier path, and the reset clears all that the
    // block knew of them, so such a frame may leave again
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      rx_open[c] = 0;
      last_good[c] = 0;
    end
    fork
      begin
        int silent = 0;
        @(posedge clk_line);
        while (line_tx_working_valid === 1'b1) @(posedge clk_line);
        while (line_tx_working_valid !== 1'b1) begin
          silent++;
          @(posedge clk_line);
        end
        $display("%0.0f ns: the transmitter sent nothing for %0d clk_line cycles", $realtime, silent);
      end
    join_none
    #(widths[point]);
    core_rst_n = 1'b1;
    $display("%0.0f ns: core reset for %0.1f ns", reset_ns, widths[point]);

    // The old stream ends at a line's output a line delay after the reset
    end_ns[0] = reset_ns + BLOCK_NS * working_delays[point];
    end_ns[1] = reset_ns + BLOCK_NS * standby_delays[point];
    order[0] = end_ns[0] <= end_ns[1] ? 0 : 1;
    order[1] = 1 - order[0];
    foreach (order[k]) begin
      if ($realtime < end_ns[order[k]] - 20.0) #(end_ns[order[k]] - 20.0 - $realtime);
      relocked_on_old[order[k]] = (status_now & (order[k] == 0 ? WORKING_LOCKED : STANDBY_LOCKED)) != 0;
      $display("%0.0f ns: the old stream ends on the %s line, which is %s", $realtime,
               order[k] == 0 ? "working" : "standby", relocked_on_old[order[k]] ? "locked on it" : "not locked");
    end
    if (!relocked_on_old[0] && !relocked_on_old[1]) begin
      stop_bench("no path had locked on the old stream again when it ended, so the case was not reached");
    end

    settle_after_restart(30000.0, "both paths aligned again after the core reset");
  endtask

  // A far end that restarts in the middle of its frame, at sequence 0 to 6 or far from its old sequence, after
  // 0 to 15 idle blocks, with the lines 0 to 3,800 blocks apart. The same checks as after a core reset.
  task automatic run_far_restart(input int point);
    int          working_delays [5] = '{2000, 1500, 4300, 1800, 3000};
    int          standby_delays [5] = '{2000, 5300, 2600, 3800, 6800};
    int          cut_positions [5] = '{517, 211, 800, 1000, 333};
    int          idles [5] = '{0, 15, 7, 9, 12};
    int          new_sequences [5] = '{0, 3, -1000, 6, -30000};   // negative: that far above the old sequence
    logic [15:0] old_sequence;
    logic [15:0] first_sequence;

    if (point < 0 || point > 4) stop_bench($sformatf("no parameter point %0d", point));
    watchdog_ns = 70000.0;
    strict_cuts = 1;
    bring_up(working_delays[point], standby_delays[point], 16'd0);
    wait_status(SETTLED, HEALTHY, 25000.0, "both paths aligned");
    check_line_frames();
    #1000;

    old_sequence = (u_loop_working.last_sequence > u_loop_standby.last_sequence ? u_loop_working.last_sequence :
                    u_loop_standby.last_sequence) + 16'd2;
    first_sequence = new_sequences[point] >= 0 ? 16'(new_sequences[point]) : old_sequence + 16'(-new_sequences[point]);
    fork
      cut_line(0, old_sequence, first_sequence, cut_positions[point], idles[point]);
      cut_line(1, old_sequence, first_sequence, cut_positions[point], idles[point]);
    join_none
    wait (restart_begun[0] || restart_begun[1]);
    restart_serial = sent_serial;
    wait (restart_done[0] && restart_done[1]);
    settle_after_restart(30000.0, "both paths aligned again after the far-end restart");
  endtask

  // The far end restarts at sequence 7 when it has reached sequence 10 to 12, with the lines 2,600 to 3,800
  // blocks apart and 40 to 120 idle blocks before the new POH. The stream started with the first path's
  // first word, about 10 us before, so no stream is recent. The earlier path relocks on sequences 7 and 8
  // while the later one is still steady on the old stream, and the later one then fails at the restart. The
  // frames open at m_axis then must end with TUSER[1].
  task automatic run_restart_seven(input int point);
    int          working_delays [3] = '{100, 3900, 150};
    int          standby_delays [3] = '{2700, 100, 3150};
    logic [15:0] reached [3] = '{16'd10, 16'd12, 16'd11};
    int          gaps [3] = '{40, 120, 80};
    int          earlier;
    int          later;

    if (point < 0 || point > 2) stop_bench($sformatf("no parameter point %0d", point));
    watchdog_ns = 70000.0;
    strict_cuts = 1;
    earlier = working_delays[point] < standby_delays[point] ? 0 : 1;
    later = 1 - earlier;
    bring_up(working_delays[point], standby_delays[point], 16'd0);
    wait_status(SETTLED, HEALTHY, 25000.0, "both paths aligned");
    check_line_frames();
    if (failed) return;
    if ((earlier == 0 ? u_loop_working.last_sequence : u_loop_standby.last_sequence) >= reached[point]) begin
      stop_bench($sformatf("the earlier line is past sequence %0d before the restart", reached[point]));
    end

    fork
      restart_line(0, reached[point] + 16'd1, 16'd7, gaps[point]);
      restart_line(1, reached[point] + 16'd1, 16'd7, gaps[point]);
    join_none
    wait (restart_begun[earlier]);
    restart_serial = sent_serial;
    wait_status(earlier == 0 ? WORKING_LOCKED : STANDBY_LOCKED, 16'h0000, 1000.0,
                "the earlier path out of lock at the idle blocks");
    wait_status(earlier == 0 ? WORKING_LOCKED : STANDBY_LOCKED, earlier == 0 ? WORKING_LOCKED : STANDBY_LOCKED,
                2.0 * FRAME_NS + 500.0, "the earlier path relocked on sequences 7 and 8");
    if (restart_begun[later] ||
        (status_now & (later == 0 ? WORKING_LOCKED | WORKING_FAIL : STANDBY_LOCKED | STANDBY_FAIL)) !=
        (later == 0 ? WORKING_LOCKED : STANDBY_LOCKED)) begin
      stop_bench($sformatf("the later path was not steady on the old stream when the earlier one relocked (PATH_STATUS %h)",
                           status_now));
    end

    // Frames open at m_axis once the later path's old words have been read
    wait (restart_begun[later]);
    #300;
    watch_open_frames();
    if (watched_left == 0) stop_bench("no frame was open at m_axis when the later path's old stream ended");
    $display("%0.0f ns: the later path's old stream ended, %0d frames open at m_axis", $realtime, watched_left);
    fork
      begin
        wait (watched_left == 0);
      end
      begin
        #(2.0 * LAP_NS);
      end
    join_any
    if (watched_left > 0) note_failure($sformatf("%0d frames open when the old stream ended never ended", watched_left));
    else $display("%0.0f ns: the frames open when the old stream ended ended with TUSER[1]", $realtime);
    settle_after_restart(30000.0, "both paths aligned again after the restart at sequence 7");
  endtask

  // Each path that the restart reaches must drop its lock within 1,000 ns. When the new POH follows the old
  // stream's last POH at once (behind), hunt must start from it, so the path locks again at the next POH, a
  // frame later, and not two frames later.
  task automatic watch_restart_lock(input int path, input bit behind);
    logic [15:0] locked = path == 0 ? WORKING_LOCKED : STANDBY_LOCKED;
    string       name = path == 0 ? "working" : "standby";
    real         begun_ns;

    wait (restart_begun[path]);
    begun_ns = $realtime;
    wait_status(locked, 16'h0000, 1000.0, $sformatf("the %s path out of lock at the restart", name), 0);
    if (!behind || (status_now & locked) != 0) return;
    wait_status(locked, locked, begun_ns + FRAME_NS + 600.0 - $realtime,
                $sformatf("the %s path locked again at the new stream's second POH", name), 0);
  endtask

  // The far end's new POH must leave the line in the clk_line cycle after the old stream's last POH
  task automatic check_behind_poh(input int path, input logic [15:0] reached, input logic [15:0] first_sequence);
    string name = path == 0 ? "working" : "standby";
    logic [65:0] block;
    logic        valid;

    wait (restart_begun[path]);
    for (int k = 0; k < 2; k++) begin
      block = path == 0 ? u_loop_working.rx_data : u_loop_standby.rx_data;
      valid = path == 0 ? u_loop_working.rx_valid : u_loop_standby.rx_valid;
      if (valid !== 1'b1 || !is_poh(block) || block[25:10] != (k == 0 ? reached : first_sequence)) begin
        stop_bench($sformatf("the %s line does not carry the POH of sequence %0d %s (valid %b, block %h)", name,
                             k == 0 ? reached : first_sequence, k == 0 ? "at the restart" : "in the next cycle",
                             valid, block));
      end
      if (k == 0) begin
        @(posedge clk_line);
        #0.1;
      end
    end
    $display("%0.0f ns: the %s line carries the POH of sequence %0d right behind that of %0d", $realtime, name,
             first_sequence, reached);
  endtask

  // The far end has reached frame s and restarts after the block at cut_position of it, with idle blocks
  // before the new stream's first POH, and the lines as far apart as the delays give. The restart is placed at
  // original sequence 20, whose calendar phase is 0. Each path must drop its lock at the restart, the frames
  // open at m_axis when the old stream's words run out must end with TUSER[1], and the paths must align again.
  // With standby down, the standby line is down through the restart and comes back after it.
  task automatic restart_in_frame(input int working_delay, input int standby_delay, input logic [15:0] reached,
                                  input logic [15:0] first_sequence, input int cut_position, input int idle,
                                  input bit standby_down, input string what);
    bit          behind = cut_position == 0 && idle == 0;
    logic [15:0] old_sequence = 16'd20;   // original sequence of the new stream's first POH
    logic [15:0] far_first = reached + 16'd1 - old_sequence;
    logic [15:0] newest;
    int          earlier = working_delay <= standby_delay ? 0 : 1;
    int          later = 1 - earlier;

    watchdog_ns = standby_down ? 90000.0 : 70000.0;
    strict_cuts = 1;
    bring_up(working_delay, standby_delay, far_first);
    wait_status(SETTLED, HEALTHY, 25000.0, "both paths aligned");
    check_line_frames();
    if (failed) return;

    newest = u_loop_working.last_sequence > u_loop_standby.last_sequence ? u_loop_working.last_sequence :
             u_loop_standby.last_sequence;
    if (newest + 16'd3 > old_sequence) begin
      stop_bench($sformatf("a line is already at original sequence %0d, too late for the restart at %0d", newest,
                           old_sequence));
    end

    // Standby's line goes down before the restart and stays down through it
    if (standby_down) begin
      u_loop_standby.stopped = 1;
      $display("%0.0f ns: standby's line stopped", $realtime);
      wait_status(STANDBY_LOCKED, 16'h0000, 1000.0, "standby out of lock");
      earlier = 0;
      later = 0;
    end

    $display("%0.0f ns: far end at sequence %0d restarts at sequence %0d after position %0d", $realtime, reached,
             first_sequence, cut_position);
    fork
      cut_line(0, old_sequence, first_sequence, cut_position, idle);
      watch_restart_lock(0, behind);
    join_none
    if (!standby_down) begin
      fork
        cut_line(1, old_sequence, first_sequence, cut_position, idle);
        watch_restart_lock(1, behind);
      join_none
    end
    if (behind) begin
      fork
        check_behind_poh(0, reached, first_sequence);
      join_none
      if (!standby_down) begin
        fork
          check_behind_poh(1, reached, first_sequence);
        join_none
      end
    end
    wait (restart_begun[earlier]);
    restart_serial = sent_serial;

    // Frames open when the later path's old stream ends. Those whose last words are still on their way out end
    // whole, and every one still open at the first cut after this must be closed by it.
    wait (restart_begun[later]);
    draining = 1;
    watch_open_frames();
    if (watched_left == 0) stop_bench("no frame was open at m_axis when the old stream ended");
    $display("%0.0f ns: the old stream ended, %0d frames open at m_axis", $realtime, watched_left);
    fork
      begin
        wait (watched_left == 0);
      end
      begin
        #(2.0 * LAP_NS);
      end
    join_any
    draining = 0;
    if (watched_left > 0) begin
      note_failure($sformatf("%0d frames open when the old stream ended never ended", watched_left));
    end else if (watched_cut == 0) begin
      note_failure("no frame open when the old stream ended was closed with TUSER[1]");
    end else begin
      $display("%0.0f ns: %0d of the frames open when the old stream ended ended with TUSER[1]", $realtime,
               watched_cut);
    end

    // Working alone carries the new stream, then standby's line comes back on the same stream
    if (standby_down) begin
      wait (restart_done[0]);
      #(3.0 * FRAME_NS);
      wait_status(WORKING_LOCKED | READ_VALID, WORKING_LOCKED | READ_VALID, 20000.0,
                  "working relocked on the new stream and read");
      #3000;
      for (int c = 0; c < clients; c++) begin
        if (last_good[c] <= restart_serial[c]) begin
          note_failure($sformatf("m_axis client %0d: no frame taken after the restart arrived intact from working alone (last intact frame %0d)",
                                 c, last_good[c]));
        end
      end
      u_loop_standby.delay = u_loop_working.delay + standby_delay - working_delay;
      u_loop_standby.sequence_offset = u_loop_working.sequence_offset;
      u_loop_standby.stopped = 0;
      $display("%0.0f ns: standby's line back, %0d intact frames so far", $realtime, good_frames);
      restart_serial = sent_serial;
    end

    wait (restart_done[0] && (standby_down || restart_done[1]));
    settle_after_restart(30000.0, $sformatf("both paths aligned again after the %s", what));
  endtask

  // The far end has reached frame s (0 to 7, or 0xFFFF after a wrap) and restarts in the middle of it at
  // sequence s or s + 1, after 0 to 15 idle cycles, with the lines 0 to 3,800 blocks apart. Such a POH carries
  // a sequence that the frame expects, so a path that took it for a POH moved by lost or added blocks would go
  // on demapping the new stream under the old positions. In the last point the standby line is down.
  task automatic run_same_restart(input int point);
    int          working_delays [8] = '{2000, 1500, 4300, 1800, 3000, 2500, 5000, 2000};
    int          standby_delays [8] = '{2000, 5300, 2600, 3800, 6800, 2200, 1200, 2400};
    logic [15:0] reached [8] = '{16'd0, 16'd0, 16'd3, 16'd5, 16'd7, 16'hFFFF, 16'd6, 16'd2};
    bit          advance [8] = '{0, 1, 0, 1, 0, 1, 0, 1};       // new stream at s + 1, else at s
    int          cut_positions [8] = '{517, 211, 800, 950, 333, 50, 644, 702};
    int          idles [8] = '{0, 15, 7, 9, 12, 3, 15, 5};

    if (point < 0 || point > 7) stop_bench($sformatf("no parameter point %0d", point));
    restart_in_frame(working_delays[point], standby_delays[point], reached[point],
                     reached[point] + 16'(advance[point]), cut_positions[point], idles[point], point == 7,
                     "same-sequence restart");
  endtask

  // The far end sends the POH of frame N (1 to 8) and, in the next clk_line cycle, the first POH of a new
  // stream at sequence N - 1, which the interface document allows. The new POH lies one position after the
  // old position 0 with a sequence that the old frame held a cycle before. It must be taken as foreign at
  // once, or the new stream is demapped one position off and frames leave with another client's bytes and
  // without TUSER[1]. Three-client points enable clients 0 to 2 only. In the last point the standby line is
  // down through the restart. The bench's clocks repeat their phase every 25 clk_line cycles, and the old
  // stream's last POH and the new one leave the receive FIFO in consecutive core cycles only at 18 of the 25
  // phases, so the delays are chosen by their remainder modulo 25 and point 5 has its earlier line at another
  // phase.
  task automatic run_behind_restart(input int point);
    int          working_delays [8] = '{2001, 1502, 4309, 1813, 5006, 2520, 1317, 2023};
    int          standby_delays [8] = '{2001, 5302, 2609, 3805, 1216, 2200, 1317, 2423};
    logic [15:0] reached [8] = '{16'd1, 16'd8, 16'd4, 16'd2, 16'd6, 16'd3, 16'd7, 16'd5};
    bit          three [8] = '{0, 0, 1, 0, 1, 0, 1, 0};

    if (point < 0 || point > 7) stop_bench($sformatf("no parameter point %0d", point));
    if (three[point]) use_three_clients();
    restart_in_frame(working_delays[point], standby_delays[point], reached[point], reached[point] - 16'd1, 0, 0,
                     point == 7, "restart behind a POH");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    $display("RUN test=%s clk_core period %0.3f ns", test_name, core_period);
    if (test_name == "beyond") run_failover(4400, 1);
    else if (test_name == "inside") run_failover(4000, 0);
    else if (test_name == "far_sequence") run_far_sequence();
    else if (test_name == "forced_relock") run_forced_relock(0);
    else if (test_name == "forced_relock_late") run_forced_relock(1);
    else if (test_name == "delay_limit") run_delay_limit(0);
    else if (test_name == "delay_limit_swapped") run_delay_limit(1);
    else if (test_name == "forced_wait") run_forced_wait(0);
    else if (test_name == "forced_wait_express") run_forced_wait(1);
    else if (test_name == "later_followed") run_later_followed();
    else if (point_of("core_restart_") >= 0) run_core_restart(point_of("core_restart_"));
    else if (point_of("far_restart_") >= 0) run_far_restart(point_of("far_restart_"));
    else if (point_of("restart_seven_") >= 0) run_restart_seven(point_of("restart_seven_"));
    else if (point_of("same_restart_") >= 0) run_same_restart(point_of("same_restart_"));
    else if (point_of("behind_restart_") >= 0) run_behind_restart(point_of("behind_restart_"));
    else stop_bench($sformatf("unknown test '%s'", test_name));
    if (verdicts.size() > 0) stop_bench($sformatf("%0d checks failed", verdicts.size()));
    if (!failed) begin
      $display("SUMMARY %0d intact frames, %0d cut, %0d lost after the fault", good_frames, cut_frames, lost_frames);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
