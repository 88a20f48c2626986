// Configuration word from the fabric to the core by toggle handshake.
module fmm_config_cdc (
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // fabric side
  input  logic [15:0] fabric_config,   // CTRL and SLOTS as written
  input  logic        config_written,  // CTRL or SLOTS written in this cycle
  input  logic        status_refresh,  // the status copies were refreshed in this cycle
  output logic        cfg_pending,

  // core side
  input  logic        apply_allowed,
  output logic        cfg_waiting,     // a word waits for the core to apply it
  output logic [15:0] core_config,     // word in force
  output logic        config_final     // no later write was pending when the word in force was sent
);

  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic [15:0] held;
  logic        held_final;

  // FABRIC SIDE
  logic core_out_of_reset;
  logic core_in_reset;
  logic idle_channel;
  logic dirty;
  logic final_sent;
  logic send;
  logic send_final;
  logic held_clk;
  logic [1:0] refresh_wait;

  fmm_sync #(
    .WIDTH(2)
  ) u_fabric_sync (
    .clk(clk_fabric),
    .async_in({acknowledge, core_rst_n}),
    .sync_out({acknowledge_sync, core_out_of_reset})
  );

  assign core_in_reset = ~core_out_of_reset;
  assign idle_channel = request == acknowledge_sync;
  assign send_final = ~dirty & ~final_sent & ~config_written;
  assign send = fabric_rst_n & idle_channel & (dirty | send_final) & ~core_in_reset;
  assign cfg_pending = dirty | ~final_sent | ~idle_channel | core_in_reset | refresh_wait[0];

  // The word and its final flag change only with a send, which needs an idle channel, so
  // they stay unchanged from each request toggle until the core has loaded them, under
  // either reset. A fabric reset leaves an open transfer to finish and marks the reset
  // word (idle) as written, so that it goes out as an ordinary transfer after the release.
  // While the fabric sees a core reset, the request follows the synchronized acknowledge,
  // which the core holds at zero, so the channel is idle when the core leaves its reset
  // and the current word is sent again.
  //
  // Every word goes out twice. The first copy is sent while the registers may still be in
  // the middle of a CTRL and SLOTS pair, and the core holds part_ready low at a batch
  // boundary until the final copy has arrived.
  always_ff @(posedge clk_fabric) begin
    if (core_in_reset) begin
      request <= acknowledge_sync;
    end else if (send) begin
      request <= ~request;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      dirty <= 1'b1;
      final_sent <= 1'b0;
    end else begin
      dirty <= config_written | core_in_reset | (dirty & ~send);
      final_sent <= ~config_written & ~core_in_reset & (final_sent | (send & send_final));
    end
  end

  // The pending flag stays set until two status refreshes have passed after
  // the acknowledge, because only the second is sure to be a snapshot taken
  // after the apply. STATUS then never shows a cleared flag with the old mode.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      refresh_wait <= 2'b11;
    end else if (dirty | ~final_sent | ~idle_channel | core_in_reset) begin
      refresh_wait <= 2'b11;
    end else if (status_refresh) begin
      refresh_wait <= {1'b0, refresh_wait[1]};
    end
  end

  fmm_clock_gate u_held_gate (
    .clk(clk_fabric),
    .enable(send),
    .test_mode(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= fabric_config;
  end

  // The final flag stays off the clock gate, because test_mode opens every gate and would
  // then clear it in the core's copy.
  always_ff @(posedge clk_fabric) begin
    if (send) begin
      held_final <= send_final;
    end
  end

  // CORE SIDE
  logic apply;
  logic config_clk;

  fmm_sync #(
    .WIDTH(1)
  ) u_core_sync (
    .clk(clk_core),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign cfg_waiting = request_sync != acknowledge;
  assign apply = cfg_waiting & apply_allowed;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (apply) begin
      acknowledge <= request_sync;
    end
  end

  fmm_clock_gate u_config_gate (
    .clk(clk_core),
    .enable(apply | ~core_rst_n),
    .test_mode(test_mode),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      core_config <= 16'd0;
      config_final <= 1'b0;
    end else begin
      core_config <= held;
      config_final <= held_final;
    end
  end

endmodule
