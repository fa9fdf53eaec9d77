// Calendar mapper placing client blocks into the ten slots with POH and BIP-8.
module calendar_mapper #(
  parameter int NUM_CLIENTS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [39:0]            calendar,
  input  logic [7:0]             group_id,
  input  logic [NUM_CLIENTS-1:0] client_enable,

  input  logic [NUM_CLIENTS-1:0] adapter_flush,
  input  logic [NUM_CLIENTS-1:0] adapter_nonempty,
  output logic                   adapter_read,
  output logic [2:0]             adapter_client,
  input  logic [65:0]            adapter_block,

  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic [65:0]            tx_block
);

  localparam logic [1:0]  CONTROL_HEADER = 2'b01;
  localparam logic [7:0]  IDLE_TYPE      = 8'h1E;
  localparam logic [7:0]  START_TYPE     = 8'h78;
  localparam logic [7:0]  POH_TYPE       = 8'h4B;
  localparam logic [65:0] IDLE_BLOCK     = {56'd0, IDLE_TYPE, CONTROL_HEADER};
  localparam logic [65:0] ERROR_BLOCK    = {{8{7'h1E}}, IDLE_TYPE, CONTROL_HEADER};
  localparam int          LAST_SLOT      = 9;

  // START AFTER RESET
  // The first POH is built in the fourth cycle after reset, because the
  // calendar and group identifier shadows are loaded at the end of the third.
  logic [2:0] start_delay;
  logic       running;

  assign running = start_delay[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1:0], 1'b1};
    end
  end

  // OUTPUT QUEUE CONTROL
  // A block is built whenever the second queue entry is free. That depends
  // on flops only, so tx_ready never reaches the adapter read or the counters.
  logic head_valid;
  logic tail_valid;
  logic produce;
  logic transfer;
  logic head_load;

  assign produce   = running & ~tail_valid;
  assign transfer  = head_valid & tx_ready;
  assign head_load = ~head_valid | transfer;

  // POSITION, SLOT AND SEQUENCE
  logic [9:0]             position;      // position of the block built next
  logic                   overhead_due;  // that position is 0
  logic [3:0]             slot;          // slot of the next calendar position
  logic [3:0]             slot_next;
  logic [2:0]             slot_entry_client;
  logic [NUM_CLIENTS-1:0] slot_client;   // one-hot, zero for an unused slot
  logic [15:0]            sequence_number;

  always_comb begin
    slot_next = slot;
    if (produce & ~overhead_due) begin
      slot_next = (slot == 4'(LAST_SLOT)) ? 4'd0 : slot + 4'd1;
    end
  end

  // The calendar entry and its client are registered with the slot, so the
  // block choice starts from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      position          <= '0;
      overhead_due      <= 1'b1;
      slot              <= '0;
      slot_entry_client <= '0;
      slot_client       <= '0;
    end else begin
      slot              <= slot_next;
      slot_entry_client <= calendar[4*slot_next +: 3];
      for (int client = 0; client < NUM_CLIENTS; client++) begin
        slot_client[client] <= calendar[4*slot_next + 3] & (calendar[4*slot_next +: 3] == 3'(client));
      end
      if (produce) begin
        position     <= position + 10'd1;
        overhead_due <= (position == 10'd1023);
      end
    end
  end

  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (reset | (produce & overhead_due)),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // BLOCK CHOICE
  logic [NUM_CLIENTS-1:0] line_open;       // frame started on the line and not ended
  logic [NUM_CLIENTS-1:0] error_pending;
  logic [NUM_CLIENTS-1:0] error_select;
  logic [NUM_CLIENTS-1:0] read_select;
  logic                   send_error;
  logic                   read;
  logic [65:0]            overhead_block;
  logic [65:0]            other_block;
  logic [65:0]            new_block;

  assign error_select = slot_client & error_pending;
  assign read_select  = slot_client & client_enable & adapter_nonempty & ~error_pending;
  assign send_error   = ~overhead_due & |error_select;
  assign read         = ~overhead_due & |read_select;

  assign adapter_read   = produce & read;
  assign adapter_client = slot_entry_client;

  // The BIP-8 field is left zero here and filled in as the POH leaves.
  assign overhead_block = {20'd0, group_id, 8'd0, slot, sequence_number, POH_TYPE, CONTROL_HEADER};
  assign other_block    = overhead_due ? overhead_block : (send_error ? ERROR_BLOCK : IDLE_BLOCK);
  assign new_block      = read ? adapter_block : other_block;

  // OUTPUT QUEUE
  logic [65:0] head_block;
  logic [65:0] tail_block;
  logic        head_overhead;
  logic        tail_overhead;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= tail_valid | produce;
        tail_valid <= 1'b0;
      end else if (produce) begin
        tail_valid <= 1'b1;
      end
    end
  end

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (produce & ~head_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_block    <= tail_valid ? tail_block : new_block;
    head_overhead <= tail_valid ? tail_overhead : overhead_due;
  end

  always_ff @(posedge tail_clk) begin
    tail_block    <= new_block;
    tail_overhead <= overhead_due;
  end

  // BIP-8
  // Blocks are folded in as they leave. Every block of a frame has left
  // before its successor's POH reaches the head, so the parity is complete.
  logic [7:0] parity;
  logic [7:0] block_fold;

  always_comb begin
    block_fold = '0;
    for (int lane = 0; lane < 8; lane++) begin
      block_fold = block_fold ^ head_block[2 + 8*lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= '0;
    end else if (transfer) begin
      parity <= head_overhead ? 8'd0 : parity ^ block_fold;
    end
  end

  assign tx_valid = head_valid;
  assign tx_block = head_overhead ? {head_block[65:38], parity, head_block[29:0]} : head_block;

  // OPEN FRAMES ON THE LINE
  // Start and terminate are decoded from a copy of the block type taken at
  // the read. The encoder raises adapter_flush one cycle after the enable
  // falls, when the last block read for that client has updated line_open.
  logic [NUM_CLIENTS-1:0] sent_client;
  logic [9:0]             sent_type;
  logic                   control_sent;
  logic                   start_sent;
  logic                   terminate_sent;

  always_ff @(posedge clk) begin
    sent_type <= adapter_block[9:0];
  end

  assign control_sent = (sent_type[1:0] == CONTROL_HEADER);
  assign start_sent   = control_sent & (sent_type[9:2] == START_TYPE);

  always_comb begin
    case (sent_type[9:2])
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: terminate_sent = control_sent;
      default:                                                terminate_sent = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_client   <= '0;
      line_open     <= '0;
      error_pending <= '0;
    end else begin
      sent_client <= adapter_read ? slot_client : '0;
      for (int client = 0; client < NUM_CLIENTS; client++) begin
        if (produce & send_error & slot_client[client]) begin
          line_open[client]     <= 1'b0;
          error_pending[client] <= 1'b0;
        end else begin
          if (sent_client[client] & start_sent) begin
            line_open[client] <= 1'b1;
          end
          if (sent_client[client] & terminate_sent) begin
            line_open[client] <= 1'b0;
          end
          if (adapter_flush[client] & line_open[client]) begin
            error_pending[client] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
