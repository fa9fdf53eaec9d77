// Reset synchronizer with asynchronous assertion and two-stage release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic held      // the chain alone, low in test modes
);

  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // The tester drives the reset directly in test modes.
  assign reset = test_mode ? ~rst_n : ~release_stage[1];
  // The chain's own reset reaches nothing in test modes, where the bypass
  // stands in for it.
  assign held  = ~test_mode & ~release_stage[1];

endmodule
