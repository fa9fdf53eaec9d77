// Per-client 16-block rate adaptation buffers in clock-gated flops.
module rate_adapter #(
  parameter int NUM_CLIENTS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [NUM_CLIENTS-1:0] flush,

  input  logic                   wr_valid,
  input  logic [2:0]             wr_client,
  input  logic [1:0]             wr_count,
  input  logic [65:0]            wr_block0,
  input  logic [65:0]            wr_block1,

  output logic [NUM_CLIENTS-1:0] room,
  output logic [NUM_CLIENTS-1:0] nonempty,

  input  logic                   rd_en,
  input  logic [2:0]             rd_client,
  output logic [65:0]            rd_block
);

  localparam int DEPTH = 16;

  // Room is taken from registered state, while up to two blocks of the
  // previous beat are still on their way from the encoder. Five free entries
  // leave three for the next beat after those.
  localparam int ROOM_LIMIT = DEPTH - 5;

  logic [NUM_CLIENTS-1:0][3:0]  write_pointer;
  logic [NUM_CLIENTS-1:0][4:0]  fill;

  // WRITE STEERING
  // Two blocks always land in one even and one odd entry, so the pair is
  // swapped once here instead of muxed at every entry.
  logic        target_odd;
  logic [65:0] even_block;
  logic [65:0] odd_block;

  always_comb begin
    target_odd = 1'b0;
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      if (wr_client == 3'(client)) begin
        target_odd = write_pointer[client][0];
      end
    end
  end

  assign even_block = target_odd ? wr_block1 : wr_block0;
  assign odd_block  = target_odd ? wr_block0 : wr_block1;

  // READ SELECT
  // Each client's head entry is picked by its one-hot read pointer straight
  // from flops, and the client is chosen last, so the decode of rd_client
  // runs beside the entry selection.
  logic [NUM_CLIENTS-1:0][DEPTH-1:0][65:0] entry_value;
  logic [NUM_CLIENTS-1:0][DEPTH-1:0]       read_onehot;
  logic [NUM_CLIENTS-1:0][65:0]            head;

  always_comb begin
    rd_block = '0;
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      head[client] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        head[client] = head[client] | ({66{read_onehot[client][index]}} & entry_value[client][index]);
      end
      rd_block = rd_block | ({66{rd_client == 3'(client)}} & head[client]);
    end
  end

  // CLIENT BUFFERS
  for (genvar client = 0; client < NUM_CLIENTS; client++) begin : g_client
    logic [1:0]       write_count;
    logic             read;
    logic [3:0]       second_pointer;
    logic [DEPTH-1:0] write_entry;
    logic [4:0]       fill_written;

    assign write_count    = (wr_valid & (wr_client == 3'(client)) & ~flush[client]) ? wr_count : 2'd0;
    assign read           = rd_en & (rd_client == 3'(client));
    assign second_pointer = write_pointer[client] + 4'd1;

    always_comb begin
      for (int index = 0; index < DEPTH; index++) begin
        write_entry[index] = ((write_count != 2'd0) & (write_pointer[client] == 4'(index)))
                           | ((write_count == 2'd2) & (second_pointer == 4'(index)));
      end
    end

    // ENTRIES
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic        entry_clk;
      logic [65:0] value;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_entry[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= (index % 2 == 0) ? even_block : odd_block;
      end

      assign entry_value[client][index] = value;
    end

    // POINTERS AND FILL
    // The read comes late in the cycle from the mapper's block choice, so the
    // flags are formed for both cases and the read only picks one.
    assign fill_written = fill[client] + 5'(write_count);

    always_ff @(posedge clk) begin
      if (reset | flush[client]) begin
        write_pointer[client] <= '0;
        fill[client]          <= '0;
        room[client]          <= 1'b1;
        nonempty[client]      <= 1'b0;
      end else begin
        write_pointer[client] <= write_pointer[client] + 4'(write_count);
        fill[client]          <= read ? fill_written - 5'd1 : fill_written;
        room[client]          <= read ? (fill_written <= 5'(ROOM_LIMIT + 1)) : (fill_written <= 5'(ROOM_LIMIT));
        nonempty[client]      <= read ? (fill_written > 5'd1) : (fill_written != 5'd0);
      end
    end

    // READ POINTER
    logic             read_clk;
    logic [DEPTH-1:0] read_position;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (reset | flush[client] | read),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (reset | flush[client]) begin
        read_position <= DEPTH'(1);
      end else begin
        read_position <= {read_position[DEPTH-2:0], read_position[DEPTH-1]};
      end
    end

    assign read_onehot[client] = read_position;

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (fill_written <= 5'(DEPTH));
        assert (!read || fill[client] != 5'd0);
      end
    end
  end

endmodule
