// Client stream input slice with frame tracking and the carry or drop decision.
module client_ingress #(
  parameter int NUM_CLIENTS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_held,   // the reset chain, low in test modes
  input  logic                   scan_en,

  input  logic [63:0]            s_axis_tdata,
  input  logic [7:0]             s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  input  logic [2:0]             s_axis_tid,
  input  logic [0:0]             s_axis_tuser,
  output logic                   s_axis_tready,

  input  logic [NUM_CLIENTS-1:0] client_enable,
  input  logic                   enables_ready,

  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [2:0]             beat_client,
  output logic [63:0]            beat_data,
  output logic [7:0]             beat_keep,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic                   beat_express,
  output logic                   frame_dropped
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [2:0]  tid;
    logic        express;
  } beat_t;

  // REGISTER SLICE
  // Two entries with read and write indices. A pop only moves the read
  // index, so beat_ready does not fan out to the beat registers.
  beat_t      input_beat;
  beat_t      entry_beat   [2];
  logic [7:0] entry_select [2];  // TID of each entry, one-hot
  logic [7:0] input_select;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_index;
  logic       read_index;
  logic       input_ready;
  logic       accept;
  logic       main_valid;
  logic       main_pop;
  beat_t      main_beat;
  logic [7:0] main_select;

  assign input_beat.data    = s_axis_tdata;
  assign input_beat.keep    = s_axis_tkeep;
  assign input_beat.last    = s_axis_tlast;
  assign input_beat.tid     = s_axis_tid;
  assign input_beat.express = s_axis_tuser[0];

  always_comb begin
    input_select = '0;
    input_select[s_axis_tid] = 1'b1;
  end

  // TREADY falls with the reset chain, which is cleared at once, so no beat
  // transfers at the first edge of a reset. The beat taken inside at that
  // edge is cleared with the entries. The chain is used rather than the
  // reset, so that the test bypass gives no path from the reset port to
  // TREADY.
  assign s_axis_tready = input_ready & ~reset_held;
  assign accept        = s_axis_tvalid & input_ready;
  assign main_valid    = (count != 2'd0);
  assign main_beat     = entry_beat[read_index];
  assign main_select   = entry_select[read_index];
  assign count_next    = count + 2'(accept) - 2'(main_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_ready     <= 1'b0;
      count           <= '0;
      write_index     <= 1'b0;
      read_index      <= 1'b0;
      entry_select[0] <= '0;
      entry_select[1] <= '0;
    end else begin
      input_ready <= enables_ready & (count_next != 2'd2);
      count       <= count_next;
      if (accept) begin
        write_index <= ~write_index;
      end
      for (int index = 0; index < 2; index++) begin
        if (accept & (write_index == 1'(index))) begin
          entry_select[index] <= input_select;
        end
      end
      if (main_pop) begin
        read_index <= ~read_index;
      end
    end
  end

  // One gate an entry, open for its write
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic  entry_clk;
    beat_t beat;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept & (write_index == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= input_beat;
    end

    assign entry_beat[index] = beat;
  end

  // FRAME STATE FOR ALL EIGHT TID VALUES
  logic [7:0]             in_frame;
  logic [7:0]             frame_carried;
  logic [7:0]             tid_enabled;
  logic [7:0]             in_frame_next;
  logic [7:0]             frame_carried_next;
  logic                   first;
  logic                   carry_beat;
  logic [NUM_CLIENTS-1:0] cut;
  logic [NUM_CLIENTS-1:0] cut_pending;
  logic [NUM_CLIENTS-1:0] cut_grant;
  logic                   cut_busy;

  always_comb begin
    tid_enabled = '0;
    tid_enabled[NUM_CLIENTS-1:0] = client_enable;
  end

  // A beat of a carried frame is dropped once its client is disabled.
  assign first      = ~|(in_frame & main_select);
  assign carry_beat = |(tid_enabled & main_select) & (first | |(frame_carried & main_select));

  always_comb begin
    in_frame_next      = in_frame;
    frame_carried_next = frame_carried & tid_enabled;
    for (int tid = 0; tid < 8; tid++) begin
      if (main_pop & main_select[tid]) begin
        in_frame_next[tid] = ~main_beat.last;
        if (first) begin
          frame_carried_next[tid] = tid_enabled[tid];
        end
      end
    end
  end

  // CUT FRAMES
  // A frame cut by a disable is counted one client at a time, and dropped
  // beats wait meanwhile, so frame_dropped never has two events in a cycle.
  assign cut       = in_frame[NUM_CLIENTS-1:0] & frame_carried[NUM_CLIENTS-1:0] & ~client_enable;
  assign cut_grant = cut_pending & (~cut_pending + 1'b1);
  assign cut_busy  = |cut_pending;

  // HANDOVER TO THE ENCODER
  assign main_pop   = main_valid & (carry_beat ? beat_ready : ~cut_busy);
  assign beat_valid = main_valid & carry_beat;

  assign beat_client  = main_beat.tid;
  assign beat_data    = main_beat.data;
  assign beat_keep    = main_beat.keep;
  assign beat_first   = first;
  assign beat_last    = main_beat.last;
  assign beat_express = main_beat.express;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame      <= '0;
      frame_carried <= '0;
      cut_pending   <= '0;
      frame_dropped <= 1'b0;
    end else begin
      in_frame      <= in_frame_next;
      frame_carried <= frame_carried_next;
      cut_pending   <= (cut_pending & ~cut_grant) | cut;
      frame_dropped <= (main_pop & ~carry_beat & first) | cut_busy;
    end
  end

endmodule
