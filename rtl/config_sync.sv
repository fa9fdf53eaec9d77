// Core-domain copies of the ring configuration.
module config_sync #(
  parameter int NUM_CLIENTS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [NUM_CLIENTS-1:0] ring_client_enable,
  input  logic                   ring_calendar_commit,
  input  logic [39:0]            ring_calendar,
  input  logic [7:0]             ring_group_id,
  input  logic [3:0]             ring_protection_command,
  input  logic                   ring_inject_arm,
  input  logic                   ring_inject_path,
  input  logic                   ring_inject_double,
  input  logic [15:0]            ring_inject_bits,
  output logic [NUM_CLIENTS-1:0] client_enable,
  output logic                   enables_ready,
  output logic [39:0]            calendar,
  output logic [7:0]             group_id,
  output logic [3:0]             protection_command,
  output logic [1:0]             inject_request,
  output logic                   inject_double,
  output logic [15:0]            inject_bits
);

  // SYNCHRONIZERS
  logic commit_sync;
  logic arm_sync;

  sync_cell #(
    .WIDTH (NUM_CLIENTS)
  ) u_enable_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ring_client_enable),
    .q     (client_enable)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_commit_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ring_calendar_commit),
    .q     (commit_sync)
  );

  sync_cell #(
    .WIDTH (4)
  ) u_command_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ring_protection_command),
    .q     (protection_command)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_arm_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ring_inject_arm),
    .q     (arm_sync)
  );

  // READY AFTER RESET
  logic [2:0] ready_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[1:0], 1'b1};
    end
  end

  assign enables_ready = ready_delay[2];

  // EDGE DETECTION
  // Edges are ignored until the synchronizers hold the ring's values, so a
  // commit or arm bit left at 1 is not taken as a new edge after a reset.
  logic commit_previous;
  logic arm_previous;
  logic first_load;
  logic shadow_load;
  logic arm_change;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_previous <= 1'b0;
      arm_previous    <= 1'b0;
    end else begin
      commit_previous <= commit_sync;
      arm_previous    <= arm_sync;
    end
  end

  assign first_load  = ready_delay[1] & ~ready_delay[2];
  assign shadow_load = first_load | (enables_ready & commit_sync & ~commit_previous);
  assign arm_change  = enables_ready & (arm_sync ^ arm_previous);

  // CALENDAR SHADOWS
  // These are the first core flops of the calendar and group identifier,
  // which cross without synchronizers because they are stable at the load.
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (reset | shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      calendar <= '0;
      group_id <= '0;
    end else begin
      calendar <= ring_calendar;
      group_id <= ring_group_id;
    end
  end

  // ERROR INJECTION
  logic inject_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_request <= '0;
    end else begin
      inject_request[0] <= arm_change & ~ring_inject_path;
      inject_request[1] <= arm_change & ring_inject_path;
    end
  end

  clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (reset | arm_change),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (reset) begin
      inject_double <= 1'b0;
      inject_bits   <= '0;
    end else begin
      inject_double <= ring_inject_double;
      inject_bits   <= ring_inject_bits;
    end
  end

endmodule
