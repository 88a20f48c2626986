// Status and counter snapshots from the core to the fabric by request and acknowledge.
module fmm_status_cdc (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         clk_fabric,
  input  logic         fabric_rst_n,
  input  logic         test_mode,

  // core side
  input  logic [159:0] counters,
  input  logic         engine_busy,
  input  logic [1:0]   mode,
  input  logic [2:0]   sticky_events,
  output logic         snapshot_take,

  // fabric side
  output logic [159:0] counter_copies,
  output logic         busy_copy,
  output logic [1:0]   mode_copy,
  output logic [2:0]   fabric_events,   // one-cycle pulse with the events of a snapshot
  output logic         status_refresh   // the copies take a snapshot in this cycle
);

  localparam int WIDTH = 166;

  logic             request;
  logic             acknowledge;
  logic             request_sync;
  logic             acknowledge_sync;
  logic             core_out_of_reset;
  logic             core_reset_seen;
  logic             fabric_saw_release;
  logic             reset_seen_sync;
  logic [WIDTH-1:0] snapshot;

  // CORE SIDE
  // The snapshot and the acknowledge change together, and only on a request, so the
  // snapshot is unchanged from each acknowledge toggle until the fabric has copied it.
  // A core reset takes no snapshot. It clears the acknowledge only once the fabric side
  // has seen the reset, since the fabric then ignores the acknowledge until the reset has
  // ended, so the cleared acknowledge is never taken as an answer. That clear gives the
  // acknowledge a defined value after power-up. The counters reach the copies through the
  // first snapshot after the release.
  logic snapshot_clk;

  fmm_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk_core),
    .async_in({request, core_out_of_reset}),
    .sync_out({request_sync, fabric_saw_release})
  );

  assign reset_seen_sync = ~fabric_saw_release;

  assign snapshot_take = core_rst_n & (request_sync != acknowledge);

  fmm_clock_gate u_snapshot_gate (
    .clk(clk_core),
    .enable(snapshot_take),
    .test_mode(test_mode),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {sticky_events, mode, engine_busy, counters};
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && reset_seen_sync) begin
      acknowledge <= 1'b0;
    end else if (snapshot_take) begin
      acknowledge <= request_sync;
    end
  end

  // FABRIC SIDE
  // While the core reset is seen, and in the fabric reset, no copy is taken and the
  // request is kept open against the acknowledge, which asks for a fresh snapshot once
  // the core has left its reset.
  logic response;
  logic copy_clk;

  fmm_sync #(
    .WIDTH(2)
  ) u_acknowledge_sync (
    .clk(clk_fabric),
    .async_in({acknowledge, core_rst_n}),
    .sync_out({acknowledge_sync, core_out_of_reset})
  );

  assign core_reset_seen = ~core_out_of_reset;
  assign response = fabric_rst_n & ~core_reset_seen & (acknowledge_sync == request);
  assign status_refresh = response;

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n || core_reset_seen) begin
      request <= ~acknowledge_sync;
    end else if (response) begin
      request <= ~request;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      fabric_events <= 3'd0;
    end else begin
      fabric_events <= snapshot[165:163] & {3{response}};
    end
  end

  fmm_clock_gate u_copy_gate (
    .clk(clk_fabric),
    .enable(response | ~fabric_rst_n),
    .test_mode(test_mode),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!fabric_rst_n) begin
      counter_copies <= '0;
      busy_copy <= 1'b0;
      mode_copy <= 2'd0;
    end else begin
      counter_copies <= snapshot[159:0];
      busy_copy <= snapshot[160];
      mode_copy <= snapshot[162:161];
    end
  end

endmodule
