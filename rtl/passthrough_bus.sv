// Traffic-manager bus carried west to east through two register stages.
module passthrough_bus (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  /* verilator lint_off MULTIDRIVEN */
  output logic [511:0] out_data,
  /* verilator lint_on MULTIDRIVEN */
  output logic         out_valid
);

  localparam int GROUP = 64;

  // Each gate group writes its own slice of the stage vectors, so that the
  // flops keep the names by which the floorplan places them.
  /* verilator lint_off MULTIDRIVEN */
  logic [511:0] west_data;
  /* verilator lint_on MULTIDRIVEN */
  logic         west_valid;

  // DATA STAGES
  // A stage loads its data only with its valid, so out_data holds the last
  // valid word. A gate takes 64 consecutive bits, which stand together on
  // one stretch of the edge, and its name falls into the fence of its stage.
  for (genvar group = 0; group < 512 / GROUP; group++) begin : g_group
    logic west_clk;
    logic out_clk;

    clock_gate u_west_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (west_clk)
    );

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (west_valid),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge west_clk) begin
      west_data[GROUP * group +: GROUP] <= in_data[GROUP * group +: GROUP];
    end

    always_ff @(posedge out_clk) begin
      out_data[GROUP * group +: GROUP] <= west_data[GROUP * group +: GROUP];
    end
  end

  // VALID STAGES
  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      west_valid <= in_valid;
      out_valid  <= west_valid;
    end
  end

endmodule
