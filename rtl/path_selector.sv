// Selected path, forced-switch wait and the selector register.
module path_selector #(
  parameter int NUM_CLIENTS = 4,
  parameter int DRAIN       = 12
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [3:0]             protection_command,
  input  logic [NUM_CLIENTS-1:0] express_open,
  input  logic [1:0]             usable,
  input  logic                   full,
  input  logic                   word_valid,
  input  logic [1:0]             word_mask,
  input  logic                   word_cut,
  input  logic                   word_discard,
  input  logic [8:0]             word_position,
  input  logic [1:0][131:0]      word_data,
  output logic                   selected,
  output logic                   waiting,
  output logic                   pause,
  output logic                   switch_event,
  output logic                   sel_valid,
  output logic [65:0]            sel_block,
  output logic [9:0]             sel_position,
  output logic                   sel_cut,
  output logic                   sel_discard
);

  localparam logic [65:0] IDLE_BLOCK  = {56'd0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  // REQUESTS
  logic forced;
  logic forced_target;
  logic manual;
  logic manual_target;
  logic aligned;

  assign forced        = protection_command[0] ^ protection_command[1];
  assign forced_target = protection_command[1];
  assign manual        = protection_command[2] ^ protection_command[3];
  assign manual_target = protection_command[3];
  assign aligned       = &usable;

  // FORCED-SWITCH WAIT
  // Reads pause for DRAIN cycles so that the decoder has seen every block
  // before R. Its open express frames are then the set to wait for.
  typedef enum logic [1:0] {
    IDLE,
    DRAINING,
    WAITING
  } wait_state_t;

  wait_state_t            state;
  logic [3:0]             drain_count;
  logic [NUM_CLIENTS-1:0] wait_set;
  logic                   change;

  always_comb begin
    change = 1'b0;
    if (forced) begin
      if (forced_target != selected) begin
        if (aligned || !usable[selected]) begin
          change = 1'b1;
        end else if ((state == DRAINING) && full) begin
          change = 1'b1;
        end else if ((state == WAITING) && ((wait_set & express_open) == '0)) begin
          change = 1'b1;
        end
      end
    end else if (!usable[selected] && usable[!selected]) begin
      change = 1'b1;
    end else if (manual && (manual_target != selected) && usable[manual_target]) begin
      change = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      drain_count <= '0;
    end else if (!forced || (forced_target == selected) || change) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          state       <= DRAINING;
          drain_count <= 4'(DRAIN - 1);
        end
        DRAINING: begin
          if (drain_count == '0) begin
            state <= WAITING;
          end
          drain_count <= drain_count - 4'd1;
        end
        default: begin
          state <= WAITING;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == DRAINING) && (drain_count == '0)) begin
      wait_set <= express_open;
    end else if (state == WAITING) begin
      wait_set <= wait_set & express_open;
    end
  end

  assign waiting = (state != IDLE);
  assign pause   = (state == DRAINING);

  always_ff @(posedge clk) begin
    if (reset) begin
      selected     <= 1'b0;
      switch_event <= 1'b0;
    end else begin
      switch_event <= change;
      if (change) begin
        selected <= !selected;
      end
    end
  end

  // BLOCK CHOICE
  // A word read without the selected path comes from the other one, unless a
  // forced request holds the selection on a path that is not usable, because
  // the signal-fail switch that follows one or two cycles later, or a forced
  // switch made just as the paths align, would otherwise cost the word.
  logic             pinned;
  logic             source;
  logic [1:0][1:0]  error;
  logic [1:0]       take_other;
  logic [1:0][65:0] chosen;
  logic             deliver;

  assign pinned = forced && (forced_target == selected) && !usable[selected];
  assign source = (word_mask[selected] || pinned) ? selected : !selected;

  // Where both paths were read and the chosen block is an error block, the
  // other path's block is taken if it is not one.

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        error[p][h] = (word_data[p][66 * h +: 66] == ERROR_BLOCK);
      end
    end
    for (int h = 0; h < 2; h++) begin
      take_other[h] = word_mask[!source] && error[source][h] && !error[!source][h];
      chosen[h]     = take_other[h] ? word_data[!source][66 * h +: 66] : word_data[source][66 * h +: 66];
    end
  end

  assign deliver = word_valid && word_mask[source];

  // SELECTOR REGISTER
  // A read gives two blocks, and the odd one follows the even one in the
  // next cycle. A word that neither path in its mask may deliver is dropped,
  // and the next block delivered is a cut.
  logic        odd_valid;
  logic [65:0] odd_block;
  logic        cut_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      sel_valid    <= 1'b0;
      sel_block    <= IDLE_BLOCK;
      sel_position <= '0;
      sel_cut      <= 1'b0;
      sel_discard  <= 1'b0;
      odd_valid    <= 1'b0;
      cut_pending  <= 1'b0;
    end else if (deliver) begin
      sel_valid    <= 1'b1;
      sel_block    <= chosen[0];
      sel_position <= {word_position, 1'b0};
      sel_cut      <= word_cut || cut_pending;
      sel_discard  <= word_discard;
      odd_valid    <= 1'b1;
      cut_pending  <= 1'b0;
    end else if (odd_valid) begin
      sel_valid    <= 1'b1;
      sel_block    <= odd_block;
      sel_position <= {sel_position[9:1], 1'b1};
      sel_cut      <= 1'b0;
      odd_valid    <= 1'b0;
    end else begin
      sel_valid   <= 1'b0;
      sel_block   <= IDLE_BLOCK;
      sel_cut     <= 1'b0;
      sel_discard <= 1'b0;
      cut_pending <= cut_pending || word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      odd_block <= chosen[1];
    end
  end

endmodule
