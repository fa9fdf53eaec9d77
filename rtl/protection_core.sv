// Delay buffers, aligner, SEC-DED decoders and selector of the two receive paths.
module protection_core #(
  parameter int NUM_CLIENTS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [1:0]             path_locked,
  input  logic [1:0]             path_fail,
  input  logic [1:0]             path_relock,
  input  logic [1:0]             wr_valid,
  input  logic [1:0][24:0]       wr_index,
  input  logic [1:0][140:0]      wr_word,
  input  logic [3:0]             protection_command,
  input  logic [5:0]             egress_free,
  input  logic [NUM_CLIENTS-1:0] express_open,
  output logic                   sel_valid,
  output logic [65:0]            sel_block,
  output logic [9:0]             sel_position,
  output logic                   sel_cut,
  output logic                   sel_discard,
  output logic [1:0]             corrected,
  output logic [1:0]             uncorrectable,
  output logic [9:0]             status,
  output logic                   switch_event
);

  localparam int GUARD = 4;
  localparam int FULL  = 2037;
  localparam int DRAIN = 12;

  // SLOT PHASE
  logic read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // DELAY BUFFERS
  logic [1:0]        restart;
  logic [1:0]        rd_request;
  logic [10:0]       rd_address;
  logic [1:0][24:0]  commit_index;
  logic [1:0][24:0]  first_index;
  logic [1:0]        known;
  logic [1:0]        written_several;
  logic [1:0][140:0] rd_word;

  for (genvar p = 0; p < 2; p++) begin : g_buffer
    delay_buffer #(
      .GUARD (GUARD)
    ) u_delay_buffer (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .read_slot       (read_slot),
      .relock          (path_relock[p]),
      .restart         (restart[p]),
      .wr_valid        (wr_valid[p]),
      .wr_index        (wr_index[p]),
      .wr_word         (wr_word[p]),
      .rd_request      (rd_request[p]),
      .rd_address      (rd_address),
      .commit_index    (commit_index[p]),
      .first_index     (first_index[p]),
      .known           (known[p]),
      .written_several (written_several[p]),
      .rd_word         (rd_word[p])
    );
  end

  // ALIGNER
  // A read gives two blocks, and at most five reads are in flight before
  // egress_free shows them, so 16 free beats leave room for them and for
  // one held beat of every client.
  logic       room;
  logic       selected;
  logic       pause;
  logic       tag_valid;
  logic [1:0] tag_mask;
  logic       tag_cut;
  logic       tag_discard;
  logic [8:0] tag_position;
  logic [1:0] usable;
  logic [1:0] margin;
  logic [1:0] beyond;
  logic       full;
  logic       read_valid;

  assign room = (egress_free >= 6'd16);

  aligner #(
    .GUARD (GUARD),
    .FULL  (FULL)
  ) u_aligner (
    .clk             (clk),
    .reset           (reset),
    .read_slot       (read_slot),
    .path_locked     (path_locked),
    .path_fail       (path_fail),
    .path_relock     (path_relock),
    .known           (known),
    .written_several (written_several),
    .commit_index    (commit_index),
    .first_index     (first_index),
    .room            (room),
    .selected        (selected),
    .pause           (pause),
    .restart         (restart),
    .rd_request      (rd_request),
    .rd_address      (rd_address),
    .tag_valid       (tag_valid),
    .tag_mask        (tag_mask),
    .tag_cut         (tag_cut),
    .tag_discard     (tag_discard),
    .tag_position    (tag_position),
    .usable          (usable),
    .margin          (margin),
    .beyond          (beyond),
    .full            (full),
    .read_valid      (read_valid)
  );

  // READ TAGS
  // The tags follow the word from the SRAM read to the selector stage.
  logic [2:0]       stage_valid;
  logic [2:0][1:0]  stage_mask;
  logic [2:0]       stage_cut;
  logic [2:0]       stage_discard;
  logic [2:0][8:0]  stage_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_mask     <= {stage_mask[1:0], tag_mask};
    stage_cut      <= {stage_cut[1:0], tag_cut};
    stage_discard  <= {stage_discard[1:0], tag_discard};
    stage_position <= {stage_position[1:0], tag_position};
  end

  // SEC-DED DECODERS
  logic [1:0][131:0] word_data;
  logic [1:0]        word_corrected;
  logic [1:0]        word_uncorrectable;

  for (genvar p = 0; p < 2; p++) begin : g_decoder
    secded_decoder u_secded_decoder (
      .clk               (clk),
      .scan_en           (scan_en),
      .in_valid          (stage_valid[1] && stage_mask[1][p]),
      .in_word           (rd_word[p]),
      .out_data          (word_data[p]),
      .out_corrected     (word_corrected[p]),
      .out_uncorrectable (word_uncorrectable[p])
    );
  end

  // Only words of paths that were usable when read are counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected     <= '0;
      uncorrectable <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        corrected[p]     <= stage_valid[2] && stage_mask[2][p] && word_corrected[p];
        uncorrectable[p] <= stage_valid[2] && stage_mask[2][p] && word_uncorrectable[p];
      end
    end
  end

  // SELECTOR
  logic waiting;

  path_selector #(
    .NUM_CLIENTS (NUM_CLIENTS),
    .DRAIN       (DRAIN)
  ) u_path_selector (
    .clk                (clk),
    .reset              (reset),
    .protection_command (protection_command),
    .express_open       (express_open),
    .usable             (usable),
    .full               (full),
    .word_valid         (stage_valid[2]),
    .word_mask          (stage_mask[2]),
    .word_cut           (stage_cut[2]),
    .word_discard       (stage_discard[2]),
    .word_position      (stage_position[2]),
    .word_data          (word_data),
    .selected           (selected),
    .waiting            (waiting),
    .pause              (pause),
    .switch_event       (switch_event),
    .sel_valid          (sel_valid),
    .sel_block          (sel_block),
    .sel_position       (sel_position),
    .sel_cut            (sel_cut),
    .sel_discard        (sel_discard)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= {beyond, read_valid, waiting, selected, &usable, path_fail | margin, path_locked};
    end
  end

endmodule
