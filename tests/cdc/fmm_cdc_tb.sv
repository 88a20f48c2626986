`timescale 1ps / 1ps

module fmm_cdc_tb;

  localparam int CORE_HALF = 625;
  localparam int FABRIC_HALF = 1250;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int COPY_AGE = 40;  // fabric cycles
  localparam int LEAD = 50;      // fabric cycles from the early event to the swept transfer
  localparam int SETTLE = 60;
  localparam int PHASES = 8;
  localparam int PHASE_PS [PHASES] = '{0, 90, 250, 400, 625, 780, 1000, 1190};
  localparam int APPLY_DELAYS = 3;
  localparam int APPLY_DELAY [APPLY_DELAYS] = '{0, 6, 12};  // fabric cycles after the send
  localparam int HISTORY = 128;  // core cycles of counter values, more than twice the copy age

  localparam int CONFIG = 0;
  localparam int STATUS = 1;
  localparam int NONE = 0;
  localparam int FABRIC = 1;
  localparam int CORE = 2;

  localparam int EVENT_RESET = 0;     // batch_done after each core reset
  localparam int EVENT_EARLY = 1;     // raised well before the reset
  localparam int EVENT_TRANSFER = 2;  // raised at the swept transfer

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  int   phase_ps = 0;
  int   core_cycle = 0;
  int   fabric_cycle = 0;
  bit   core_rise = 1'b0;
  bit   fabric_rise = 1'b0;

  function automatic longint next_core_rise(input longint earliest);
    return earliest + ((phase_ps - earliest % FABRIC_HALF) % FABRIC_HALF + FABRIC_HALF) % FABRIC_HALF;
  endfunction

  // Both clocks come from one process, so that edges which coincide fall in one time step and
  // the checker below wakes once for them. The core clock rises phase_ps after a fabric edge,
  // modulo its own period, and a change of phase stretches one low phase of the core clock.
  initial begin
    longint now;
    longint core_next;
    longint fabric_next;
    longint next;
    now = 0;
    core_next = CORE_HALF;
    fabric_next = FABRIC_HALF;
    forever begin
      next = core_next < fabric_next ? core_next : fabric_next;
      #(next - now);
      now = next;
      core_rise = core_next == now && !clk_core;
      fabric_rise = fabric_next == now && !clk_fabric;
      if (core_rise)
        core_cycle++;
      if (fabric_rise)
        fabric_cycle++;
      if (core_next == now) begin
        clk_core = ~clk_core;
        core_next = clk_core ? now + CORE_HALF : next_core_rise(now + CORE_HALF);
      end
      if (fabric_next == now) begin
        clk_fabric = ~clk_fabric;
        fabric_next = now + FABRIC_HALF;
      end
    end
  end

  // DESIGN
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [15:0]  registers = '0;
  logic [15:0]  write_value = '0;
  logic         config_written = 1'b0;
  logic         apply_allowed = 1'b1;
  logic [159:0] counters = '0;
  logic         engine_busy = 1'b0;
  logic [2:0]   sticky = '0;
  logic [2:0]   raise = '0;
  logic         cfg_pending;
  logic         cfg_waiting;
  logic [15:0]  core_config;
  logic         config_final;
  logic         snapshot_take;
  logic [159:0] counter_copies;
  logic         busy_copy;
  logic [1:0]   mode_copy;
  logic [2:0]   fabric_events;
  logic         status_refresh;

  fmm_config_cdc u_config (
    .clk_fabric(clk_fabric),
    .fabric_rst_n(fabric_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .fabric_config(registers),
    .config_written(config_written),
    .status_refresh(status_refresh),
    .cfg_pending(cfg_pending),
    .apply_allowed(apply_allowed),
    .cfg_waiting(cfg_waiting),
    .core_config(core_config),
    .config_final(config_final)
  );

  fmm_status_cdc u_status (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .clk_fabric(clk_fabric),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(1'b0),
    .counters(counters),
    .engine_busy(engine_busy),
    .mode(core_config[1:0]),
    .sticky_events(sticky),
    .snapshot_take(snapshot_take),
    .counter_copies(counter_copies),
    .busy_copy(busy_copy),
    .mode_copy(mode_copy),
    .fabric_events(fabric_events),
    .status_refresh(status_refresh)
  );

  // PLAN OF THE CURRENT POINT
  // Cycle numbers count rising edges, and an entry acts at the edge with that number.
  int  fabric_reset_at = -1000;
  int  core_reset_at = -1000;
  int  write_at = -1;
  int  apply_low_from = -1;
  int  apply_low_until = -1;
  int  event_at [3] = '{-1, -1, -1};
  bit  counting = 1'b0;
  bit  power_up_done = 1'b0;
  bit  checking = 1'b0;

  // FABRIC SIDE
  // A write that meets the fabric reset is performed after the release, as the bus slave does.
  always @(posedge clk_fabric) begin
    fabric_rst_n <= !power_up_done ? 1'b0 :
                    !(fabric_cycle >= fabric_reset_at && fabric_cycle < fabric_reset_at + FABRIC_RESET_CYCLES);
    if (fabric_cycle == write_at && fabric_cycle >= fabric_reset_at
        && fabric_cycle < fabric_reset_at + FABRIC_RESET_CYCLES)
      write_at = fabric_reset_at + FABRIC_RESET_CYCLES;
    config_written <= fabric_cycle == write_at;
    if (!fabric_rst_n)
      registers <= '0;
    else if (config_written)
      registers <= write_value;
  end

  // CORE SIDE
  // The counters, busy flag and sticky events behave as the core's own, which a core reset clears.
  always @(posedge clk_core) begin
    core_rst_n <= !power_up_done ? 1'b0 :
                  !(core_cycle >= core_reset_at && core_cycle < core_reset_at + CORE_RESET_CYCLES);
    apply_allowed <= !(core_cycle >= apply_low_from && core_cycle < apply_low_until);
    for (int index = 0; index < 3; index++)
      raise[index] <= core_cycle == event_at[index];
    if (!core_rst_n) begin
      counters <= '0;
      engine_busy <= 1'b0;
      sticky <= '0;
    end else begin
      if (counting) begin
        for (int index = 0; index < 5; index++)
          counters[index*32 +: 32] <= counters[index*32 +: 32] + 32'h0101_0101 * (index + 1) + 32'd1;
        engine_busy <= $urandom_range(1);
      end
      sticky <= (sticky & ~{3{snapshot_take}}) | raise;
    end
  end

  // FAILURES
  string point_name = "power-up";
  int    failures [1:5] = '{0, 0, 0, 0, 0};
  int    fail_limit = 8;

  task automatic fail(input int check, input string message);
    failures[check]++;
    if (failures[check] <= fail_limit)
      $display("BENCH FAIL check %0d at %0d ps, %s: %s", check, $time, point_name, message);
  endtask

  // CHECKER
  // It wakes once at every rising edge of either clock and reads the values that held since the
  // previous edge, before the design's flops take their new values.
  logic        config_request = 1'b0;
  logic        config_open = 1'b0;
  logic        config_target;
  logic [16:0] config_word;
  bit          config_loaded;
  int          config_transfers = 0;
  int          config_send_edge = -1;
  int          config_closed_at = 0;

  logic         status_acknowledge = 1'b0;
  logic         status_request = 1'b0;
  logic         status_open = 1'b0;
  logic [165:0] status_word;
  int           status_transfers = 0;
  int           status_toggle_edge = -1;
  int           status_period = 0;

  logic        last_core_rst_n = 1'b1;
  logic        last_fabric_rst_n = 1'b1;
  int          config_hits = 0;
  int          status_hits = 0;

  logic [15:0] applied_word;
  bit          applied_final;
  bit          applied_valid = 1'b0;
  int          refreshes = 0;
  logic        last_pending = 1'b1;
  logic [2:0]  core_reset_history = '1;

  logic [159:0] counter_history [HISTORY];
  logic [159:0] aged_copies = '0;
  int           aged_cycle = 0;
  int           reset_seen_at = 0;

  bit event_open [3];
  bit event_clean [3];
  int event_raised [3];
  int event_close [3];
  int event_deliveries [3];
  int events_raised = 0;
  int events_clean = 0;
  int events_delivered = 0;

  always @(posedge clk_core or posedge clk_fabric) begin
    if (checking) begin

      // CONFIGURATION WORD
      // A toggle that withdraws an open request (the core is in reset) ends its window, but the
      // word must not change at that edge either.
      if (u_config.request != config_request) begin
        if (config_open && u_config.acknowledge != config_target
            && {u_config.held_final, u_config.held} != config_word)
          fail(1, $sformatf("word %h changed to %h as the request was withdrawn", config_word,
                            {u_config.held_final, u_config.held}));
        config_open = 1'b1;
        config_target = u_config.request;
        config_word = {u_config.held_final, u_config.held};
        config_loaded = 1'b0;
        config_send_edge = fabric_rise ? fabric_cycle - 1 : fabric_cycle;
      end else if (config_open) begin
        if (u_config.acknowledge == config_target) begin
          config_open = 1'b0;
          if (config_loaded) begin
            config_transfers++;
            config_closed_at = fabric_cycle;
          end
        end else if ({u_config.held_final, u_config.held} != config_word) begin
          fail(1, $sformatf("word %h changed to %h before the core acknowledged request %b", config_word,
                            {u_config.held_final, u_config.held}, config_target));
          config_word = {u_config.held_final, u_config.held};
        end
      end
      if (core_rise && config_open && u_config.apply && core_rst_n)
        config_loaded = 1'b1;
      config_request = u_config.request;

      // STATUS SNAPSHOT
      if (u_status.acknowledge != status_acknowledge) begin
        status_open = 1'b1;
        status_word = u_status.snapshot;
      end else if (status_open && u_status.snapshot != status_word) begin
        fail(2, $sformatf("snapshot changed before the fabric copied it (counter 0 %h to %h, events %b to %b)",
                          status_word[31:0], u_status.snapshot[31:0], status_word[165:163],
                          u_status.snapshot[165:163]));
        status_word = u_status.snapshot;
      end
      if (fabric_rise && status_open && u_status.response && fabric_rst_n) begin
        status_open = 1'b0;
        status_transfers++;
      end
      status_acknowledge = u_status.acknowledge;
      if (fabric_rise) begin
        if (u_status.request != status_request) begin
          status_period = fabric_cycle - 1 - status_toggle_edge;
          status_toggle_edge = fabric_cycle - 1;
        end
        status_request = u_status.request;
      end

      // RESETS WITH A TRANSFER OPEN
      if ((core_rise && last_core_rst_n && !core_rst_n) || (fabric_rise && last_fabric_rst_n && !fabric_rst_n)) begin
        if (config_open)
          config_hits++;
        if (status_open)
          status_hits++;
      end
      if (core_rise)
        last_core_rst_n = core_rst_n;
      if (fabric_rise)
        last_fabric_rst_n = fabric_rst_n;

      // PENDING FLAG
      // The word applied last stays valid until the fabric must have seen a core reset, to
      // avoid a false failure when that reset meets the edge at which the flag clears.
      if (fabric_rise) begin
        core_reset_history = {core_reset_history[1:0], core_rst_n};
        if (core_reset_history == 3'b000)
          applied_valid = 1'b0;
        if (last_pending && !cfg_pending) begin
          if (!applied_valid)
            fail(4, "cfg_pending cleared without a word applied since the core reset");
          else if (applied_word != registers || !applied_final)
            fail(4, $sformatf("cfg_pending cleared with word %h final %b applied, registers %h", applied_word,
                              applied_final, registers));
          else if (refreshes < 2)
            fail(4, $sformatf("cfg_pending cleared after %0d status refreshes", refreshes));
          else if (mode_copy != applied_word[1:0])
            fail(4, $sformatf("cfg_pending cleared with mode copy %0d, mode %0d applied", mode_copy,
                              applied_word[1:0]));
        end
        last_pending = cfg_pending;
        if (status_refresh)
          refreshes++;
      end
      if (core_rise && u_config.apply && core_rst_n) begin
        applied_word = u_config.held;
        applied_final = u_config.held_final;
        applied_valid = 1'b1;
        refreshes = 0;
      end

      // COPY AGE
      // Every copy must equal a counter value of the last 40 fabric cycles, once both resets have
      // been released for that long.
      if (core_rise)
        counter_history[core_cycle % HISTORY] = counters;
      if (fabric_rise) begin
        if (!core_rst_n || !fabric_rst_n)
          reset_seen_at = fabric_cycle;
        if (counter_copies != aged_copies || counter_copies == counters) begin
          aged_copies = counter_copies;
          aged_cycle = -1;
          for (int back = 0; back < HISTORY && back <= core_cycle && aged_cycle < 0; back++)
            if (counter_history[(core_cycle - back) % HISTORY] == counter_copies)
              aged_cycle = core_cycle - back;
        end
        if (fabric_cycle - reset_seen_at > COPY_AGE + 1 && core_cycle - aged_cycle > 2 * COPY_AGE)
          fail(4, $sformatf("counter copies %0d core cycles old", core_cycle - aged_cycle));
      end

      // EVENTS
      // An event may be lost if a reset is asserted within the copy age after it was raised,
      // and otherwise it must be delivered. It is never delivered twice.
      if (core_rise) begin
        for (int index = 0; index < 3; index++) begin
          if (raise[index] && core_rst_n) begin
            if (event_open[index])
              fail(5, $sformatf("event %0d raised again before its first was closed", index));
            event_open[index] = 1'b1;
            event_clean[index] = fabric_rst_n;
            event_raised[index] = fabric_cycle;
            event_close[index] = fabric_cycle + COPY_AGE + 1;
            event_deliveries[index] = 0;
            events_raised++;
          end
        end
      end
      if (fabric_rise) begin
        for (int index = 0; index < 3; index++) begin
          if (fabric_events[index]) begin
            if (!event_open[index]) begin
              fail(4, $sformatf("event %0d delivered, none raised", index));
            end else begin
              event_deliveries[index]++;
              if (event_deliveries[index] == 2)
                fail(4, $sformatf("event %0d raised at fabric cycle %0d delivered twice", index,
                                  event_raised[index]));
            end
          end
          if (event_open[index] && (!core_rst_n || !fabric_rst_n)) begin
            if (fabric_cycle <= event_raised[index] + COPY_AGE + 1)
              event_clean[index] = 1'b0;
            event_close[index] = fabric_cycle + COPY_AGE + 1;
          end
          if (event_open[index] && fabric_cycle >= event_close[index]) begin
            event_open[index] = 1'b0;
            if (event_clean[index])
              events_clean++;
            if (event_deliveries[index] > 0)
              events_delivered++;
            else if (event_clean[index])
              fail(4, $sformatf("event %0d raised at fabric cycle %0d never delivered", index,
                                event_raised[index]));
          end
        end
      end
    end
  end

  // STEPS
  // Each wait ends just after an edge, once the checker and the design have taken it.
  task automatic fabric_wait(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
    #1;
  endtask

  // Ternaries of string literals are padded to the longer one, so the parts are chosen apart.
  function automatic string edge_text(input int kind, input int offset, input int half);
    string text;
    text = $sformatf("%0d", offset);
    if (offset >= 0)
      text = {"+", text};
    if (kind == FABRIC)
      return {"fabric reset at ", text};
    return {"core reset at ", text, half ? ", second core edge" : ", first core edge"};
  endfunction

  task automatic check_settled();
    if (core_config != registers || !config_final || cfg_waiting || cfg_pending)
      fail(4, $sformatf("core word %h final %b waiting %b pending %b, registers %h", core_config, config_final,
                        cfg_waiting, cfg_pending, registers));
    counting = 1'b0;
    fabric_wait(COPY_AGE + 8);
    if (counter_copies != counters)
      fail(4, $sformatf("counter copies %h, counters %h", counter_copies, counters));
    if (busy_copy != engine_busy || mode_copy != core_config[1:0])
      fail(4, $sformatf("busy copy %b mode copy %0d, core busy %b mode %0d", busy_copy, mode_copy, engine_busy,
                        core_config[1:0]));
    for (int index = 0; index < 3; index++)
      if (event_open[index])
        fail(5, $sformatf("event %0d still open at the end of the point", index));
    counting = 1'b1;
  endtask

  function automatic logic [15:0] random_word(input logic [15:0] previous);
    logic [15:0] word;
    do begin
      word = $urandom;
      if (word[5:2] > 4'd8)
        word[5:2] = 4'd8;
    end while (word == previous || word == '0);
    return word;
  endfunction

  // One point: an early event, then a configuration write or a planned status transfer, with
  // the reset of the given kind asserted at an offset from that transfer's first edge. The
  // core reset falls at the first or second core edge of that fabric cycle.
  int sweep_points = 0;

  task automatic run_point(input int transfer, input int kind, input int offset, input int half,
                           input int apply_delay, output int reference);
    int first_fabric;
    int first_core;
    int reset_edge;

    @(posedge clk_fabric);
    first_fabric = fabric_cycle;
    first_core = core_cycle;
    event_at[EVENT_EARLY] = first_core + 1;

    if (transfer == CONFIG) begin
      reference = first_fabric + LEAD;
      write_at = reference - 2;
      write_value = random_word(registers);
      apply_low_from = first_core + 2 * (write_at - first_fabric);
      apply_low_until = first_core + 2 * (reference + apply_delay - first_fabric) + 1;
    end else begin
      reference = status_toggle_edge;
      while (reference < first_fabric + LEAD)
        reference += status_period;
    end
    event_at[EVENT_TRANSFER] = first_core + 2 * (reference - first_fabric) + 1;

    reset_edge = reference + offset;
    if (kind == FABRIC) begin
      fabric_reset_at = reset_edge;
    end else if (kind == CORE) begin
      core_reset_at = first_core + 2 * (reset_edge - first_fabric) + half + 1;
      event_at[EVENT_RESET] = core_reset_at + CORE_RESET_CYCLES + 3;
    end

    // The swept transfer must start where it was planned when the reset follows it.
    fabric_wait(reference - fabric_cycle + 1);
    if (transfer == CONFIG && offset >= 0 && config_send_edge != reference)
      fail(3, $sformatf("word sent at fabric cycle %0d, planned %0d", config_send_edge, reference));
    if (transfer == STATUS && offset >= 0 && status_toggle_edge != reference)
      fail(3, $sformatf("snapshot requested at fabric cycle %0d, planned %0d", status_toggle_edge, reference));

    fabric_wait(offset + FABRIC_RESET_CYCLES + 4 + SETTLE);
    fabric_wait(COPY_AGE);
    check_settled();
    if (kind != NONE)
      sweep_points++;
  endtask

  // SWEEP
  initial begin
    int reference;
    int config_extent;
    int status_extent;

    // POWER-UP
    void'($value$plusargs("fail_limit=%d", fail_limit));
    fabric_wait(12);
    power_up_done = 1'b1;
    checking = 1'b1;
    counting = 1'b1;
    fabric_wait(2 * SETTLE);

    for (int phase = 0; phase < PHASES; phase++) begin
      phase_ps = PHASE_PS[phase];
      fabric_wait(SETTLE);
      $display("cdc: phase %0d ps, status requests every %0d fabric cycles", phase_ps, status_period);

      // CONFIGURATION TRANSFERS
      // A reset-free word first gives the extent of the sweep, up to the fabric cycle at which
      // the core has acknowledged the final copy.
      for (int delay = 0; delay < APPLY_DELAYS; delay++) begin
        point_name = $sformatf("phase %0d ps, configuration, apply delay %0d, no reset", phase_ps,
                               APPLY_DELAY[delay]);
        run_point(CONFIG, NONE, 0, 0, APPLY_DELAY[delay], reference);
        config_extent = config_closed_at - reference;
        $display("cdc: phase %0d ps, apply delay %0d, final copy acknowledged %0d fabric cycles after the send",
                 phase_ps, APPLY_DELAY[delay], config_extent);
        for (int kind = FABRIC; kind <= CORE; kind++)
          for (int offset = -4; offset <= config_extent + 3; offset++)
            for (int half = 0; half < (kind == CORE ? 2 : 1); half++) begin
              point_name = $sformatf("phase %0d ps, configuration, apply delay %0d, %s from the send", phase_ps,
                                     APPLY_DELAY[delay], edge_text(kind, offset, half));
              run_point(CONFIG, kind, offset, half, APPLY_DELAY[delay], reference);
            end
      end

      // STATUS TRANSFERS
      status_extent = status_period;
      for (int kind = FABRIC; kind <= CORE; kind++)
        for (int offset = -3; offset <= status_extent + 1; offset++)
          for (int half = 0; half < (kind == CORE ? 2 : 1); half++) begin
            point_name = $sformatf("phase %0d ps, status, %s from the request", phase_ps,
                                   edge_text(kind, offset, half));
            run_point(STATUS, kind, offset, half, 0, reference);
          end
    end

    // SUMMARY
    $display("cdc: %0d sweep points over %0d phases, %0d configuration and %0d status transfers checked, %0d events raised (%0d clean), %0d delivered, %0d lost near a reset",
             sweep_points, PHASES, config_transfers, status_transfers, events_raised, events_clean,
             events_delivered, events_raised - events_delivered);
    $display("cdc: resets asserted with a configuration transfer open %0d, with a status transfer open %0d",
             config_hits, status_hits);
    $display("cdc: failures by check: configuration stability %0d, status stability %0d, sweep %0d, function %0d, bench %0d",
             failures[1], failures[2], failures[3], failures[4], failures[5]);
    if (failures.sum() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
