// One lane: record pairs through setup, factor, recurrence and MAC into the lane's four banks.
module fmm_lane
  import fmm_constants_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   mode,
  input  logic [3:0]   order,
  input  logic [4:0]   p2m_base,
  input  logic [4:0]   m2p_base,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic         rec_marker,
  input  logic [127:0] rec_data,
  output logic         pot_valid,
  input  logic         pot_ready,
  output logic [63:0]  pot_data,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [6:0]   done_leaf,
  input  logic         exp_valid,
  output logic         exp_grant,
  input  logic         exp_write,
  input  logic [4:0]   exp_slot,
  input  logic [5:0]   exp_word,
  input  logic [63:0]  exp_wdata,
  output logic         exp_rvalid,
  output logic [63:0]  exp_rdata,
  output logic         busy,
  output logic         interaction,
  output logic         stall,
  output logic         saturated,
  output logic         near,
  output logic         marker_done
);

  localparam int ISSUE_LAST = 4 * TERMS - 1;
  localparam int SETUP_SLOT = 100;  // first issue slot at which the next setup may start

  typedef struct packed {
    logic       valid;
    logic       parity;
    logic [7:0] slot;
  } tag_t;

  logic p2m;
  logic m2p;

  // record buffer
  logic         held_a;
  logic         held_b;
  logic         masked_b;
  logic         marker_pending;
  logic [104:0] record_a;
  logic [104:0] record_b;
  logic         pair_complete;
  logic         accept;
  logic         record_a_clk;
  logic         record_b_clk;

  // setup
  logic               setup_start;
  logic               setup_busy;
  logic               setup_ready;
  logic               setup_pending;
  logic               setup_open;
  logic signed [17:0] z_factor_a;
  logic signed [17:0] r2_factor_a;
  logic signed [17:0] z_factor_b;
  logic signed [17:0] r2_factor_b;
  logic               near_a;
  logic               near_b;
  logic               setup_saturated_a;
  logic               setup_saturated_b;
  logic               start_write;
  logic [3:0]         start_write_order;
  logic [1:0]         start_write_chain;
  logic signed [17:0] start_value;

  // pair sequence
  logic       launch_wanted;
  logic       launch;
  logic       issue_gap;
  logic       running;
  logic [7:0] issue_slot;
  logic       issue_parity;
  logic       next_parity;
  logic [1:0] in_flight;
  logic       pipe_enable;
  tag_t       tag [0:8];
  tag_t       tag_pipe [1:8];

  logic [4:0] slot_a;
  logic [4:0] slot_b;
  logic [4:0] base;

  // datapath
  logic signed [17:0] a_factor;
  logic signed [17:0] b_factor;
  logic               factor_saturated;
  logic signed [17:0] term_copy;
  logic               term_saturated;
  logic               start_select;

  logic        read_valid;
  logic [1:0]  read_bank;
  logic [7:0]  read_row;
  logic        reserve;
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] read_data;

  logic         pair_done;
  logic         pair_done_parity;
  logic         mac_saturated_a;
  logic         mac_saturated_b;
  logic [159:0] potentials;

  // results by parity
  logic [23:0] result_index [2][2];
  logic [6:0]  result_leaf [2][2];
  logic        result_last [2][2];
  logic        result_near [2][2];
  logic        result_masked [2];
  logic [1:0]  delivered;
  logic [1:0]  pot_pending [2];
  logic [1:0]  done_pending [2];
  logic        out_parity;
  logic        pot_free;
  logic        done_free;
  logic        take_pot_a;
  logic        take_pot_b;
  logic        take_done_a;
  logic        take_done_b;
  logic        retire;

  logic interaction_b;
  logic saturated_b_pulse;
  logic near_b_pulse;

  assign p2m = (mode == 2'd1);
  assign m2p = (mode == 2'd2);

  // RECORD INTAKE
  // A marker behind a single record completes the pair with b masked. No record is taken
  // while a marker waits to leave.
  assign pair_complete = held_a && (held_b || masked_b);
  assign rec_ready = rst_n && !pair_complete && !marker_pending;
  assign accept = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_a <= 1'b0;
      held_b <= 1'b0;
      masked_b <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      if (launch) begin
        held_a <= 1'b0;
        held_b <= 1'b0;
        masked_b <= 1'b0;
      end else if (accept && rec_marker) begin
        masked_b <= held_a;
      end else if (accept) begin
        held_a <= 1'b1;
        held_b <= held_a;
      end
      if (accept && rec_marker) begin
        marker_pending <= 1'b1;
      end else if (marker_done) begin
        marker_pending <= 1'b0;
      end
    end
  end

  fmm_clock_gate u_record_a_gate (
    .clk(clk),
    .enable(accept && !rec_marker && !held_a),
    .test_mode(test_mode),
    .gated_clk(record_a_clk)
  );

  fmm_clock_gate u_record_b_gate (
    .clk(clk),
    .enable(accept && !rec_marker && held_a),
    .test_mode(test_mode),
    .gated_clk(record_b_clk)
  );

  always_ff @(posedge record_a_clk) begin
    record_a <= rec_data[104:0];
  end

  always_ff @(posedge record_b_clk) begin
    record_b <= rec_data[104:0];
  end

  // SETUP
  // The setup unit writes the diagonal terms into the store that the recurrence reads. A
  // pair is launched once its z' and r2' are in place, and the next pair's setup waits for
  // issue slot SETUP_SLOT, so that each of its writes lands after this pair's read of the
  // same entry and well before the next launch.
  assign setup_start = pair_complete && !setup_busy && !setup_pending
                       && (!running || issue_slot >= 8'(SETUP_SLOT));

  fmm_setup u_setup (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .p2m(p2m),
    .start(setup_start),
    .x_a(record_a[17:0]),
    .y_a(record_a[35:18]),
    .z_a(record_a[53:36]),
    .x_b(record_b[17:0]),
    .y_b(record_b[35:18]),
    .z_b(record_b[53:36]),
    .busy(setup_busy),
    .finish(),
    .z_factor_a(z_factor_a),
    .r2_factor_a(r2_factor_a),
    .z_factor_b(z_factor_b),
    .r2_factor_b(r2_factor_b),
    .near_a(near_a),
    .near_b(near_b),
    .saturated_a(setup_saturated_a),
    .saturated_b(setup_saturated_b),
    .ready(setup_ready),
    .start_write(start_write),
    .start_order(start_write_order),
    .start_chain(start_write_chain),
    .start_value(start_value)
  );

  // The setup unit may still flag a saturation of the launched pair until it finishes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_pending <= 1'b0;
      setup_open <= 1'b0;
    end else begin
      if (setup_start) begin
        setup_pending <= 1'b1;
      end else if (launch) begin
        setup_pending <= 1'b0;
      end
      if (setup_start) begin
        setup_open <= 1'b0;
      end else if (launch) begin
        setup_open <= 1'b1;
      end
    end
  end

  // PAIR LAUNCH
  // A pair starts when its z' and r2' are ready, the previous pair has issued its last slot
  // and the result entry of its parity is free. Pairs alternate between two result entries.
  //
  // In P2M the MAC reads a term at tag stage 9 and writes it back at stage 12. Term 44 and
  // term 0 share bank 0: if the earlier pair's particle a reads term 44 in cycle t, its
  // writes fall in t + 3 (a) and t + 5 (b), and the next pair's term-0 reads in t + 4 + d
  // and t + 6 + d, where d is the number of cycles between the last issue slot and the
  // launch. Only d = 1 puts a read on a write, so a P2M pair never launches in the first
  // cycle after the last issue slot; it launches at once (d = 0) or from d = 2 on.
  assign launch_wanted = setup_pending && setup_ready && (!running || issue_slot == 8'(ISSUE_LAST))
                         && (p2m || m2p);
  assign launch = launch_wanted && !issue_gap && !in_flight[next_parity] && !delivered[next_parity];
  assign stall = launch_wanted && (in_flight[next_parity] || delivered[next_parity]);

  // The cycle after a last issue slot that no P2M pair followed at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_gap <= 1'b0;
    end else begin
      issue_gap <= p2m && running && issue_slot == 8'(ISSUE_LAST) && !launch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issue_slot <= 8'd0;
      issue_parity <= 1'b0;
      next_parity <= 1'b0;
    end else begin
      if (launch) begin
        running <= 1'b1;
        issue_slot <= 8'd0;
        issue_parity <= next_parity;
        next_parity <= !next_parity;
      end else if (running) begin
        issue_slot <= issue_slot + 8'd1;
        if (issue_slot == 8'(ISSUE_LAST)) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'b00;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (launch && next_parity == 1'(parity)) begin
          in_flight[parity] <= 1'b1;
        end else if (pair_done && pair_done_parity == 1'(parity)) begin
          in_flight[parity] <= 1'b0;
        end
      end
    end
  end

  assign pipe_enable = (in_flight != 2'b00) || launch;

  // SLOT TAGS
  always_comb begin
    tag[0] = '{valid: running, parity: issue_parity, slot: issue_slot};
    for (int stage = 1; stage <= 8; stage++) begin
      tag[stage] = tag_pipe[stage];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 8; stage++) begin
        tag_pipe[stage] <= '0;
      end
    end else begin
      for (int stage = 1; stage <= 8; stage++) begin
        tag_pipe[stage] <= tag[stage - 1];
      end
    end
  end

  // SLOTS OF THE PAIR
  assign base = p2m ? p2m_base : m2p_base;
  assign slot_a = base + 5'(record_a[78:72] / 7'(LANES));
  assign slot_b = base + 5'(record_b[78:72] / 7'(LANES));

  // FACTOR UNIT AND RECURRENCE
  fmm_factor u_factor (
    .clk(clk),
    .test_mode(test_mode),
    .enable(pipe_enable),
    .p2m(p2m),
    .load(launch),
    .z_a(z_factor_a),
    .r2_a(r2_factor_a),
    .z_b(z_factor_b),
    .r2_b(r2_factor_b),
    .issue_slot(issue_slot),
    .a_factor(a_factor),
    .b_factor(b_factor),
    .factor_saturated(factor_saturated)
  );

  assign start_select = tag[8].valid && (TERM_N[tag[8].slot[7:2]] == TERM_M[tag[8].slot[7:2]]);

  fmm_recurrence u_recurrence (
    .clk(clk),
    .test_mode(test_mode),
    .enable(pipe_enable),
    .a_factor(a_factor),
    .b_factor(b_factor),
    .factor_saturated(factor_saturated),
    .start_write(start_write),
    .start_write_order(start_write_order),
    .start_write_chain(start_write_chain),
    .start_value(start_value),
    .start_select(start_select),
    .start_order(TERM_M[tag[8].slot[7:2]]),
    .start_chain(tag[8].slot[1:0]),
    .term_value(),
    .term_saturated(term_saturated),
    .copy_enable(tag[8].valid),
    .term_copy(term_copy)
  );

  // MAC AND BANKS
  fmm_mac u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(pipe_enable),
    .p2m(p2m),
    .order(order),
    .launch(launch),
    .launch_parity(next_parity),
    .q_a(record_a[71:54]),
    .q_b(record_b[71:54]),
    .row_a(8'(12 * 32'(slot_a))),
    .row_b(8'(12 * 32'(slot_b))),
    .same_slot(slot_a == slot_b),
    .mask_b(masked_b),
    .setup_saturated_a(setup_saturated_a),
    .setup_saturated_b(setup_saturated_b),
    .setup_open(setup_open),
    .tag_valid(tag[6].valid),
    .tag_parity(tag[6].parity),
    .tag_slot(tag[6].slot),
    .term_value(term_copy),
    .term_saturated(term_saturated),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .reserve(reserve),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .read_data(read_data),
    .pair_done(pair_done),
    .pair_done_parity(pair_done_parity),
    .saturated_a(mac_saturated_a),
    .saturated_b(mac_saturated_b),
    .potentials(potentials)
  );

  fmm_bank_ctrl u_bank_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .reserve(reserve),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .read_data(read_data),
    .exp_valid(exp_valid),
    .exp_grant(exp_grant),
    .exp_write(exp_write),
    .exp_slot(exp_slot),
    .exp_word(exp_word),
    .exp_wdata(exp_wdata),
    .exp_rvalid(exp_rvalid),
    .exp_rdata(exp_rdata)
  );

  // RESULT ENTRIES
  for (genvar parity = 0; parity < 2; parity++) begin : gen_result
    logic        result_clk;
    logic [23:0] index_a_q;
    logic [23:0] index_b_q;
    logic [6:0]  leaf_a_q;
    logic [6:0]  leaf_b_q;
    logic        last_a_q;
    logic        last_b_q;
    logic        near_a_q;
    logic        near_b_q;
    logic        masked_q;

    fmm_clock_gate u_result_gate (
      .clk(clk),
      .enable(launch && next_parity == 1'(parity)),
      .test_mode(test_mode),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      index_a_q <= record_a[103:80];
      index_b_q <= record_b[103:80];
      leaf_a_q <= record_a[78:72];
      leaf_b_q <= record_b[78:72];
      last_a_q <= record_a[104];
      last_b_q <= record_b[104];
      near_a_q <= m2p && near_a;
      near_b_q <= m2p && near_b;
      masked_q <= masked_b;
    end

    assign result_index[parity][0] = index_a_q;
    assign result_index[parity][1] = index_b_q;
    assign result_leaf[parity][0] = leaf_a_q;
    assign result_leaf[parity][1] = leaf_b_q;
    assign result_last[parity][0] = last_a_q;
    assign result_last[parity][1] = last_b_q;
    assign result_near[parity][0] = near_a_q;
    assign result_near[parity][1] = near_b_q;
    assign result_masked[parity] = masked_q;
  end

  // OUTPUT SLOTS
  // Results leave in pair order, a before b. An entry is retired once both of its
  // streams have taken everything it holds.
  assign pot_free = !pot_valid || pot_ready;
  assign done_free = !done_valid || done_ready;
  assign take_pot_a = pot_free && delivered[out_parity] && pot_pending[out_parity][0];
  assign take_pot_b = pot_free && delivered[out_parity] && !pot_pending[out_parity][0] && pot_pending[out_parity][1];
  assign take_done_a = done_free && delivered[out_parity] && done_pending[out_parity][0];
  assign take_done_b = done_free && delivered[out_parity] && !done_pending[out_parity][0] && done_pending[out_parity][1];
  assign retire = delivered[out_parity] && pot_pending[out_parity] == 2'b00 && done_pending[out_parity] == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 2'b00;
      pot_pending[0] <= 2'b00;
      pot_pending[1] <= 2'b00;
      done_pending[0] <= 2'b00;
      done_pending[1] <= 2'b00;
      out_parity <= 1'b0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (pair_done && pair_done_parity == 1'(parity)) begin
          delivered[parity] <= 1'b1;
          pot_pending[parity] <= {m2p && !result_masked[parity], m2p};
          done_pending[parity] <= {p2m && !result_masked[parity] && result_last[parity][1],
                                   p2m && result_last[parity][0]};
        end else if (out_parity == 1'(parity)) begin
          if (take_pot_a) begin
            pot_pending[parity][0] <= 1'b0;
          end
          if (take_pot_b) begin
            pot_pending[parity][1] <= 1'b0;
          end
          if (take_done_a) begin
            done_pending[parity][0] <= 1'b0;
          end
          if (take_done_b) begin
            done_pending[parity][1] <= 1'b0;
          end
          if (retire) begin
            delivered[parity] <= 1'b0;
          end
        end
      end
      if (retire) begin
        out_parity <= !out_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pot_valid <= 1'b0;
    end else if (take_pot_a || take_pot_b) begin
      pot_valid <= 1'b1;
    end else if (pot_ready) begin
      pot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (take_done_a || take_done_b) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  logic pot_clk;
  logic [39:0] potential_value;
  logic        pot_side;

  assign pot_side = take_pot_b;
  assign potential_value = result_near[out_parity][pot_side] ? 40'd0
                         : potentials[{out_parity, pot_side} * 40 +: 40];

  fmm_clock_gate u_pot_gate (
    .clk(clk),
    .enable(take_pot_a || take_pot_b),
    .test_mode(test_mode),
    .gated_clk(pot_clk)
  );

  always_ff @(posedge pot_clk) begin
    pot_data <= {result_index[out_parity][pot_side], potential_value};
  end

  always_ff @(posedge clk) begin
    if (take_done_a) begin
      done_leaf <= result_leaf[out_parity][0];
    end else if (take_done_b) begin
      done_leaf <= result_leaf[out_parity][1];
    end
  end

  // STATUS
  // Particle a's pulses follow the end of the pair, b's one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interaction <= 1'b0;
      saturated <= 1'b0;
      near <= 1'b0;
      interaction_b <= 1'b0;
      saturated_b_pulse <= 1'b0;
      near_b_pulse <= 1'b0;
    end else if (pair_done) begin
      interaction <= 1'b1;
      saturated <= mac_saturated_a && !result_near[pair_done_parity][0];
      near <= result_near[pair_done_parity][0];
      interaction_b <= !result_masked[pair_done_parity];
      saturated_b_pulse <= !result_masked[pair_done_parity] && mac_saturated_b
                           && !result_near[pair_done_parity][1];
      near_b_pulse <= !result_masked[pair_done_parity] && result_near[pair_done_parity][1];
    end else begin
      interaction <= interaction_b;
      saturated <= saturated_b_pulse;
      near <= near_b_pulse;
      interaction_b <= 1'b0;
      saturated_b_pulse <= 1'b0;
      near_b_pulse <= 1'b0;
    end
  end

  // MARKER AND BUSY
  // A marker leaves once everything before it has finished and its results have been taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_done <= 1'b0;
    end else begin
      marker_done <= marker_pending && !marker_done && !held_a && !masked_b && !setup_busy && !setup_pending
                     && !running && in_flight == 2'b00 && delivered == 2'b00 && !pot_valid && !done_valid
                     && !interaction_b;
    end
  end

  assign busy = held_a || masked_b || marker_pending || setup_busy || setup_pending || running
                || (in_flight != 2'b00) || (delivered != 2'b00) || pot_valid || done_valid;

endmodule
