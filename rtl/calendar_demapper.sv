// Receive calendar: gives every selected block its slot and client.
module calendar_demapper #(
  parameter int NUM_CLIENTS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [39:0]            calendar,
  input  logic [NUM_CLIENTS-1:0] client_enable,
  input  logic                   sel_valid,
  input  logic [65:0]            sel_block,
  input  logic [9:0]             sel_position,
  input  logic                   sel_cut,
  input  logic                   sel_discard,
  output logic                   cb_valid,
  output logic [2:0]             cb_client,
  output logic [65:0]            cb_block,
  output logic                   cb_cut,
  output logic                   cb_discard
);

  // BLOCK DECODE
  logic       control;
  logic       poh;
  logic       idle;
  logic       overhead;
  logic [3:0] phase;

  assign control  = (sel_block[1:0] == 2'b01);
  assign poh      = control && (sel_block[9:2] == 8'h4B);
  assign idle     = control && (sel_block[9:2] == 8'h1E) && (sel_block[65:10] == '0);
  assign overhead = (sel_position == 10'd0);
  assign phase    = sel_block[29:26];

  // SLOT COUNTER
  // The slot is known only from a POH onwards. A cut breaks the run of
  // positions, so it forgets the slot until the next POH. A POH whose phase
  // names no slot is ignored, and the count runs on.
  logic       known;
  logic [3:0] slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      known <= 1'b0;
      slot  <= 4'd0;
    end else if (sel_valid && overhead && poh && (phase < 4'd10)) begin
      known <= 1'b1;
      slot  <= phase;
    end else begin
      if (sel_cut) begin
        known <= 1'b0;
      end
      if (sel_valid && !overhead) begin
        slot <= (slot == 4'd9) ? 4'd0 : slot + 4'd1;
      end
    end
  end

  // SLOT CLIENT
  logic [3:0] entry;
  logic       client_on;
  logic       mapped;
  logic       pass;
  logic       lost;

  always_comb begin
    entry = 4'd0;
    for (int s = 0; s < 10; s++) begin
      if (slot == 4'(s)) begin
        entry = calendar[4 * s +: 4];
      end
    end
    client_on = 1'b0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (entry[2:0] == 3'(c)) begin
        client_on = client_enable[c];
      end
    end
  end

  assign mapped = known && !sel_cut;
  assign pass   = sel_valid && mapped && !overhead && entry[3] && client_on && !idle;

  // Blocks lost while the slot is unknown break the clients' frames just as
  // a cut does, so they are passed on as a cut too.
  assign lost = sel_valid && !mapped && !overhead;

  // OUTPUT REGISTER
  logic cut_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      cb_valid    <= 1'b0;
      cb_client   <= 3'd0;
      cb_cut      <= 1'b0;
      cb_discard  <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      cb_valid    <= pass;
      cb_client   <= entry[2:0];
      cb_cut      <= pass && cut_pending;
      cb_discard  <= sel_discard;
      cut_pending <= (sel_cut || lost || cut_pending) && !pass;
    end
  end

  // The block is read only with cb_valid, which needs sel_valid.
  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (sel_valid),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    cb_block <= sel_block;
  end

endmodule
