// Eight-word asynchronous FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH        = 66,
  parameter bit WRITER_WAITS = 1'b0   // wr_ready stays low through a write-side reset
) (
  input  logic             wr_clk,
  input  logic             wr_reset,
  input  logic             scan_en,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_reset,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_overflow
);

  localparam int DEPTH = 8;

  // Each word is written under its own clock gate, and the words keep the
  // name by which the crossing constraints find them. A packed vector keeps
  // the flops apart, where an array would be read as one memory with eight
  // write clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] memory;
  /* verilator lint_on MULTIDRIVEN */

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // POINTERS
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;

  // WRITE SIDE
  logic       full;
  logic [3:0] write_gray_next;
  logic       write;
  logic       drop;
  logic       drop_previous;
  logic       overflow_toggle;

  // Full is registered so that wr_ready leaves from flops. It sees a freed
  // word one cycle late, which the depth covers. The reset, asserted at
  // once, is kept out of wr_ready and the word enables, so it reaches only
  // registers that it clears. A word written at the reset edge is never read.
  // A writer that waits on wr_ready is held by reset_hold, a register loaded
  // from the reset, from the first edge in reset to the first edge after it,
  // so that no word offered meanwhile is taken and lost. A writer that does
  // not wait gets no hold, since its words in reset are lost either way.
  logic reset_hold;

  if (WRITER_WAITS) begin : g_reset_hold
    always_ff @(posedge wr_clk) begin
      reset_hold <= wr_reset;
    end
  end else begin : g_no_reset_hold
    assign reset_hold = 1'b0;
  end

  assign wr_ready        = ~full & ~reset_hold;
  assign write_gray_next = write ? to_gray(write_binary + 4'd1) : write_gray;
  assign write           = wr_valid & wr_ready;
  assign drop            = wr_valid & full & ~wr_reset;

  // A word offered while full is lost to a writer that ignores wr_ready. One
  // toggle is sent for each run of such words, so that the read side, whose
  // clock may be slower, sees every run.
  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      write_binary    <= '0;
      write_gray      <= '0;
      full            <= 1'b0;
      drop_previous   <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write) begin
        write_binary <= write_binary + 4'd1;
      end
      write_gray    <= write_gray_next;
      full          <= (write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]});
      drop_previous <= drop;
      if (drop & ~drop_previous) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // WORDS
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_clk;

    clock_gate u_word_gate (
      .clk         (wr_clk),
      .enable      (write && (write_binary[2:0] == 3'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      memory[word] <= wr_data;
    end
  end

  sync_cell #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (wr_clk),
    .reset (wr_reset),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // READ SIDE
  logic       empty;
  logic       overflow_synced;
  logic       overflow_seen;

  assign empty    = (read_gray == write_gray_synced);
  assign rd_valid = ~empty & ~rd_reset;
  assign rd_data  = memory[read_binary[2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      read_binary   <= '0;
      read_gray     <= '0;
      overflow_seen <= 1'b0;
      rd_overflow   <= 1'b0;
    end else begin
      if (rd_valid & rd_ready) begin
        read_binary <= read_binary + 4'd1;
        read_gray   <= to_gray(read_binary + 4'd1);
      end
      overflow_seen <= overflow_synced;
      rd_overflow   <= overflow_synced ^ overflow_seen;
    end
  end

  sync_cell #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (rd_clk),
    .reset (rd_reset),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (rd_clk),
    .reset (rd_reset),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

endmodule
