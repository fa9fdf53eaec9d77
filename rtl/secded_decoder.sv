// SEC-DED check and correction of one buffer word.
module secded_decoder (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [140:0] in_word,
  output logic [131:0] out_data,
  output logic         out_corrected,
  output logic         out_uncorrectable
);

  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  // CODE MASKS
  // Data bit j sits at the (j+1)-th Hamming position from 3 upward that is
  // not a power of two.
  function automatic logic [7:0] hamming_position(input int unsigned bit_index);
    logic [8:0] position;
    int unsigned count;
    position = 9'd2;
    count = 0;
    while (count <= bit_index) begin
      position = position + 9'd1;
      if ((position & (position - 9'd1)) != 9'd0) begin
        count = count + 1;
      end
    end
    return position[7:0];
  endfunction

  function automatic logic [131:0][7:0] position_table();
    logic [131:0][7:0] table_out;
    for (int unsigned j = 0; j < 132; j++) begin
      table_out[j] = hamming_position(j);
    end
    return table_out;
  endfunction

  function automatic logic [7:0][131:0] check_masks();
    logic [7:0][131:0] masks;
    logic [7:0] position;
    masks = '0;
    for (int unsigned j = 0; j < 132; j++) begin
      position = hamming_position(j);
      for (int i = 0; i < 8; i++) begin
        masks[i][j] = position[i];
      end
    end
    return masks;
  endfunction

  localparam logic [131:0][7:0] POSITIONS = position_table();
  localparam logic [7:0][131:0] MASKS     = check_masks();
  localparam logic [7:0]        LAST      = POSITIONS[131];

  // SYNDROME STAGE
  // The syndrome is decoded in this stage already, so that the next one
  // only applies the flip vector before the selector compares and chooses.
  // Bad parity is one error: at the data bit whose position equals the
  // syndrome, in a check bit (a power of two) or in the parity bit (zero).
  // A syndrome beyond the last position with bad parity can only come from
  // three or more errors, so it counts as uncorrectable.
  logic [7:0] syndrome;
  logic       parity_bad;
  logic       beyond;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      syndrome[i] = in_word[132 + i] ^ (^(in_word[131:0] & MASKS[i]));
    end
  end

  assign parity_bad = ^in_word;
  assign beyond     = (syndrome > LAST);

  logic         stage_clk;
  logic [131:0] data;
  logic [131:0] flip;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    data              <= in_word[131:0];
    out_corrected     <= parity_bad && !beyond;
    out_uncorrectable <= (parity_bad && beyond) || (!parity_bad && (syndrome != 8'd0));
    for (int unsigned j = 0; j < 132; j++) begin
      flip[j] <= parity_bad && (syndrome == POSITIONS[j]);
    end
  end

  // CORRECTION
  assign out_data = out_uncorrectable ? {ERROR_BLOCK, ERROR_BLOCK} : (data ^ flip);

endmodule
