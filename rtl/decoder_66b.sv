// Receive 64b/66b decoder with one frame context a client.
module decoder_66b #(
  parameter int NUM_CLIENTS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [NUM_CLIENTS-1:0] client_enable,
  input  logic                   cb_valid,
  input  logic [2:0]             cb_client,
  input  logic [65:0]            cb_block,
  input  logic                   cb_cut,
  input  logic                   cb_discard,
  output logic [NUM_CLIENTS-1:0] express_open,
  output logic                   frame_dropped,
  output logic [1:0]             out_count,
  output logic [77:0]            out_beat0,
  output logic [77:0]            out_beat1
);

  // BLOCK DECODE
  logic       data_block;
  logic       control_block;
  logic       start_block;
  logic       terminate_block;
  logic [2:0] terminate_count;

  assign data_block    = (cb_block[1:0] == 2'b10);
  assign control_block = (cb_block[1:0] == 2'b01);
  assign start_block   = control_block && (cb_block[9:2] == 8'h78);

  always_comb begin
    terminate_block = control_block;
    terminate_count = 3'd0;
    case (cb_block[9:2])
      8'h87:   terminate_count = 3'd0;
      8'h99:   terminate_count = 3'd1;
      8'hAA:   terminate_count = 3'd2;
      8'hB4:   terminate_count = 3'd3;
      8'hCC:   terminate_count = 3'd4;
      8'hD2:   terminate_count = 3'd5;
      8'hE1:   terminate_count = 3'd6;
      8'hFF:   terminate_count = 3'd7;
      default: terminate_block = 1'b0;
    endcase
  end

  // DECODE REGISTER
  logic        block_valid;
  logic [2:0]  block_client;
  logic        block_cut;
  logic        block_discard;
  logic        block_start;
  logic        block_data;
  logic        block_terminate;
  logic        block_express;
  logic [2:0]  block_count;
  logic [63:0] block_payload;

  // The block's fields take cb_block only with cb_valid. The calendar
  // demapper's block register is gated and stays unknown until its first
  // valid block, and fields taken from it while invalid stayed unknown after
  // reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid     <= 1'b0;
      block_client    <= 3'd0;
      block_cut       <= 1'b0;
      block_discard   <= 1'b0;
      block_start     <= 1'b0;
      block_data      <= 1'b0;
      block_terminate <= 1'b0;
      block_express   <= 1'b0;
      block_count     <= 3'd0;
    end else begin
      block_valid     <= cb_valid;
      block_client    <= cb_client;
      block_cut       <= cb_valid && cb_cut;
      block_discard   <= cb_discard;
      block_start     <= cb_valid && start_block;
      block_data      <= cb_valid && data_block;
      block_terminate <= cb_valid && terminate_block;
      block_express   <= cb_valid && (cb_block[65:58] == 8'hD5);
      block_count     <= cb_valid ? terminate_count : 3'd0;
    end
  end

  // The payload is read only with block_valid.
  logic payload_clk;

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (cb_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    block_payload <= data_block ? cb_block[65:2] : {8'h00, cb_block[65:10]};
  end

  // CLIENT CONTEXTS
  logic [NUM_CLIENTS-1:0]       open;
  logic [NUM_CLIENTS-1:0]       express;
  logic [NUM_CLIENTS-1:0]       closing;    // owes the beat that closes a cut frame
  logic [NUM_CLIENTS-1:0]       orphan;     // inside a frame already counted as dropped
  logic [NUM_CLIENTS-1:0]       held_valid;
  logic [NUM_CLIENTS-1:0][63:0] held;

  logic [NUM_CLIENTS-1:0] mine;
  logic [NUM_CLIENTS-1:0] open_cut;
  logic [NUM_CLIENTS-1:0] closing_cut;

  // A cut turns every open frame into one that owes its closing beat, and a
  // disable does so for its own client, whose later blocks the calendar
  // demapper drops. These beats are sent from the next cycle on in spare
  // output slots, and always before the next beat of the same client.
  always_comb begin
    for (int i = 0; i < NUM_CLIENTS; i++) begin
      mine[i]        = block_valid && (block_client == 3'(i));
      open_cut[i]    = open[i] && !block_cut && client_enable[i];
      closing_cut[i] = closing[i] || (open[i] && (block_cut || !client_enable[i]));
    end
  end

  // context of the block's client
  logic        context_open;
  logic        context_closing;
  logic        context_express;
  logic        context_orphan;
  logic        context_held_valid;
  logic [63:0] context_held;

  always_comb begin
    context_open       = 1'b0;
    context_closing    = 1'b0;
    context_express    = 1'b0;
    context_orphan     = 1'b0;
    context_held_valid = 1'b0;
    context_held       = '0;
    for (int i = 0; i < NUM_CLIENTS; i++) begin
      if (mine[i]) begin
        context_open       = open_cut[i];
        context_closing    = closing_cut[i];
        context_express    = express[i];
        context_orphan     = orphan[i];
        context_held_valid = held_valid[i];
        context_held       = held[i];
      end
    end
  end

  // BLOCK ACTIONS
  // A discarded block never gives a beat of its own. It closes an open frame
  // like an error block, and a discarded start counts its frame as dropped
  // and makes the rest of that frame be discarded without another count.
  logic       own_block;
  logic       first_valid;
  logic       first_last;
  logic       first_error;
  logic       second_valid;
  logic [7:0] second_keep;
  logic       dropped;

  assign own_block = block_valid && !block_discard;

  always_comb begin
    first_valid  = 1'b0;
    first_last   = 1'b1;
    first_error  = 1'b1;
    second_valid = 1'b0;
    if (context_closing) begin
      first_valid = 1'b1;
    end else if (block_valid && context_open) begin
      first_valid = 1'b1;
      if (own_block && block_data) begin
        first_valid = context_held_valid;
        first_last  = 1'b0;
        first_error = 1'b0;
      end else if (own_block && block_terminate) begin
        if (block_count == 3'd0) begin
          first_error = !context_held_valid;
        end else begin
          first_valid  = context_held_valid;
          first_last   = 1'b0;
          first_error  = 1'b0;
          second_valid = 1'b1;
        end
      end
    end
    second_keep = 8'((9'd1 << block_count) - 9'd1);
  end

  // Data and terminate blocks outside a frame count their frame once. An
  // error block there may stand for an idle block, so it counts nothing.
  assign dropped = (block_valid && block_discard && block_start)
                || (own_block && !context_open && (block_data || block_terminate) && !context_orphan);

  // closing beat of another client
  logic [NUM_CLIENTS-1:0] close_pick;
  logic                   close_valid;
  logic [2:0]             close_client;
  logic                   close_express;
  logic                   close_held_valid;
  logic [63:0]            close_held;

  always_comb begin
    close_pick       = '0;
    close_valid      = 1'b0;
    close_client     = 3'd0;
    close_express    = 1'b0;
    close_held_valid = 1'b0;
    close_held       = '0;
    for (int i = NUM_CLIENTS - 1; i >= 0; i--) begin
      if (closing[i] && !mine[i]) begin
        close_pick       = '0;
        close_pick[i]    = 1'b1;
        close_valid      = 1'b1;
        close_client     = 3'(i);
        close_express    = express[i];
        close_held_valid = held_valid[i];
        close_held       = held[i];
      end
    end
    if (first_valid && second_valid) begin
      close_pick  = '0;
      close_valid = 1'b0;
    end
  end

  // OUTPUT BEATS
  logic [77:0] first_beat;
  logic [77:0] second_beat;
  logic [77:0] close_beat;

  assign first_beat  = {block_client, first_error, context_express, first_last,
                        context_held_valid ? 8'hFF : 8'h00,
                        context_held_valid ? context_held : 64'd0};
  assign second_beat = {block_client, 1'b0, context_express, 1'b1,
                        second_keep, block_payload};
  assign close_beat  = {close_client, 1'b1, close_express, 1'b1,
                        close_held_valid ? 8'hFF : 8'h00,
                        close_held_valid ? close_held : 64'd0};

  logic [1:0] beat_count;

  assign beat_count = 2'(first_valid) + 2'(second_valid) + 2'(close_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count     <= 2'd0;
      frame_dropped <= 1'b0;
    end else begin
      out_count     <= beat_count;
      frame_dropped <= dropped;
    end
  end

  // The second beat of a cycle always ends its frame, so its TLAST needs no
  // register.
  logic [76:0] later_beat;
  logic [76:0] out_later;
  logic        beat0_clk;
  logic        later_clk;

  assign later_beat = (first_valid && second_valid) ? {second_beat[77:73], second_beat[71:0]}
                                                    : {close_beat[77:73], close_beat[71:0]};

  // The egress takes only the beats that out_count gives, so a beat register
  // loads only for a beat of its own.
  clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (beat_count != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  clock_gate u_later_gate (
    .clk         (clk),
    .enable      (beat_count == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (later_clk)
  );

  always_ff @(posedge beat0_clk) begin
    out_beat0 <= first_valid ? first_beat : (second_valid ? second_beat : close_beat);
  end

  always_ff @(posedge later_clk) begin
    out_later <= later_beat;
  end

  assign out_beat1 = {out_later[76:72], 1'b1, out_later[71:0]};

  // CONTEXT UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      open         <= '0;
      express      <= '0;
      closing      <= '0;
      orphan       <= '0;
      held_valid   <= '0;
      express_open <= '0;
    end else begin
      for (int i = 0; i < NUM_CLIENTS; i++) begin
        logic i_open;
        logic i_express;
        logic i_closing;
        logic i_orphan;
        logic i_held_valid;

        i_open       = open_cut[i];
        i_express    = express[i];
        i_closing    = closing_cut[i];
        i_orphan     = orphan[i];
        i_held_valid = held_valid[i];

        if (close_pick[i] || (mine[i] && i_closing)) begin
          i_closing    = 1'b0;
          i_held_valid = 1'b0;
        end

        if (mine[i]) begin
          if (block_discard) begin
            i_open       = 1'b0;
            i_held_valid = 1'b0;
            if (block_start) begin
              i_orphan = 1'b1;
            end
          end else if (block_start) begin
            i_open       = 1'b1;
            i_express    = block_express;
            i_orphan     = 1'b0;
            i_held_valid = 1'b0;
          end else if (block_data) begin
            if (i_open) begin
              i_held_valid = 1'b1;
            end else begin
              i_orphan = 1'b1;
            end
          end else if (block_terminate) begin
            if (!i_open) begin
              i_orphan = 1'b0;
            end
            i_open       = 1'b0;
            i_held_valid = 1'b0;
          end else begin
            i_open       = 1'b0;
            i_held_valid = 1'b0;
          end
        end

        open[i]         <= i_open;
        express[i]      <= i_express;
        closing[i]      <= i_closing;
        orphan[i]       <= i_orphan;
        held_valid[i]   <= i_held_valid;
        express_open[i] <= i_open && i_express;
      end
    end
  end

  // HELD PAYLOADS
  for (genvar i = 0; i < NUM_CLIENTS; i++) begin : g_held
    logic        held_clk;
    logic [63:0] payload;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (mine[i] && open_cut[i] && !block_discard && block_data),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      payload <= block_payload;
    end

    assign held[i] = payload;
  end

endmodule
