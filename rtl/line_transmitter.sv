// Line transmitter driving one block stream onto the working and standby outputs.
module line_transmitter (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,   // the core reset's register in this domain

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [65:0] fifo_block,

  output logic [65:0] working_data,
  output logic        working_valid,
  output logic [65:0] standby_data,
  output logic        standby_valid
);

  // The line stays idle for longer than a far end's no-valid timeout (24 core
  // cycles, 19 clk_line cycles) after a reset, so the far end drops its lock
  // and never demaps the blocks that follow at shifted positions.
  localparam int QUIET = 24;   // clk_line cycles

  logic [65:0] block;
  logic        block_valid;
  logic [4:0]  quiet_count;
  logic        quiet;

  assign quiet      = (quiet_count != 5'd0);
  assign fifo_ready = ~reset & ~quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= 5'(QUIET);
      block_valid <= 1'b0;
    end else begin
      if (quiet) begin
        quiet_count <= quiet_count - 5'd1;
      end
      block_valid <= fifo_valid & ~quiet;
    end
  end

  // The block register loads whenever the line is not quiet, so no reset
  // reaches its enable. Its content counts only with block_valid.
  always_ff @(posedge clk) begin
    if (~quiet) begin
      block <= fifo_block;
    end
  end

  // The core reset reaches this domain a cycle late through its register,
  // so it also masks the block already in the output register.
  logic line_valid;

  assign line_valid = block_valid & ~core_reset;

  // PERMANENT BRIDGE
  assign working_data  = block;
  assign working_valid = line_valid;
  assign standby_data  = block;
  assign standby_valid = line_valid;

endmodule
