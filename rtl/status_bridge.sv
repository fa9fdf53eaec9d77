// Status counters in the core domain and their copies in the ring domain.
module status_bridge (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             ring_clk,
  input  logic             ring_reset,
  input  logic             ingress_dropped,
  input  logic             egress_dropped,
  input  logic [1:0]       poh_error,
  input  logic [1:0]       bip_error,
  input  logic [1:0]       corrected,
  input  logic [1:0]       uncorrectable,
  input  logic             switch_event,
  input  logic [9:0]       protection_status,
  output logic [16*12-1:0] status_shadow
);

  localparam int COUNTERS = 11;

  // EVENT COUNTERS
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][15:0] counter;

  assign count_event = {switch_event,
                        uncorrectable[1], uncorrectable[0],
                        corrected[1], corrected[0],
                        bip_error[1], bip_error[0],
                        poh_error[1], poh_error[0],
                        egress_dropped, ingress_dropped};

  // One gate a counter, open for its event and for the reset
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clk;
    logic [15:0] count;

    clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (core_reset || count_event[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (core_reset) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counter[i] = count;
  end

  // CORE SIDE OF THE HANDSHAKE
  // The request synchronizer and the acknowledge have no reset, so that a
  // core reset never drops a reply that the ring side is about to copy. The
  // holding register changes only when a request is answered.
  logic                      request_sync;
  logic                      acknowledge;
  logic [9:0]                holding_status;
  logic [COUNTERS-1:0][15:0] holding_count;
  logic                      request;
  logic                      answer;
  logic                      holding_clk;

  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  assign answer = (request_sync != acknowledge);

  always_ff @(posedge core_clk) begin
    acknowledge <= request_sync;
  end

  clock_gate u_holding_gate (
    .clk         (core_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_status <= protection_status;
    holding_count  <= counter;
  end

  // RING SIDE OF THE HANDSHAKE
  // After a ring reset the first reply is not copied, because it may answer
  // a request from before the reset.
  logic                      acknowledge_sync;
  logic                      reply;
  logic                      first_round;
  logic [9:0]                copy_status;
  logic [COUNTERS-1:0][15:0] copy_count;

  sync_cell #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign reply = acknowledge_sync == request;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request     <= 1'b0;
      first_round <= 1'b1;
    end else if (reply) begin
      request     <= ~request;
      first_round <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      copy_status <= '0;
      copy_count  <= '0;
    end else if (reply && !first_round) begin
      copy_status <= holding_status;
      copy_count  <= holding_count;
    end
  end

  // SHADOW LAYOUT
  assign status_shadow = {copy_count, 6'd0, copy_status};

endmodule
