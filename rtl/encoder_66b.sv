// Shared 64b/66b encoder with one frame context a client.
module encoder_66b #(
  parameter int NUM_CLIENTS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [NUM_CLIENTS-1:0] client_enable,

  input  logic                   beat_valid,
  output logic                   beat_ready,
  input  logic [2:0]             beat_client,
  input  logic [63:0]            beat_data,
  input  logic [7:0]             beat_keep,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic                   beat_express,

  input  logic [NUM_CLIENTS-1:0] adapter_room,
  output logic [NUM_CLIENTS-1:0] adapter_flush,

  output logic                   enc_valid,
  output logic [2:0]             enc_client,
  output logic [1:0]             enc_count,
  output logic [65:0]            enc_block0,
  output logic [65:0]            enc_block1
);

  localparam logic [1:0] DATA_HEADER    = 2'b10;
  localparam logic [1:0] CONTROL_HEADER = 2'b01;
  localparam logic [7:0] START_TYPE     = 8'h78;
  localparam logic [7:0] PREAMBLE       = 8'h55;
  localparam logic [7:0] SMD_EXPRESS    = 8'hD5;

  // CLIENT CONTEXT
  logic [NUM_CLIENTS-1:0]      client_select;
  logic [NUM_CLIENTS-1:0][1:0] preemptable_count;
  logic [1:0]                  selected_count;
  logic                        room_selected;
  logic [NUM_CLIENTS-1:0]      enable_previous;
  logic [NUM_CLIENTS-1:0]      client_disabled;

  always_comb begin
    client_select  = '0;
    selected_count = '0;
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      client_select[client] = (beat_client == 3'(client));
      if (client_select[client]) begin
        selected_count = preemptable_count[client];
      end
    end
  end

  assign room_selected   = |(adapter_room & client_select);
  assign client_disabled = enable_previous & ~client_enable;

  // BEAT DECODE
  logic [7:0] keep_prefix;     // byte j and every byte before it present
  logic       full;
  logic [2:0] terminate_length;
  logic [7:0] terminate_type;
  logic [7:0] smd;

  for (genvar lane = 0; lane < 8; lane++) begin : g_keep_prefix
    assign keep_prefix[lane] = &beat_keep[lane:0];
  end

  assign full = keep_prefix[7];

  // A full last beat ends with an empty terminate block.
  always_comb begin
    terminate_length = '0;
    for (int lane = 0; lane < 7; lane++) begin
      if (keep_prefix[lane] & ~full) begin
        terminate_length = 3'(lane + 1);
      end
    end
  end

  always_comb begin
    case (terminate_length)
      3'd0:    terminate_type = 8'h87;
      3'd1:    terminate_type = 8'h99;
      3'd2:    terminate_type = 8'hAA;
      3'd3:    terminate_type = 8'hB4;
      3'd4:    terminate_type = 8'hCC;
      3'd5:    terminate_type = 8'hD2;
      3'd6:    terminate_type = 8'hE1;
      default: terminate_type = 8'hFF;
    endcase
  end

  always_comb begin
    if (beat_express) begin
      smd = SMD_EXPRESS;
    end else begin
      case (selected_count)
        2'd0:    smd = 8'hE6;
        2'd1:    smd = 8'h4C;
        2'd2:    smd = 8'h7F;
        default: smd = 8'hB3;
      endcase
    end
  end

  // BLOCKS
  logic [65:0] data_block;
  logic [65:0] start_block;
  logic [65:0] terminate_block;
  logic [55:0] terminate_bytes;

  always_comb begin
    for (int lane = 0; lane < 7; lane++) begin
      terminate_bytes[8*lane +: 8] = beat_data[8*lane +: 8] & {8{keep_prefix[lane] & ~full}};
    end
  end

  assign data_block      = {beat_data, DATA_HEADER};
  assign start_block     = {smd, {6{PREAMBLE}}, START_TYPE, CONTROL_HEADER};
  assign terminate_block = {terminate_bytes, terminate_type, CONTROL_HEADER};

  // BEAT SEQUENCING
  // A one-beat frame of eight bytes needs three blocks. Its start block is
  // written first and the beat is held one more cycle as a continuation.
  logic        start_pending;  // start block of the held beat already written
  logic        frame_start;
  logic        split;
  logic        take;
  logic [1:0]  block_count;
  logic [65:0] block0;
  logic [65:0] block1;

  assign frame_start = beat_first & ~start_pending;
  assign split       = frame_start & beat_last & full;
  assign beat_ready  = (start_pending | room_selected) & ~split;
  assign take        = beat_valid & (start_pending | room_selected);

  always_comb begin
    if (frame_start) begin
      block0      = start_block;
      block1      = beat_last ? terminate_block : data_block;
      block_count = split ? 2'd1 : 2'd2;
    end else begin
      block0      = (beat_last & ~full) ? terminate_block : data_block;
      block1      = terminate_block;
      block_count = (beat_last & full) ? 2'd2 : 2'd1;
    end
  end

  // OUTPUT AND CONTEXT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      enc_valid       <= 1'b0;
      enc_count       <= '0;
      start_pending   <= 1'b0;
      enable_previous <= '0;
      adapter_flush   <= '0;
    end else begin
      enc_valid       <= take;
      enc_count       <= take ? block_count : 2'd0;
      start_pending   <= take & split;
      enable_previous <= client_enable;
      adapter_flush   <= client_disabled;
    end
  end

  always_ff @(posedge clk) begin
    enc_client <= beat_client;
  end

  // The blocks are read only with enc_valid.
  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    enc_block0 <= block0;
    enc_block1 <= block1;
  end

  for (genvar client = 0; client < NUM_CLIENTS; client++) begin : g_context
    always_ff @(posedge clk) begin
      if (reset | client_disabled[client]) begin
        preemptable_count[client] <= '0;
      end else if (take & frame_start & ~beat_express & client_select[client]) begin
        preemptable_count[client] <= preemptable_count[client] + 2'd1;
      end
    end
  end

endmodule
