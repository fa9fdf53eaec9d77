// Delay buffer of one path, with a write slot and a read slot every two cycles.
module delay_buffer #(
  parameter int GUARD = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_slot,        // the SRAM pins carry a read in this cycle
  input  logic         relock,
  input  logic         restart,
  input  logic         wr_valid,
  input  logic [24:0]  wr_index,
  input  logic [140:0] wr_word,
  input  logic         rd_request,       // read rd_address in the next cycle
  input  logic [10:0]  rd_address,
  output logic [24:0]  commit_index,
  output logic [24:0]  first_index,
  output logic         known,
  output logic         written_several,  // more than GUARD + 1 words since the first
  output logic [140:0] rd_word
);

  localparam int SEVERAL = GUARD + 2;

  // WORD HOLD
  // A word waits here for the next write slot. Words come at most every
  // second cycle, so the next one never arrives before this one is written.
  logic         hold_clk;
  logic [140:0] hold_word;
  logic [24:0]  hold_index;
  logic         pending;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word  <= wr_word;
    hold_index <= wr_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= !read_slot && wr_valid;
    end
  end

  // SRAM PINS
  logic        pin_enable;
  logic        pin_write;
  logic [10:0] pin_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
    end else if (read_slot) begin
      pin_enable <= wr_valid || pending;
      pin_write  <= wr_valid || pending;
    end else begin
      pin_enable <= rd_request;
      pin_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot) begin
      pin_address <= wr_valid ? wr_index[10:0] : hold_index[10:0];
    end else begin
      pin_address <= rd_address;
    end
  end

  // SRAMS
  logic [155:0] sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [155:0] sram_rdata;   // bits 155:141 are padding
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_wdata = {15'd0, hold_word};

  // An SRAM draws its clock pin's energy on every edge, with or without an
  // access, so its clock runs only in cycles that carry one. Each SRAM has
  // its own gate beside its clock pin.
  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic sram_clk;

    clock_gate u_sram_gate (
      .clk         (clk),
      .enable      (pin_enable),
      .test_enable (scan_en),
      .gated_clk   (sram_clk)
    );

    sram_2048x39 u_sram (
      .clk   (sram_clk),
      .ce    (pin_enable),
      .we    (pin_write),
      .addr  (pin_address),
      .wdata (sram_wdata[39 * k +: 39]),
      .rdata (sram_rdata[39 * k +: 39])
    );
  end

  // COMMITTED POINTER
  // The word on the pins in a write slot is the one in the hold register,
  // which changes only at the end of that cycle.
  logic       commit_now;
  logic [2:0] written;
  logic       commit_clk;
  logic       first_load;
  logic       first_clk;

  assign commit_now = pin_write;

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (reset || commit_now),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (reset) begin
      commit_index <= '0;
    end else begin
      commit_index <= hold_index + 25'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      known   <= 1'b0;
      written <= 3'd0;
    end else if (relock) begin
      known   <= 1'b0;
      written <= 3'd0;
    end else if (commit_now && !known) begin
      known   <= 1'b1;
      written <= 3'd1;
    end else if (restart) begin
      written <= commit_now ? 3'd1 : 3'd0;
    end else if (commit_now && (written != 3'(SEVERAL))) begin
      written <= written + 3'd1;
    end
  end

  assign first_load = (commit_now && !known) || restart;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (commit_now && !known) begin
      first_index <= hold_index;
    end else begin
      first_index <= commit_index;
    end
  end

  assign written_several = (written == 3'(SEVERAL));

  // READ CAPTURE
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= pin_enable && !pin_write;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_word <= sram_rdata[140:0];
  end

endmodule
