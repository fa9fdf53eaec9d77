// Receive path demapper: POH lock, checks and SEC-DED buffer words.
module path_demapper #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PATH = 0    // instance label only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fifo_flush,
  input  logic         fifo_overflow,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [65:0]  rx_block,
  input  logic [7:0]   group_id,
  input  logic         inject_request,
  input  logic         inject_double,
  input  logic [15:0]  inject_bits,
  output logic         locked,
  output logic         signal_fail,
  output logic         relock,
  output logic         poh_error,
  output logic         bip_error,
  output logic         wr_valid,
  output logic [24:0]  wr_index,
  output logic [140:0] wr_word
);

  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};
  localparam logic [7:0]  POH_TYPE    = 8'h4B;
  localparam int          IDLE_LIMIT  = 24;
  localparam int          POH_LIMIT   = 1400;
  localparam int          MOVE_LIMIT  = 3;     // positions that lost or added blocks may move a POH

  // The block is taken whenever the FIFO has one.
  assign rx_ready = 1'b1;

  // INPUT REGISTER
  // The POH tests at position 0 are made on the block as it comes from the
  // FIFO, so the lock logic starts from flops. Position 0 lies at least 1,023
  // blocks after the last load of the expected sequence, so it is settled by
  // then. The test near position 0 is made in the lock stage instead, because
  // a block at position 1 can follow the load by one cycle.
  logic        in_valid;
  logic [65:0] in_block;
  logic        in_header_valid;
  logic        abort_now;
  logic        abort_word;
  logic        candidate;
  logic        sequence_match;
  logic        sequence_known;   // the frame's own sequence or the next
  logic [15:0] next_sequence;
  logic [15:0] frame_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  // The block is read only with in_valid. An aborted first word takes an
  // error block in its place.
  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_block <= rx_block;
  end

  // The odd half of an aborted first word is an error block, so the header
  // flag is cleared for it here rather than in the block select.
  always_ff @(posedge clk) begin
    in_header_valid <= (rx_block[0] ^ rx_block[1]) && !abort_now;
    candidate       <= (rx_block[1:0] == 2'b01) && (rx_block[9:2] == POH_TYPE) && (rx_block[45:38] == group_id);
    sequence_match  <= (rx_block[25:10] == next_sequence);
  end

  // BLOCK DECODE
  logic [65:0] block;
  logic [15:0] block_sequence;
  logic [7:0]  block_bip;
  logic [7:0]  block_parity;

  assign block          = in_header_valid ? in_block : ERROR_BLOCK;
  assign block_sequence = in_block[25:10];
  assign block_bip      = in_block[37:30];
  assign sequence_known = (block_sequence == frame_sequence) || (block_sequence == next_sequence);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      block_parity[i] = 1'b0;
      for (int m = 0; m < 8; m++) begin
        block_parity[i] = block_parity[i] ^ block[2 + i + 8 * m];
      end
    end
  end

  // TIMEOUTS
  logic [4:0]  idle_count;
  logic [10:0] poh_timer;
  logic        idle_timeout;
  logic        poh_timeout;

  assign idle_timeout = (idle_count == 5'(IDLE_LIMIT));
  assign poh_timeout  = (poh_timer == 11'(POH_LIMIT));

  // LOCK STATE
  logic        verify;
  logic [9:0]  position;
  logic [1:0]  bad_count;
  logic        poh_bad;
  logic [7:0]  bip_parity;
  logic        bip_enabled;
  logic [1:0]  bip_run;
  logic        first_pending;

  logic        lose;
  logic        foreign;
  logic        position_zero;
  logic        position_near;
  logic        bip_match;
  logic        lock_now;
  logic        start_verify;
  logic        good_poh;
  logic        bad_poh;
  logic        bip_check;

  logic        locked_next;
  logic        verify_next;
  logic        poh_bad_next;
  logic [1:0]  bip_run_next;

  assign lose           = fifo_flush | fifo_overflow | idle_timeout | poh_timeout;
  assign abort_now      = lose && first_pending && !in_valid;
  assign position_zero  = (position == 10'd0);
  assign position_near  = (position <= 10'(MOVE_LIMIT)) || (position >= 10'(1024 - MOVE_LIMIT));

  // A POH away from position 0 is a far-end restart, so the lock ends at
  // once and the hunt starts from it. The exception is a POH within
  // MOVE_LIMIT positions of position 0 with the frame's own or the next
  // sequence, which lost or added blocks on the line can have moved; it is
  // left to the position 0 checks.
  assign foreign = in_valid && locked && !position_zero && candidate && !(sequence_known && position_near);
  assign bip_match      = (block_bip == bip_parity);

  // Hunt takes any candidate as position 0. A failed check at the next
  // position 0, the third bad POH, a foreign POH or a timeout starts over
  // from the block in hand when it is a candidate itself. After a flush or an overflow the
  // block in hand is not used, because the blocks behind it are lost.
  always_comb begin
    lock_now     = 1'b0;
    start_verify = 1'b0;
    good_poh     = 1'b0;
    bad_poh      = 1'b0;
    locked_next  = locked;
    verify_next  = verify;

    if (lose) begin
      locked_next  = 1'b0;
      verify_next  = 1'b0;
      start_verify = in_valid && candidate && !(fifo_flush || fifo_overflow);
    end else if (in_valid) begin
      if (foreign) begin
        locked_next  = 1'b0;
        start_verify = 1'b1;
      end else if (locked) begin
        if (position_zero) begin
          if (candidate && sequence_match) begin
            good_poh = 1'b1;
          end else begin
            bad_poh = 1'b1;
            if (bad_count == 2'd2) begin
              locked_next  = 1'b0;
              start_verify = candidate;
            end
          end
        end
      end else if (verify) begin
        if (position_zero) begin
          if (candidate && sequence_match) begin
            lock_now    = 1'b1;
            locked_next = 1'b1;
            verify_next = 1'b0;
          end else if (candidate) begin
            start_verify = 1'b1;
          end else begin
            verify_next = 1'b0;
          end
        end
      end else begin
        start_verify = candidate;
      end
    end

    if (start_verify) begin
      verify_next = 1'b1;
    end
  end

  assign bip_check = good_poh && bip_enabled;

  always_comb begin
    poh_bad_next = poh_bad;
    bip_run_next = bip_run;
    if (!locked_next || lock_now) begin
      poh_bad_next = 1'b0;
      bip_run_next = 2'd0;
    end else if (good_poh) begin
      poh_bad_next = 1'b0;
      if (bip_check) begin
        if (bip_match) begin
          bip_run_next = 2'd0;
        end else if (bip_run != 2'd3) begin
          bip_run_next = bip_run + 2'd1;
        end
      end
    end else if (bad_poh) begin
      poh_bad_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      locked            <= 1'b0;
      verify            <= 1'b0;
      position          <= 10'd0;
      bad_count         <= 2'd0;
      poh_bad           <= 1'b0;
      bip_parity        <= 8'd0;
      bip_enabled       <= 1'b0;
      bip_run           <= 2'd0;
      first_pending     <= 1'b0;
      abort_word        <= 1'b0;
      idle_count        <= 5'd0;
      poh_timer         <= 11'd0;
      signal_fail       <= 1'b1;
      relock            <= 1'b0;
      poh_error         <= 1'b0;
      bip_error         <= 1'b0;
    end else begin
      locked      <= locked_next;
      verify      <= verify_next;
      poh_bad     <= poh_bad_next;
      bip_run     <= bip_run_next;
      signal_fail <= !locked_next || poh_bad_next || (bip_run_next == 2'd3);
      poh_error   <= bad_poh;
      bip_error   <= bip_check && !bip_match;

      // positions
      if (start_verify) begin
        position <= 10'd1;
      end else if (in_valid && (locked || verify)) begin
        position <= position + 10'd1;
      end

      // bad POH run
      if (lock_now || good_poh) begin
        bad_count <= 2'd0;
      end else if (bad_poh) begin
        bad_count <= bad_count + 2'd1;
      end

      // BIP-8 over positions 1 to 1023
      if (in_valid) begin
        if (position_zero || !(locked || verify)) begin
          bip_parity <= 8'd0;
        end else begin
          bip_parity <= bip_parity ^ block_parity;
        end
      end

      // The frame that completes the lock is not checked, so checking
      // starts at the second POH after it.
      if (lock_now) begin
        bip_enabled <= 1'b0;
      end else if (good_poh || bad_poh) begin
        bip_enabled <= 1'b1;
      end

      // The pulse comes one cycle ahead of the first word, which is formed
      // from the next block taken. A lock lost before that block still gives
      // its first word, with an error block in the odd half, so that the
      // aligner sees every lock and can tell a later relock behind it.
      relock        <= (rx_valid && !lose && ((in_valid && lock_now) || (first_pending && !in_valid))) || abort_now;
      first_pending <= lock_now || (first_pending && !in_valid && locked_next);
      abort_word    <= abort_now;

      // timeouts
      if (rx_valid) begin
        idle_count <= 5'd0;
      end else if (!idle_timeout) begin
        idle_count <= idle_count + 5'd1;
      end

      if (!(locked_next || verify_next) || start_verify || (in_valid && position_zero)) begin
        poh_timer <= 11'd0;
      end else if (!poh_timeout) begin
        poh_timer <= poh_timer + 11'd1;
      end
    end
  end

  // FRAME SEQUENCE
  logic sequence_load;
  logic sequence_clk;

  assign sequence_load = reset || start_verify || (in_valid && (locked || verify) && position_zero);

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      frame_sequence <= 16'd0;
      next_sequence  <= 16'd1;
    end else if (start_verify) begin
      frame_sequence <= block_sequence;
      next_sequence  <= block_sequence + 16'd1;
    end else begin
      frame_sequence <= next_sequence;
      next_sequence  <= next_sequence + 16'd1;
    end
  end

  // ERROR INJECTION
  logic       inject_armed;
  logic       word_inject;
  logic       even_load;
  logic       odd_load;
  logic [7:0] first_offset;
  logic [7:0] second_offset;
  logic [65:0] block_flip;
  logic [8:0]  code_flip;

  // Words are written only while locked, and the block in the register is
  // still written in the cycle in which lock is lost, unless it is a foreign
  // POH, which belongs to the new stream.
  assign even_load = in_valid && (locked || lock_now) && !position[0];
  assign odd_load  = (in_valid && locked && position[0] && !foreign) || abort_word;

  assign first_offset  = inject_bits[7:0] - (position[0] ? 8'd66 : 8'd0);
  assign second_offset = inject_bits[15:8] - (position[0] ? 8'd66 : 8'd0);

  always_comb begin
    for (int k = 0; k < 66; k++) begin
      block_flip[k] = (first_offset == 8'(k)) || (inject_double && (second_offset == 8'(k)));
    end
    for (int k = 0; k < 9; k++) begin
      code_flip[k] = word_inject && ((inject_bits[7:0] == 8'(132 + k)) || (inject_double && (inject_bits[15:8] == 8'(132 + k))));
    end
    if (!(position[0] ? word_inject : inject_armed)) begin
      block_flip = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
      word_inject  <= 1'b0;
    end else begin
      inject_armed <= inject_request || (inject_armed && !even_load);
      if (even_load) begin
        word_inject <= inject_armed;
      end
    end
  end

  // WORD ASSEMBLY
  logic [65:0] even_block;
  logic [8:0]  code;
  logic        even_clk;
  logic        odd_clk;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_load),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_block <= block ^ block_flip;
  end

  always_ff @(posedge odd_clk) begin
    wr_word[131:0] <= {block ^ block_flip, even_block};
    wr_index       <= {frame_sequence, position[9:1]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= odd_load;
    end
  end

  secded_encoder u_secded_encoder (
    .clk       (clk),
    .even_load (even_load),
    .odd_load  (odd_load),
    .block     (block),
    .flip      (code_flip),
    .code      (code)
  );

  assign wr_word[140:132] = code;

endmodule
