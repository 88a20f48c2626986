`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 8192;
  localparam int RESET_CYCLES = 16;
  localparam real PERIOD = 10.0;
  localparam real FABRIC_PHASE = 2.5;  // the clocks are asynchronous, so their edges are kept apart

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  initial forever #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  fmm_engine dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .part_valid(1'b0),
    .part_ready(),
    .part_data(128'b0),
    .tbus_in_valid(1'b0),
    .tbus_in_data(256'b0),
    .tbus_out_valid(),
    .tbus_out_data(),
    .pot_valid(),
    .pot_ready(1'b0),
    .pot_data(),
    .exp_req_valid(1'b0),
    .exp_req_ready(),
    .exp_req_write(1'b0),
    .exp_req_addr(13'b0),
    .exp_req_data(64'b0),
    .exp_rsp_valid(),
    .exp_rsp_ready(1'b0),
    .exp_rsp_data(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'b0),
    .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b0),
    .ahb_hburst(3'b0),
    .ahb_hprot(4'b0),
    .ahb_hwdata(32'b0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .leaf_done_valid(),
    .leaf_done_ready(1'b0),
    .leaf_done_leaf(),
    .irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN TABLE
  int chain_domain [CHAINS];  // 0 clk_core, 1 clk_fabric
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  bit chain_listed [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];
  int shift_cycles;

  task automatic read_chains(input string path);
    int file;
    int index;
    int domain;
    int length;
    int invert;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", path);
    while ($fscanf(file, "%d %d %d %d", index, domain, length, invert) == 4) begin
      if (index < 0 || index >= CHAINS || length < 1 || 2 * length + 8 > MAX_BITS)
        $fatal(1, "scan shift: bad chain entry %0d length %0d", index, length);
      chain_domain[index] = domain;
      chain_length[index] = length;
      chain_invert[index] = invert[0];
      chain_listed[index] = 1'b1;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!chain_listed[chain]) $fatal(1, "scan shift: chain %0d missing from %s", chain, path);
  endtask

  // PATTERN
  // Each chain starts with 0011 twice for every transition, then runs a 16-bit LFSR seeded by
  // its index, so that a length error of any size or two crossed chains give mismatches.
  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        if (bit_index < 8) begin
          pattern[chain][bit_index] = bit_index[1];
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  endtask

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge, half a period from either
  // rising edge. After rising edge k the last flop holds the bit driven at edge k - length + 1.
  task automatic shift_domain(input int domain);
    int expected;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_domain[chain] == domain) scan_in[chain] = pattern[chain][0];
    for (int edge_index = 0; edge_index < shift_cycles; edge_index++) begin
      if (domain == 0) begin
        @(posedge clk_core);
        @(negedge clk_core);
      end else begin
        @(posedge clk_fabric);
        @(negedge clk_fabric);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain[chain] != domain) continue;
        if (edge_index >= chain_length[chain] - 1) begin
          expected = pattern[chain][edge_index - chain_length[chain] + 1] ^ chain_invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected[0]) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = edge_index;
            mismatches[chain]++;
            if ($isunknown(scan_out[chain])) unknowns[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end
  endtask

  // RUN
  initial begin
    string chains_path;
    int longest;
    int failed;
    int flops;

    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "scan shift: no +chains= given");
    read_chains(chains_path);
    make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length[chain] > longest) longest = chain_length[chain];
    shift_cycles = 2 * longest + 8;

    // Both resets are pulsed once for the minimum length and stay released during the shift.
    // They reach no scan flip-flop, and the pulse only sets the synchronizers.
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (8) @(posedge clk_core);

    fork
      shift_domain(0);
      shift_domain(1);
    join

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += chain_length[chain];
      if (mismatches[chain] != 0 || compared[chain] == 0) failed++;
      if (mismatches[chain] == 0)
        $display("chain %2d  %s  length %4d  %s  %4d bits compared  PASS", chain,
                 chain_domain[chain] ? "clk_fabric" : "clk_core  ", chain_length[chain],
                 chain_invert[chain] ? "inverted" : "true    ", compared[chain]);
      else
        $display("chain %2d  %s  length %4d  %s  %4d bits compared  FAIL  %0d mismatches (%0d X or Z), first at shift cycle %0d",
                 chain, chain_domain[chain] ? "clk_fabric" : "clk_core  ", chain_length[chain],
                 chain_invert[chain] ? "inverted" : "true    ", compared[chain], mismatches[chain],
                 unknowns[chain], first_mismatch[chain]);
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, shift_cycles);
      $finish;
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains, %0d shift cycles", failed, CHAINS, shift_cycles);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
