`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.4;  // the clocks are asynchronous, so their edges are kept apart
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;  // core cycles after each release
  localparam int ACT_EDGES = 3;      // two synchronizer edges, then the output registers
  localparam int HOLD_EDGES = 4;     // the internal reset releases at the fifth or sixth edge

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // DESIGN
  wire         part_ready;
  wire         pot_valid;
  wire         exp_req_ready;
  wire         exp_rsp_valid;
  wire         leaf_done_valid;
  wire         tbus_out_valid;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire [255:0] tbus_out_data;
  wire [63:0]  pot_data;
  wire [63:0]  exp_rsp_data;
  wire [31:0]  ahb_hrdata;
  wire [6:0]   leaf_done_leaf;
  wire [15:0]  scan_out;

  fmm_engine dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .part_valid(1'b0),
    .part_ready(part_ready),
    .part_data(128'b0),
    .tbus_in_valid(1'b0),
    .tbus_in_data(256'b0),
    .tbus_out_valid(tbus_out_valid),
    .tbus_out_data(tbus_out_data),
    .pot_valid(pot_valid),
    .pot_ready(1'b0),
    .pot_data(pot_data),
    .exp_req_valid(1'b0),
    .exp_req_ready(exp_req_ready),
    .exp_req_write(1'b0),
    .exp_req_addr(13'b0),
    .exp_req_data(64'b0),
    .exp_rsp_valid(exp_rsp_valid),
    .exp_rsp_ready(1'b0),
    .exp_rsp_data(exp_rsp_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'b0),
    .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b0),
    .ahb_hburst(3'b0),
    .ahb_hprot(4'b0),
    .ahb_hwdata(32'b0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .leaf_done_valid(leaf_done_valid),
    .leaf_done_ready(1'b0),
    .leaf_done_leaf(leaf_done_leaf),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  // Bit order follows the vector below. In reset every listed output is fixed at 0, except
  // tbus_out_valid, whose stages have no reset.
  localparam int OUTPUTS = 9;
  localparam int CORE = 0;
  localparam int FABRIC = 1;
  localparam logic [OUTPUTS-1:0] FABRIC_OUTPUTS = 9'b111_000000;
  localparam logic [OUTPUTS-1:0] FIXED_IN_RESET = 9'b111_011111;

  wire [OUTPUTS-1:0] outputs = {irq, ahb_hresp, ahb_hreadyout, tbus_out_valid, leaf_done_valid,
                                exp_rsp_valid, exp_req_ready, pot_valid, part_ready};

  function automatic string output_name(input int index);
    case (index)
      0: return "part_ready";
      1: return "pot_valid";
      2: return "exp_req_ready";
      3: return "exp_rsp_valid";
      4: return "leaf_done_valid";
      5: return "tbus_out_valid";
      6: return "ahb_hreadyout";
      7: return "ahb_hresp";
      default: return "irq";
    endcase
  endfunction

  function automatic string pad(input string text);
    string padded;
    padded = text;
    while (padded.len() < 16) padded = {padded, " "};
    return padded;
  endfunction

  // RESET PHASES PER DOMAIN
  // Edges are counted from the last fall and the last rise of each domain's reset port.
  // Both ports start low, so the counters start at the assertion.
  int edges_since_fall [2];
  int edges_since_rise [2];
  bit acted [2];
  bit in_reset [2];
  bit port_low [2];

  initial begin
    port_low[CORE] = 1'b1;
    port_low[FABRIC] = 1'b1;
  end

  always @(posedge clk_core) begin
    edges_since_fall[CORE]++;
    edges_since_rise[CORE]++;
  end

  always @(posedge clk_fabric) begin
    edges_since_fall[FABRIC]++;
    edges_since_rise[FABRIC]++;
  end

  always @(negedge rst_core_n) begin
    edges_since_fall[CORE] = 0;
    port_low[CORE] = 1'b1;
  end

  always @(posedge rst_core_n) begin
    edges_since_rise[CORE] = 0;
    port_low[CORE] = 1'b0;
  end

  always @(negedge rst_fabric_n) begin
    edges_since_fall[FABRIC] = 0;
    port_low[FABRIC] = 1'b1;
  end

  always @(posedge rst_fabric_n) begin
    edges_since_rise[FABRIC] = 0;
    port_low[FABRIC] = 1'b0;
  end

  // CHECKS
  // Each output is sampled at the falling edge of its own clock, half a period from any change.
  int checked [OUTPUTS];
  int checked_in_reset [OUTPUTS];
  int unknown [OUTPUTS];
  int wrong_in_reset [OUTPUTS];
  realtime first_error [OUTPUTS];

  task automatic sample(input int domain);
    logic value;
    if (port_low[domain] && edges_since_fall[domain] >= ACT_EDGES) acted[domain] = 1'b1;
    in_reset[domain] = acted[domain] &&
        ((port_low[domain] && edges_since_fall[domain] >= ACT_EDGES) ||
         (!port_low[domain] && edges_since_rise[domain] <= HOLD_EDGES));
    if (!acted[domain]) return;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (FABRIC_OUTPUTS[index] != (domain == FABRIC)) continue;
      value = outputs[index];
      checked[index]++;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown[index] + wrong_in_reset[index] == 0) first_error[index] = $realtime;
        unknown[index]++;
      end else if (in_reset[domain] && FIXED_IN_RESET[index]) begin
        checked_in_reset[index]++;
        if (value !== 1'b0) begin
          if (unknown[index] + wrong_in_reset[index] == 0) first_error[index] = $realtime;
          wrong_in_reset[index]++;
        end
      end
    end
  endtask

  always @(negedge clk_core) sample(CORE);
  always @(negedge clk_fabric) sample(FABRIC);

  // STIMULUS
  // A reset is held until both clocks have run the minimum number of cycles, counted from the
  // assertion.
  task automatic hold_reset();
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk_core);
      repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    join
    #(CORE_PERIOD / 4);
  endtask

  initial begin
    int failed;

    $display("four state: both resets from an all-X start, then the core reset alone, then the fabric reset alone");
    hold_reset();
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);

    rst_core_n = 1'b0;
    hold_reset();
    rst_core_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);

    rst_fabric_n = 1'b0;
    hold_reset();
    rst_fabric_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_fabric);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      string verdict;
      verdict = "PASS";
      if (unknown[index] != 0 || wrong_in_reset[index] != 0 || checked[index] == 0) begin
        failed++;
        verdict = $sformatf("FAIL, first at %0.3f ns", first_error[index]);
      end
      $display("%s %s  %5d cycles checked, %4d in reset at 0, %0d X or Z, %0d wrong in reset  %s",
               pad(output_name(index)), FABRIC_OUTPUTS[index] ? "clk_fabric" : "clk_core  ",
               checked[index], checked_in_reset[index], unknown[index], wrong_in_reset[index],
               verdict);
    end

    if (failed == 0) begin
      $display("four state: PASS, %0d control outputs, %0.1f ns simulated", OUTPUTS, $realtime);
      $finish;
    end else begin
      $display("four state: FAIL, %0d of %0d control outputs", failed, OUTPUTS);
      $fatal(1, "four-state check failed");
    end
  end

endmodule
