`timescale 1ns / 1ps

module fmm_engine_tb;

  import fmm_constants_pkg::*;
  import fmm_reference_pkg::*;

  // SIZES AND LIMITS

  localparam int LANES = 3;
  localparam int LANE_SLOTS = 21;
  localparam int SLOT_WORDS = 48;
  localparam int BANK_WORDS = LANES * LANE_SLOTS * SLOT_WORDS;
  localparam int BANK_ARRAY = 4096;  // a power of two, since Verilator mishandles other sizes of arrays of queues
  localparam int GOLDEN_LEAVES = LANES * LANE_SLOTS < 64 ? LANES * LANE_SLOTS : 64;
  localparam int LANE_QUEUES = 4;  // per-lane queue arrays padded to a power of two for the same reason
  localparam int EXP_LIMIT = 16;
  localparam int PAIR_CYCLES = 180;
  localparam int MERGE_GAP = 2;  // core cycles between transfers of a merge that has results waiting
  localparam int COPY_AGE = 40;
  localparam int HISTORY = 256;
  localparam int HREADY_GRACE = 8;  // fabric cycles after release for a held transfer
  localparam logic [31:0] ID_VALUE = {16'h464D, 8'(LANES), 8'h01};

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SLOTS = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_RECORDS = 12'h020;
  localparam logic [11:0] REG_INTERACTIONS = 12'h024;
  localparam logic [11:0] REG_POTENTIALS = 12'h028;
  localparam logic [11:0] REG_STALLS = 12'h02C;
  localparam logic [11:0] REG_SATURATIONS = 12'h030;

  localparam int MODE_IDLE = 0;
  localparam int MODE_P2M = 1;
  localparam int MODE_M2P = 2;

  localparam int IRQ_BATCH_DONE = 0;
  localparam int IRQ_SATURATED = 1;
  localparam int IRQ_NEAR = 2;

  localparam logic [12:0] OTHER_SLAVE = 13'h1000;

  // CLOCKS AND RESETS

  real core_period = 1.25;
  real fabric_period = 2.5;
  real fabric_phase = 1.025;
  real reset_length = 20.0;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // DESIGN PORTS

  logic part_valid = 1'b0;
  logic [127:0] part_data = '0;
  wire part_ready;
  wire pot_valid;
  logic pot_ready = 1'b0;
  wire [63:0] pot_data;
  wire leaf_done_valid;
  logic leaf_done_ready = 1'b0;
  wire [6:0] leaf_done_leaf;
  logic exp_req_valid = 1'b0;
  wire exp_req_ready;
  logic exp_req_write = 1'b0;
  logic [12:0] exp_req_addr = '0;
  logic [63:0] exp_req_data = '0;
  wire exp_rsp_valid;
  logic exp_rsp_ready = 1'b0;
  wire [63:0] exp_rsp_data;
  logic tbus_in_valid = 1'b0;
  logic [255:0] tbus_in_data = '0;
  wire tbus_out_valid;
  wire [255:0] tbus_out_data;
  wire ahb_hsel;
  wire [11:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire ahb_hwrite;
  wire [2:0] ahb_hsize;
  wire [2:0] ahb_hburst;
  wire [3:0] ahb_hprot;
  wire [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // AHB BUS WITH A SECOND SLAVE

  logic [12:0] bus_address = OTHER_SLAVE;
  logic [1:0] bus_trans = 2'b00;
  logic bus_write = 1'b0;
  logic [2:0] bus_size = 3'd2;
  logic [31:0] bus_wdata = '0;
  logic data_phase_dut = 1'b0;
  logic other_readyout = 1'b1;
  logic [31:0] other_rdata = '0;
  wire bus_ready = data_phase_dut ? ahb_hreadyout : other_readyout;
  wire [31:0] bus_rdata = data_phase_dut ? ahb_hrdata : other_rdata;

  assign ahb_hsel = ~bus_address[12];
  assign ahb_haddr = bus_address[11:0];
  assign ahb_htrans = bus_trans;
  assign ahb_hwrite = bus_write;
  assign ahb_hsize = bus_size;
  assign ahb_hburst = 3'b000;
  assign ahb_hprot = 4'b0011;
  assign ahb_hwdata = bus_wdata;
  assign ahb_hready = bus_ready;

  fmm_engine dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_n      (rst_core_n),
    .rst_fabric_n    (rst_fabric_n),
    .part_valid      (part_valid),
    .part_ready      (part_ready),
    .part_data       (part_data),
    .tbus_in_valid   (tbus_in_valid),
    .tbus_in_data    (tbus_in_data),
    .tbus_out_valid  (tbus_out_valid),
    .tbus_out_data   (tbus_out_data),
    .pot_valid       (pot_valid),
    .pot_ready       (pot_ready),
    .pot_data        (pot_data),
    .exp_req_valid   (exp_req_valid),
    .exp_req_ready   (exp_req_ready),
    .exp_req_write   (exp_req_write),
    .exp_req_addr    (exp_req_addr),
    .exp_req_data    (exp_req_data),
    .exp_rsp_valid   (exp_rsp_valid),
    .exp_rsp_ready   (exp_rsp_ready),
    .exp_rsp_data    (exp_rsp_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .leaf_done_valid (leaf_done_valid),
    .leaf_done_ready (leaf_done_ready),
    .leaf_done_leaf  (leaf_done_leaf),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ERRORS AND RANDOM NUMBERS

  int error_count = 0;
  longint stop_cycle = -1;
  longint watchdog_cycles = 400000;
  string test_name = "workload";

  function automatic void error(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  logic [31:0] random_state = 32'h2545F491;
  logic [31:0] noise_state = 32'h9E3779B9;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] noise32();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic bit noise_percent(int percent);
    return int'(noise32() % 100) < percent;
  endfunction

  // BANK MODEL

  // A word is a chain of states: element 0 is the state with every retired record applied, and each
  // later element follows one pending P2M contribution. Each element holds every value that the
  // specification allows there, so that port writes and resets during accumulation stay exact.
  class bank_element;
    int record;
    bit mid;
    logic [63:0] values [$];
  endclass

  class record_entry;
    int id;
    logic [127:0] data;
    record_t fields;
    bit m2p;
    int order;
    int lane;
    int slot;
    int batch;
    int partner;
    bit second;
    int position;
    term_t terms [TERMS];
    logic [39:0] potential;
    bit near;
    bit saturating;
  endclass

  bank_element bank_chain [BANK_ARRAY][$];
  bit bank_known [BANK_ARRAY];
  bit pending_words [int];
  record_entry records [int];
  int next_record_id = 0;

  function automatic int word_index(int lane, int slot, int word);
    return (lane * LANE_SLOTS + slot) * SLOT_WORDS + word;
  endfunction

  function automatic string word_name(int index);
    return $sformatf("lane %0d slot %0d word %0d", index / (LANE_SLOTS * SLOT_WORDS), (index / SLOT_WORDS) % LANE_SLOTS,
                     index % SLOT_WORDS);
  endfunction

  function automatic int port_word_index(logic [12:0] address);
    return word_index(int'(address[12:6]) % LANES, int'(address[12:6]) / LANES, int'(address[5:0]));
  endfunction

  function automatic void add_value(ref logic [63:0] values [$], input logic [63:0] value);
    foreach (values[i])
      if (values[i] === value)
        return;
    values.push_back(value);
  endfunction

  function automatic void word_set(int index, logic [63:0] value);
    bank_element element;
    element = new;
    element.record = -1;
    element.mid = 1'b0;
    element.values.push_back(value);
    bank_chain[index].delete();
    bank_chain[index].push_back(element);
    bank_known[index] = 1'b1;
    pending_words.delete(index);
  endfunction

  function automatic void word_forget(int index);
    word_set(index, '0);
    bank_known[index] = 1'b0;
  endfunction

  function automatic void word_values(int index, bit with_mid, ref logic [63:0] values [$]);
    values.delete();
    foreach (bank_chain[index][i])
      if (with_mid || !bank_chain[index][i].mid || i == 0)
        foreach (bank_chain[index][i].values[j])
          add_value(values, bank_chain[index][i].values[j]);
  endfunction

  function automatic bit word_single(int index, output logic [63:0] value);
    value = '0;
    if (!bank_known[index] || bank_chain[index].size() != 1 || bank_chain[index][0].values.size() != 1)
      return 1'b0;
    value = bank_chain[index][0].values[0];
    return 1'b1;
  endfunction

  function automatic void word_apply(int index, record_entry entry, int term, ref bit saturated);
    bank_element last;
    bank_element element;
    last = bank_chain[index][bank_chain[index].size() - 1];
    element = new;
    element.record = entry.id;
    element.mid = 1'b0;
    foreach (last.values[i])
      add_value(element.values, p2m_update(last.values[i], longint'(entry.fields.q), entry.terms[term], saturated));
    bank_chain[index].push_back(element);
    pending_words[index] = 1'b1;
  endfunction

  function automatic void word_retire(int index);
    if (bank_chain[index].size() > 1)
      void'(bank_chain[index].pop_front());
    if (bank_chain[index].size() <= 1)
      pending_words.delete(index);
  endfunction

  // A port write lands between two pairs of the lane: element i holds the write followed by the
  // contributions after every legal landing point up to i.
  function automatic void word_port_write(int index, logic [63:0] value);
    bank_element rebuilt [$];
    bank_element element;
    logic [63:0] state;
    bit ignored;
    int term;
    term = index % SLOT_WORDS;
    if (bank_chain[index].size() <= 1) begin
      word_set(index, value);
      return;
    end
    for (int i = 0; i < bank_chain[index].size(); i++) begin
      element = new;
      element.record = bank_chain[index][i].record;
      element.mid = bank_chain[index][i].mid;
      for (int j = 0; j <= i; j++) begin
        if (j == 0 || !bank_chain[index][j].mid) begin
          state = value;
          for (int t = j + 1; t <= i; t++)
            state = p2m_update(state, longint'(records[bank_chain[index][t].record].fields.q),
                               records[bank_chain[index][t].record].terms[term], ignored);
          add_value(element.values, state);
        end
      end
      rebuilt.push_back(element);
    end
    bank_chain[index] = rebuilt;
    bank_known[index] = 1'b1;
  endfunction

  // A reset leaves each read-modify-write either done or not done, so any state of the chain is legal.
  function automatic void word_collapse(int index);
    logic [63:0] values [$];
    bank_element element;
    word_values(index, 1'b1, values);
    element = new;
    element.record = -1;
    element.mid = 1'b0;
    element.values = values;
    bank_chain[index].delete();
    bank_chain[index].push_back(element);
    pending_words.delete(index);
  endfunction

  function automatic void word_resolve(int index, logic [63:0] value);
    if (bank_chain[index].size() == 1)
      word_set(index, value);
  endfunction

  // SCOREBOARD STATE

  int expected_potentials [LANE_QUEUES][$];
  int expected_leaf_done [LANE_QUEUES][$];
  int lane_p2m_pending [LANE_QUEUES][$];
  int lane_batch_count [LANES];
  int lane_open_record [LANES];
  int index_to_record [int];
  int outstanding = 0;
  bit batch_open = 1'b0;
  int batch_number = 0;
  int batch_mode = 0;
  int batch_order = 8;
  int batch_p2m_base = 0;
  int batch_m2p_base = 0;
  bit batch_end_waiting = 1'b0;
  bit ended_busy = 1'b0;  // a batch has ended and its results are still due

  longint count_records = 0;
  longint count_potentials = 0;
  longint count_finished = 0;
  longint count_saturating = 0;
  longint backpressure_cycles = 0;
  longint last_accept_cycle = 0;

  longint potential_time [LANE_QUEUES][$];
  longint leaf_done_time [LANE_QUEUES][$];
  int leaf_done_position [LANE_QUEUES][$];
  int lane_record_total [LANES];
  bit timing_capture = 1'b0;

  bit idle_mode_sure = 1'b1;
  bit records_barred = 1'b0;  // the word in force is about to be replaced by a write in a row
  bit checks_on = 1'b0;

  // Zero records (no charge, no coordinates, neither end bit) are only counted while bulk_records is
  // set. A lane must get an even number of them, so that every modelled record finds its partner.
  bit bulk_records = 1'b0;

  // While raw_capture is set, records, port requests and potentials bypass the model and the test
  // judges them itself.
  bit raw_capture = 1'b0;
  logic [63:0] raw_potentials [$];

  bit read_after_done = 1'b0;  // read a leaf back as soon as its event is taken
  longint done_previous_cycle = -100;
  int done_previous_lane = -1;
  int done_close = 0;

  // The second event of a pair whose first event has retired it, while later records of the lane are
  // pending, and the core resets that cut such a later record.
  int shared_pair_events = 0;
  int shared_pair_cuts = 0;
  int lane_shared_pair_next [LANES];  // oldest pending record at that event

  // CONFIGURATION AND REGISTER SHADOW

  logic [31:0] ctrl_register = '0;
  logic [31:0] slots_register = '0;
  logic [2:0] irq_enable = '0;
  logic [2:0] irq_possible = 3'b111;
  logic [2:0] irq_certain = '0;
  int config_writes = 0;
  bit cfg_written = 1'b0;
  realtime cfg_write_time = 0;
  bit cfg_busy_since_write = 1'b0;
  bit cfg_zero_seen = 1'b0;
  bit mode_known = 1'b0;
  realtime mode_known_time = 0;
  realtime core_busy_since = 0;
  realtime core_idle_since = 0;
  bit core_busy = 1'b0;
  bit core_idle = 1'b1;
  realtime fabric_fresh_time = 0;
  realtime core_reset_time = -1000;

  longint history_records [HISTORY];
  longint history_potentials [HISTORY];
  longint history_finished [HISTORY];
  longint history_saturating [HISTORY];
  longint history_backpressure [HISTORY];

  // RESET SEQUENCING

  // The internal reset asserts at the second edge after the port falls and releases at the fifth or
  // sixth edge after it rises. held marks samples taken wholly inside that window, unsettled every
  // sample that a reset may still touch.
  int core_fall_edges = 0;
  int core_rise_edges = 100;
  bit core_held = 1'b0;
  bit core_unsettled = 1'b1;
  int fabric_fall_edges = 0;
  int fabric_rise_edges = 100;
  bit fabric_held = 1'b0;
  bit fabric_unsettled = 1'b1;
  int core_resets = 0;
  int fabric_resets = 0;

  // RECORDS

  int next_index = 0;

  function automatic logic [127:0] make_record(longint x, longint y, longint z, longint q, int leaf, bit leaf_last,
                                               bit batch_end);
    logic [127:0] data;
    data = pack_record(x, y, z, q, leaf, next_index, leaf_last, batch_end);
    next_index = (next_index + 1) % (1 << 24);
    return data;
  endfunction

  function automatic longint random_coordinate();
    int pick;
    pick = random_range(0, 19);
    if (pick == 0)
      return -131072;
    if (pick == 1)
      return 131071;
    return longint'(random_range(-131072, 131071));
  endfunction

  function automatic logic [127:0] random_record(int leaf, bit leaf_last, bit batch_end);
    return make_record(random_coordinate(), random_coordinate(), random_coordinate(),
                       longint'(random_range(-131072, 131071)), leaf, leaf_last, batch_end);
  endfunction

  function automatic void accept_record(logic [127:0] data);
    record_entry entry;
    term_t values [TERMS];
    logic [63:0] words [TERMS];
    logic [63:0] value;
    bit near;
    bit saturated;
    longint potential;
    int lane;
    int index;
    int leaf;

    if (records_barred)
      error($sformatf("record of index %0d accepted under the first of two configuration writes in a row",
                      data[103:80]));
    if (!batch_open) begin
      if (ended_busy && cfg_written && $realtime - cfg_write_time > COPY_AGE * fabric_period)
        error($sformatf("part_ready high after a batch_end record, with results due and a configuration word %s",
                        $sformatf("pending since %0.1f ns", cfg_write_time)));
      batch_open = 1'b1;
      batch_number++;
      batch_mode = int'(ctrl_register[1:0]);
      batch_order = int'(ctrl_register[7:4]);
      batch_p2m_base = int'(slots_register[4:0]);
      batch_m2p_base = int'(slots_register[12:8]);
      for (int l = 0; l < LANES; l++) begin
        lane_batch_count[l] = 0;
        lane_open_record[l] = -1;
      end
    end

    entry = new;
    entry.id = next_record_id++;
    entry.data = data;
    entry.fields = unpack_record(data);
    entry.batch = batch_number;
    leaf = int'(entry.fields.leaf);
    lane = leaf % LANES;
    entry.lane = lane;
    entry.m2p = batch_mode == MODE_M2P;
    entry.order = batch_order;
    entry.slot = (entry.m2p ? batch_m2p_base : batch_p2m_base) + leaf / LANES;
    count_records++;
    last_accept_cycle = core_cycle;

    if (batch_mode != MODE_P2M && batch_mode != MODE_M2P) begin
      error($sformatf("record of index %0d accepted while the configuration in force is idle", entry.fields.index));
      return;
    end
    if (entry.slot >= LANE_SLOTS) begin
      error($sformatf("bench: record of leaf %0d maps to slot %0d", leaf, entry.slot));
      return;
    end

    if (bulk_records && !entry.m2p && data[71:0] == '0 && !data[104] && !data[105]) begin
      if (lane_batch_count[lane] % 2 == 0)
        lane_open_record[lane] = -1;
      lane_batch_count[lane]++;
      lane_record_total[lane]++;
      return;
    end
    if (lane_batch_count[lane] % 2 == 1 && lane_open_record[lane] < 0) begin
      error($sformatf("bench: record of index %0d pairs with a zero record in lane %0d", entry.fields.index, lane));
      return;
    end

    saturated = 1'b0;
    harmonic_terms(longint'(entry.fields.x), longint'(entry.fields.y), longint'(entry.fields.z), entry.m2p, values,
                   near, saturated);
    entry.terms = values;
    entry.near = near;

    if (lane_batch_count[lane] % 2 == 1) begin
      entry.partner = lane_open_record[lane];
      entry.second = 1'b1;
      records[entry.partner].partner = entry.id;
    end else begin
      entry.partner = -1;
      entry.second = 1'b0;
      lane_open_record[lane] = entry.id;
    end
    lane_batch_count[lane]++;
    lane_record_total[lane]++;
    entry.position = lane_record_total[lane];
    records[entry.id] = entry;

    if (!entry.m2p) begin
      for (int k = 0; k < TERMS; k++) begin
        if (int'(TERM_N[k]) <= entry.order) begin
          index = word_index(lane, entry.slot, k);
          if (entry.second && records[entry.partner].slot == entry.slot)
            bank_chain[index][bank_chain[index].size() - 1].mid = 1'b1;
          word_apply(index, entry, k, saturated);
        end
      end
      lane_p2m_pending[lane].push_back(entry.id);
      if (entry.fields.leaf_last) begin
        expected_leaf_done[lane].push_back(entry.id);
        outstanding++;
      end
    end else begin
      for (int k = 0; k < TERMS; k++) begin
        if (!word_single(word_index(lane, entry.slot, k), value))
          error($sformatf("bench: M2P source word %0d of lane %0d slot %0d is not settled", k, lane, entry.slot));
        words[k] = value;
      end
      potential = m2p_evaluate(words, values, entry.order, saturated);
      if (near) begin
        potential = 0;
        saturated = 1'b0;
        irq_possible[IRQ_NEAR] = 1'b1;
      end
      entry.potential = potential[39:0];
      if (index_to_record.exists(int'(entry.fields.index)))
        error($sformatf("bench: particle index %0d is already due", entry.fields.index));
      index_to_record[int'(entry.fields.index)] = entry.id;
      expected_potentials[lane].push_back(entry.id);
      outstanding++;
    end

    entry.saturating = saturated;
    if (saturated) begin
      count_saturating++;
      irq_possible[IRQ_SATURATED] = 1'b1;
    end
    if (entry.fields.batch_end) begin
      batch_open = 1'b0;
      batch_end_waiting = 1'b1;
      ended_busy = 1'b1;
    end
  endfunction

  function automatic void retire_through(int lane, int id);
    int last;
    int record;
    bit pending;
    last = id;
    if (!records[id].second && records[id].partner >= 0)
      last = records[id].partner;

    // Both records of the pair ended their leaf, and the first event already retired the pair. The
    // records still pending belong to later pairs, which only their own events or a reset retire.
    pending = 1'b0;
    foreach (lane_p2m_pending[lane][i])
      if (lane_p2m_pending[lane][i] == last)
        pending = 1'b1;
    if (!pending) begin
      if (records[id].partner < 0 || !records[records[id].partner].fields.leaf_last)
        error($sformatf("bench: leaf-done for leaf %0d finds its pair already retired", records[id].fields.leaf));
      if (lane_p2m_pending[lane].size() > 0) begin
        shared_pair_events++;
        lane_shared_pair_next[lane] = lane_p2m_pending[lane][0];
      end
      return;
    end

    while (lane_p2m_pending[lane].size() > 0) begin
      record = lane_p2m_pending[lane].pop_front();
      for (int k = 0; k < TERMS; k++)
        if (int'(TERM_N[k]) <= records[record].order)
          word_retire(word_index(lane, records[record].slot, k));
      count_finished++;
      if (record == last)
        break;
    end
  endfunction

  function automatic void take_potential(logic [63:0] data);
    int index;
    int id;
    int lane;
    int position;
    index = int'(data[63:40]);
    count_potentials++;
    if (!index_to_record.exists(index)) begin
      error($sformatf("pot_data carries index %0d, which is not due (potential %h)", index, data[39:0]));
      return;
    end
    id = index_to_record[index];
    lane = records[id].lane;
    position = -1;
    foreach (expected_potentials[lane][i])
      if (expected_potentials[lane][i] == id && position < 0)
        position = i;
    if (position != 0)
      error($sformatf("potential of index %0d leaves lane %0d out of record order (position %0d)", index, lane,
                      position));
    if (data[39:0] !== records[id].potential)
      error($sformatf("potential of index %0d (lane %0d): expected %h, seen %h", index, lane, records[id].potential,
                      data[39:0]));
    if (position >= 0)
      expected_potentials[lane].delete(position);
    index_to_record.delete(index);
    outstanding--;
    count_finished++;
    if (timing_capture)
      potential_time[lane].push_back(core_cycle);
  endfunction

  function automatic void take_leaf_done(logic [6:0] leaf);
    int lane;
    int id;
    lane = int'(leaf) % LANES;
    if (expected_leaf_done[lane].size() == 0) begin
      error($sformatf("leaf-done for leaf %0d, which is not due", leaf));
      return;
    end
    id = expected_leaf_done[lane].pop_front();
    outstanding--;
    if (records[id].fields.leaf != leaf)
      error($sformatf("leaf-done in lane %0d: expected leaf %0d, seen leaf %0d", lane, records[id].fields.leaf, leaf));
    if (!records[id].second && records[id].partner < 0 && records[id].batch == batch_number && batch_open)
      error($sformatf("leaf-done for leaf %0d before its pair could start", leaf));
    retire_through(lane, id);
    if (done_previous_lane >= 0 && done_previous_lane != lane && core_cycle - done_previous_cycle <= 2)
      done_close++;
    done_previous_cycle = core_cycle;
    done_previous_lane = lane;
    if (read_after_done) begin
      void'(exp_post(1'b0, int'(leaf), TERMS - 1));
      void'(exp_post(1'b0, int'(leaf), 0));
    end
    if (timing_capture) begin
      leaf_done_time[lane].push_back(core_cycle);
      leaf_done_position[lane].push_back(records[id].position);
    end
  endfunction

  // UNMODELLED TRAFFIC
  // Only M2P records are taken raw, so that each owes exactly one potential.
  function automatic void raw_accept(logic [127:0] data);
    if (ctrl_register[1:0] != 2'(MODE_M2P))
      error("bench: a record was taken raw outside M2P");
    count_records++;
    last_accept_cycle = core_cycle;
    outstanding++;
    if (data[105]) begin
      batch_end_waiting = 1'b1;
      ended_busy = 1'b1;
    end
  endfunction

  function automatic void raw_take_potential(logic [63:0] data);
    raw_potentials.push_back(data);
    count_potentials++;
    count_finished++;
    if (outstanding > 0)
      outstanding--;
    else
      error($sformatf("pot_ transfer with no record due (pot_data %h)", data));
  endfunction

  // EXPANSION PORT MODEL

  typedef struct {
    int id;
    bit write;
    logic [12:0] address;
    logic [63:0] data;
  } exp_request_t;

  exp_request_t exp_queue [$];
  int exp_next_id = 0;
  logic [63:0] exp_results [int];
  bit exp_completed [int];
  bit exp_in_progress = 1'b0;
  bit exp_current_write = 1'b0;
  int exp_current_id = 0;
  int exp_current_word = 0;
  longint exp_accept_cycle = 0;
  bit exp_rsp_ready_held = 1'b1;
  bit exp_response_seen = 1'b0;
  logic [63:0] exp_legal [$];
  bit exp_legal_known = 1'b0;
  logic [63:0] exp_write_old [$];
  int exp_wait_read_max = 0;
  int exp_wait_write_max = 0;
  int exp_percent = 100;
  int rsp_ready_percent = 100;
  int pot_ready_percent = 100;
  int leaf_done_ready_percent = 100;
  int part_percent = 100;
  logic [127:0] part_queue [$];

  function automatic void accept_request(exp_request_t request);
    int index;
    index = port_word_index(request.address);
    if (exp_in_progress)
      error("exp_req accepted while another request is in progress");
    exp_in_progress = 1'b1;
    exp_current_write = request.write;
    exp_current_id = request.id;
    exp_current_word = index;
    exp_accept_cycle = core_cycle;
    exp_rsp_ready_held = 1'b1;
    exp_response_seen = 1'b0;
    if (request.write) begin
      word_values(index, 1'b1, exp_write_old);
      word_port_write(index, request.data);
    end else begin
      word_values(index, 1'b0, exp_legal);
      exp_legal_known = bank_known[index];
    end
  endfunction

  function automatic void take_response(logic [63:0] data);
    bit legal;
    string choices;
    if (!exp_in_progress || exp_current_write) begin
      error($sformatf("exp_rsp transfer with no read in progress (data %h)", data));
      return;
    end
    legal = !exp_legal_known;
    choices = "";
    foreach (exp_legal[i]) begin
      if (exp_legal[i] === data)
        legal = 1'b1;
      choices = {choices, $sformatf(" %h", exp_legal[i])};
    end
    if (!legal)
      error($sformatf("expansion read of %s: expected%s, seen %h", word_name(exp_current_word), choices, data));
    word_resolve(exp_current_word, data);
    exp_results[exp_current_id] = data;
    exp_completed[exp_current_id] = 1'b1;
    exp_in_progress = 1'b0;
  endfunction

  // CORE RESET EFFECTS

  function automatic void core_reset_acted();
    int words [$];
    foreach (pending_words[index])
      words.push_back(index);
    foreach (words[i])
      word_collapse(words[i]);
    if (exp_in_progress && exp_current_write) begin
      foreach (exp_write_old[i])
        add_value(bank_chain[exp_current_word][0].values, exp_write_old[i]);
    end
    if (exp_in_progress)
      exp_completed[exp_current_id] = 1'b1;
    exp_in_progress = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      foreach (lane_p2m_pending[l][i])
        if (lane_p2m_pending[l][i] == lane_shared_pair_next[l])
          shared_pair_cuts++;
      lane_shared_pair_next[l] = -1;
      expected_potentials[l].delete();
      expected_leaf_done[l].delete();
      lane_p2m_pending[l].delete();
      lane_batch_count[l] = 0;
      lane_open_record[l] = -1;
    end
    index_to_record.delete();
    outstanding = 0;
    batch_open = 1'b0;
    batch_end_waiting = 1'b0;
    ended_busy = 1'b0;
    count_records = 0;
    count_potentials = 0;
    count_finished = 0;
    count_saturating = 0;
    backpressure_cycles = 0;
    irq_possible = 3'b111;
    mode_known = 1'b0;
    cfg_zero_seen = 1'b0;
    idle_mode_sure = ctrl_register[1:0] == 2'd0 || ctrl_register[1:0] == 2'd3;
    core_reset_time = $realtime;
    core_resets++;
  endfunction

  // CORE SIDE: CHECKS, TRANSFERS AND DRIVERS

  logic previous_pot_valid = 1'b0;
  logic previous_pot_ready = 1'b0;
  logic [63:0] previous_pot_data = '0;
  logic previous_done_valid = 1'b0;
  logic previous_done_ready = 1'b0;
  logic [6:0] previous_done_leaf = '0;
  logic previous_rsp_valid = 1'b0;
  logic previous_rsp_ready = 1'b0;
  logic [63:0] previous_rsp_data = '0;
  bit previous_unsettled = 1'b1;
  logic [256:0] tbus_history [4];
  int tbus_filled = 0;
  int tbus_checked = 0;

  always @(posedge clk_core) begin : core_side
    bit in_reset;
    bit unsettled;
    bit settled;
    int wait_cycles;
    exp_request_t request;

    in_reset = core_held;
    unsettled = core_unsettled;
    settled = checks_on && !unsettled && !previous_unsettled;

    // through bus, in every cycle and in reset too
    if (tbus_filled >= 3) begin
      if ({tbus_out_valid, tbus_out_data} !== tbus_history[2]) begin
        error($sformatf("tbus_out is not tbus_in of two cycles before (valid %b, expected %b)", tbus_out_valid,
                        tbus_history[2][256]));
      end
      tbus_checked++;
    end

    if (in_reset && checks_on) begin
      if (part_ready !== 1'b0)
        error("part_ready is high while the core is in reset");
      if (exp_req_ready !== 1'b0)
        error("exp_req_ready is high while the core is in reset");
      if (pot_valid !== 1'b0)
        error("pot_valid is high while the core is in reset");
      if (leaf_done_valid !== 1'b0)
        error("leaf_done_valid is high while the core is in reset");
      if (exp_rsp_valid !== 1'b0)
        error("exp_rsp_valid is high while the core is in reset");
    end

    if (settled) begin
      if ($isunknown({part_ready, pot_valid, leaf_done_valid, exp_req_ready, exp_rsp_valid}))
        error("a core handshake output is unknown");
      if (previous_pot_valid && !previous_pot_ready && (pot_valid !== 1'b1 || pot_data !== previous_pot_data))
        error("pot_valid or pot_data changed before the transfer");
      if (previous_done_valid && !previous_done_ready &&
          (leaf_done_valid !== 1'b1 || leaf_done_leaf !== previous_done_leaf))
        error("leaf_done_valid or leaf_done_leaf changed before the transfer");
      if (previous_rsp_valid && !previous_rsp_ready && (exp_rsp_valid !== 1'b1 || exp_rsp_data !== previous_rsp_data))
        error("exp_rsp_valid or exp_rsp_data changed before the transfer");
      if (idle_mode_sure && part_ready === 1'b1)
        error("part_ready is high while the configuration in force is idle");
      if (pot_valid === 1'b1 && index_to_record.size() == 0 && !raw_capture)
        error($sformatf("pot_valid is high with no potential due (pot_data %h)", pot_data));
      if (leaf_done_valid === 1'b1 && outstanding == index_to_record.size())
        error($sformatf("leaf_done_valid is high with no leaf-done due (leaf %0d)", leaf_done_leaf));
      if (exp_rsp_valid === 1'b1 && !(exp_in_progress && !exp_current_write))
        error("exp_rsp_valid is high with no read in progress");
    end

    // transfers
    if (part_valid && part_ready === 1'b1) begin
      if (in_reset)
        error("part_ transfer while the core is in reset");
      if (raw_capture)
        raw_accept(part_data);
      else if (checks_on)
        accept_record(part_data);
      void'(part_queue.pop_front());
    end

    if (exp_in_progress && !exp_response_seen && settled) begin
      wait_cycles = int'(core_cycle - exp_accept_cycle) - 1;
      if (exp_current_write) begin
        if (exp_req_ready === 1'b1) begin
          if (wait_cycles < 1)
            error("exp_req_ready stayed high after a write was accepted");
          if (wait_cycles > exp_wait_write_max)
            exp_wait_write_max = wait_cycles;
          exp_completed[exp_current_id] = 1'b1;
          exp_in_progress = 1'b0;
        end else if (wait_cycles >= EXP_LIMIT) begin
          error($sformatf("exp_req_ready not high again %0d cycles after the write of %s was accepted", EXP_LIMIT,
                          word_name(exp_current_word)));
          exp_completed[exp_current_id] = 1'b1;
          exp_in_progress = 1'b0;
        end
      end else begin
        if (exp_req_ready === 1'b1)
          error("exp_req_ready is high while a read waits for its response");
        if (exp_rsp_valid === 1'b1) begin
          exp_response_seen = 1'b1;
          if (exp_rsp_ready_held && wait_cycles > exp_wait_read_max)
            exp_wait_read_max = wait_cycles;
        end else if (exp_rsp_ready_held && wait_cycles >= EXP_LIMIT) begin
          error($sformatf("exp_rsp_valid not high %0d cycles after the read of %s was accepted at %0.3f ns", EXP_LIMIT,
                          word_name(exp_current_word), $realtime - (wait_cycles + 1) * core_period));
          exp_response_seen = 1'b1;
        end
        if (!exp_rsp_ready)
          exp_rsp_ready_held = 1'b0;
      end
    end else if (exp_in_progress && !exp_current_write && exp_req_ready === 1'b1 && settled) begin
      error("exp_req_ready is high while a read response waits");
    end

    if (exp_rsp_valid === 1'b1 && exp_rsp_ready) begin
      if (in_reset)
        error("exp_rsp_ transfer while the core is in reset");
      if (checks_on)
        take_response(exp_rsp_data);
    end

    if (exp_req_valid && exp_req_ready === 1'b1) begin
      if (in_reset)
        error("exp_req_ transfer while the core is in reset");
      request = exp_queue.pop_front();
      if (checks_on && !raw_capture)
        accept_request(request);
    end

    if (pot_valid === 1'b1 && pot_ready) begin
      if (in_reset)
        error("pot_ transfer while the core is in reset");
      if (raw_capture)
        raw_take_potential(pot_data);
      else if (checks_on)
        take_potential(pot_data);
    end

    if (leaf_done_valid === 1'b1 && leaf_done_ready) begin
      if (in_reset)
        error("leaf_done_ transfer while the core is in reset");
      if (checks_on)
        take_leaf_done(leaf_done_leaf);
    end

    if (checks_on && (!pot_ready || !leaf_done_ready))
      backpressure_cycles++;

    if (outstanding == 0)
      ended_busy = 1'b0;
    if (batch_end_waiting && outstanding == 0) begin
      batch_end_waiting = 1'b0;
      irq_possible[IRQ_BATCH_DONE] = 1'b1;
    end

    // activity seen by STATUS
    if (outstanding > 0) begin
      if (!core_busy)
        core_busy_since = $realtime;
      core_busy = 1'b1;
    end else begin
      core_busy = 1'b0;
      cfg_busy_since_write = 1'b0;
    end
    if (outstanding == 0 && !batch_open && lane_pending_total() == 0 && !part_valid && !exp_in_progress) begin
      if (!core_idle)
        core_idle_since = $realtime;
      core_idle = 1'b1;
    end else begin
      core_idle = 1'b0;
    end

    previous_pot_valid = pot_valid === 1'b1;
    previous_pot_ready = pot_ready;
    previous_pot_data = pot_data;
    previous_done_valid = leaf_done_valid === 1'b1;
    previous_done_ready = leaf_done_ready;
    previous_done_leaf = leaf_done_leaf;
    previous_rsp_valid = exp_rsp_valid === 1'b1;
    previous_rsp_ready = exp_rsp_ready;
    previous_rsp_data = exp_rsp_data;
    previous_unsettled = unsettled;

    // reset sequencing
    if (!rst_core_n) begin
      if (core_fall_edges < 1000)
        core_fall_edges++;
      core_rise_edges = 0;
      if (core_fall_edges == 2)
        core_reset_acted();
    end else begin
      if (core_rise_edges < 1000)
        core_rise_edges++;
      core_fall_edges = 0;
    end
    core_held = (!rst_core_n && core_fall_edges >= 2) || (rst_core_n && core_rise_edges <= 4);
    core_unsettled = !rst_core_n || core_rise_edges <= 5;

    // drivers
    tbus_history[3] = tbus_history[2];
    tbus_history[2] = tbus_history[1];
    tbus_history[1] = tbus_history[0];
    tbus_history[0] = {noise_percent(50), noise32(), noise32(), noise32(), noise32(), noise32(), noise32(), noise32(),
                       noise32()};
    tbus_in_valid <= tbus_history[0][256];
    tbus_in_data <= tbus_history[0][255:0];
    if (tbus_filled < 3)
      tbus_filled++;

    if (part_queue.size() > 0 && ((part_valid && !(part_ready === 1'b1)) || noise_percent(part_percent))) begin
      part_valid <= 1'b1;
      part_data <= part_queue[0];
    end else begin
      part_valid <= 1'b0;
    end

    if (exp_queue.size() > 0 && ((exp_req_valid && !(exp_req_ready === 1'b1)) || noise_percent(exp_percent))) begin
      exp_req_valid <= 1'b1;
      exp_req_write <= exp_queue[0].write;
      exp_req_addr <= exp_queue[0].address;
      exp_req_data <= exp_queue[0].data;
    end else begin
      exp_req_valid <= 1'b0;
    end

    pot_ready <= checks_on && noise_percent(pot_ready_percent);
    leaf_done_ready <= checks_on && noise_percent(leaf_done_ready_percent);
    exp_rsp_ready <= checks_on && noise_percent(rsp_ready_percent);

    if (checks_on && watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      $display("ERROR %0.3f ns: watchdog, the run passed %0d core cycles", $realtime, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    if (error_count > 0 && stop_cycle < 0)
      stop_cycle = core_cycle + 64;
    if (stop_cycle >= 0 && core_cycle >= stop_cycle) begin
      $display("BENCH FAIL");
      $finish;
    end
    core_cycle++;
  end

  function automatic int lane_pending_total();
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++)
      total += lane_p2m_pending[l].size();
    return total;
  endfunction

  // REGISTER MODEL

  typedef struct {
    int id;
    bit write;
    logic [12:0] address;
    logic [31:0] data;
    logic [2:0] size;
    longint address_cycle;
    realtime address_time;
    bit address_in_reset;
  } bus_request_t;

  bus_request_t bus_queue [$];
  bus_request_t bus_address_request;
  bus_request_t bus_data_request;
  bit bus_address_active = 1'b0;
  bit bus_data_active = 1'b0;
  int bus_next_id = 0;
  logic [31:0] bus_results [int];
  bit bus_completed [int];
  longint bus_completion_cycle [int];
  int held_address_phases = 0;
  int held_data_transfers = 0;
  longint fabric_acted_cycle = -1;
  logic [31:0] other_memory [16];
  int other_wait_max = 0;
  int other_count = 0;
  bit other_active = 1'b0;
  bit other_write = 1'b0;
  logic [3:0] other_word = '0;

  function automatic logic [31:0] ctrl_value(logic [31:0] data);
    logic [3:0] order;
    order = data[7:4] > 4'd8 ? 4'd8 : data[7:4];
    return {24'd0, order, 2'b00, data[1:0]};
  endfunction

  function automatic void history_window(longint first, longint last, ref longint history [HISTORY], output longint low,
                                         output longint high);
    low = history[int'(last % HISTORY)];
    high = low;
    for (longint c = first; c <= last; c++) begin
      if (c < 0 || last - c >= HISTORY)
        continue;
      if (history[int'(c % HISTORY)] < low)
        low = history[int'(c % HISTORY)];
      if (history[int'(c % HISTORY)] > high)
        high = history[int'(c % HISTORY)];
    end
  endfunction

  function automatic void check_counter(string name, logic [31:0] value, longint first, longint last,
                                        ref longint history [HISTORY], input bit zero_allowed);
    longint low;
    longint high;
    history_window(first, last, history, low, high);
    if (zero_allowed && value == 0)
      return;
    if (longint'(value) < low || longint'(value) > high)
      error($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endfunction

  function automatic void register_read(bus_request_t request, logic [31:0] value, longint completion);
    longint first;
    bit fresh;
    realtime window;
    logic [1:0] mode;
    first = request.address_cycle - COPY_AGE - 2;
    fresh = request.address_time >= fabric_fresh_time;
    window = (COPY_AGE + 2) * fabric_period + 4 * core_period;
    case (request.address[11:0])
      REG_ID:
        if (value !== ID_VALUE)
          error($sformatf("ID reads %h, expected %h", value, ID_VALUE));
      REG_CTRL:
        if (value !== ctrl_register)
          error($sformatf("CTRL reads %h, expected %h", value, ctrl_register));
      REG_SLOTS:
        if (value !== slots_register)
          error($sformatf("SLOTS reads %h, expected %h", value, slots_register));
      REG_STATUS: begin
        if (value[31:4] !== '0)
          error($sformatf("STATUS reserved bits read %h", value));
        if (cfg_written && cfg_busy_since_write && value[0] !== 1'b1)
          error("STATUS cfg_pending reads 0 while the core has been busy since the configuration write");
        if (cfg_zero_seen && value[0] !== 1'b0)
          error("STATUS cfg_pending reads 1 again with no configuration write since it read 0");
        if (value[0] === 1'b0 && cfg_written) begin
          cfg_written = 1'b0;
          cfg_zero_seen = 1'b1;
          mode_known = 1'b1;
          mode_known_time = $realtime;
        end
        if (fresh && core_busy && request.address_time - core_busy_since > window && value[1] !== 1'b1)
          error("STATUS busy reads 0 while results have been due for over 40 fabric cycles");
        if (fresh && core_idle && request.address_time - core_idle_since > window && value[1] !== 1'b0)
          error("STATUS busy reads 1 while the core has been idle for over 40 fabric cycles");
        mode = ctrl_register[1:0];
        if (fresh && mode_known && request.address_time - mode_known_time > window &&
            request.address_time - core_reset_time > window) begin
          if ((mode == 2'd0 || mode == 2'd3) ? !(value[3:2] == 2'd0 || value[3:2] == 2'd3) : value[3:2] !== mode)
            error($sformatf("STATUS mode in force reads %0d, expected %0d", value[3:2], mode));
        end
      end
      REG_IRQ_ENABLE:
        if (value !== {29'd0, irq_enable})
          error($sformatf("IRQ_ENABLE reads %h, expected %h", value, irq_enable));
      REG_IRQ_STATUS: begin
        if (value[31:3] !== '0)
          error($sformatf("IRQ_STATUS reserved bits read %h", value));
        if ((value[2:0] & ~irq_possible) != 0)
          error($sformatf("IRQ_STATUS reads %b with no event for bits %b", value[2:0], value[2:0] & ~irq_possible));
        if ((irq_certain & ~value[2:0]) != 0)
          error($sformatf("IRQ_STATUS reads %b, but bits %b were set and not cleared", value[2:0], irq_certain));
        irq_certain = irq_certain | value[2:0];
      end
      REG_RECORDS:
        check_counter("RECORDS", value, first, completion, history_records, !fresh);
      REG_INTERACTIONS: begin
        longint low;
        longint high;
        longint ignored;
        history_window(first, completion, history_finished, low, ignored);
        history_window(first, completion, history_records, ignored, high);
        if (!(!fresh && value == 0) && (longint'(value) < low || longint'(value) > high))
          error($sformatf("INTERACTIONS reads %0d, expected %0d to %0d", value, low, high));
      end
      REG_POTENTIALS:
        check_counter("POTENTIALS", value, first, completion, history_potentials, !fresh);
      REG_STALLS: begin
        longint low;
        longint high;
        history_window(first, completion, history_backpressure, low, high);
        if (high == 0 && value != 0)
          error($sformatf("STALLS reads %0d with no output stalled since the core reset", value));
      end
      REG_SATURATIONS: begin
        longint low;
        longint high;
        history_window(first, completion, history_saturating, low, high);
        if (high == 0 && value != 0)
          error($sformatf("SATURATIONS reads %0d with no saturating record since the core reset", value));
      end
      default:
        if (value !== '0)
          error($sformatf("unused address %h reads %h", request.address[11:0], value));
    endcase
  endfunction

  function automatic void register_write(bus_request_t request);
    logic [31:0] data;
    data = request.data;
    case (request.address[11:0])
      REG_CTRL: begin
        ctrl_register = ctrl_value(data);
        config_written();
        if (!(data[1:0] == 2'd0 || data[1:0] == 2'd3))
          idle_mode_sure = 1'b0;
      end
      REG_SLOTS: begin
        slots_register = {19'd0, data[12:8], 3'd0, data[4:0]};
        config_written();
      end
      REG_IRQ_ENABLE:
        irq_enable = data[2:0];
      REG_IRQ_STATUS: begin
        irq_certain = irq_certain & ~data[2:0];
        if (core_idle && $realtime - core_idle_since > (COPY_AGE + 4) * fabric_period)
          irq_possible = irq_possible & ~data[2:0];
      end
      default: ;
    endcase
  endfunction

  function automatic void config_written();
    config_writes++;
    cfg_written = 1'b1;
    cfg_write_time = $realtime;
    cfg_zero_seen = 1'b0;
    cfg_busy_since_write = outstanding > 0;
    mode_known = 1'b0;
  endfunction

  function automatic void fabric_reset_acted();
    ctrl_register = '0;
    slots_register = '0;
    irq_enable = '0;
    irq_certain = '0;
    irq_possible = 3'b111;
    cfg_written = 1'b0;
    cfg_zero_seen = 1'b0;
    mode_known = 1'b0;
    fabric_acted_cycle = fabric_cycle;
    fabric_resets++;
  endfunction

  function automatic void bus_complete(bus_request_t request, logic [31:0] value);
    longint completion;
    completion = fabric_cycle;
    bus_results[request.id] = value;
    bus_completed[request.id] = 1'b1;
    bus_completion_cycle[request.id] = completion;
    if (request.address[12]) begin
      if (!request.write && value !== other_memory[request.address[5:2]])
        error($sformatf("second slave reads %h, expected %h", value, other_memory[request.address[5:2]]));
      if (request.write)
        other_memory[request.address[5:2]] = request.data;
      return;
    end
    if (request.address_in_reset)
      held_address_phases++;
    else if (request.address_cycle <= fabric_acted_cycle && completion > fabric_acted_cycle)
      held_data_transfers++;
    if (request.write)
      register_write(request);
    else
      register_read(request, value, completion);
  endfunction

  // FABRIC SIDE: BUS MASTER, SECOND SLAVE AND CHECKS

  int hready_grace = 0;
  int irq_low_cycles = 0;
  int irq_high_cycles = 0;

  always @(posedge clk_fabric) begin : fabric_side
    bit in_reset;
    bit unsettled;
    bit presented;
    bus_request_t request;

    in_reset = fabric_held;
    unsettled = fabric_unsettled;

    if (in_reset && checks_on) begin
      if (ahb_hreadyout !== 1'b0)
        error("ahb_hreadyout is high while the fabric side is in reset");
      if (irq !== 1'b0)
        error("irq is high while the fabric side is in reset");
    end

    if (checks_on && ahb_hresp !== 1'b0)
      error("ahb_hresp is not OKAY");

    if (checks_on && !unsettled) begin
      if (ahb_hreadyout === 1'b1)
        hready_grace = HREADY_GRACE + 1;
      else if (hready_grace > HREADY_GRACE)
        error("ahb_hreadyout is low outside a reset");
      else if (hready_grace == HREADY_GRACE)
        error($sformatf("ahb_hreadyout still low %0d fabric cycles after the release", HREADY_GRACE));
      hready_grace++;
      if ((irq_enable & irq_possible) == 0)
        irq_low_cycles++;
      else
        irq_low_cycles = 0;
      if ((irq_enable & irq_certain) != 0)
        irq_high_cycles++;
      else
        irq_high_cycles = 0;
      if (irq_low_cycles > 3 && irq !== 1'b0)
        error("irq is high with no enabled IRQ_STATUS bit set");
      if (irq_high_cycles > 3 && irq !== 1'b1)
        error($sformatf("irq is low while IRQ_STATUS %b is set and enabled", irq_certain & irq_enable));
    end else begin
      hready_grace = 0;
      irq_low_cycles = 0;
      irq_high_cycles = 0;
    end

    // master and data-phase mux
    if (bus_ready === 1'b1) begin
      if (bus_data_active)
        bus_complete(bus_data_request, bus_rdata);
      if (bus_address_active) begin
        bus_address_request.address_cycle = fabric_cycle;
        bus_address_request.address_time = $realtime;
        bus_address_request.address_in_reset = in_reset && !bus_address_request.address[12];
      end
      bus_data_active = bus_address_active;
      bus_data_request = bus_address_request;
      data_phase_dut <= ~bus_address[12];
      if (bus_address_active)
        bus_wdata <= bus_address_request.data;

      presented = 1'b0;
      if (bus_queue.size() > 0) begin
        request = bus_queue.pop_front();
        bus_address_request = request;
        bus_address_active = 1'b1;
        bus_address <= request.address;
        bus_trans <= 2'b10;
        bus_write <= request.write;
        bus_size <= request.size;
        presented = 1'b1;
      end
      if (!presented) begin
        bus_address_active = 1'b0;
        bus_address <= OTHER_SLAVE;
        bus_trans <= 2'b00;
        bus_write <= 1'b0;
      end
    end

    // second slave
    if (bus_ready === 1'b1) begin
      if (bus_address[12] && bus_trans == 2'b10) begin
        other_active <= 1'b1;
        other_count = int'(noise32() % 32'(other_wait_max + 1));
        other_readyout <= other_count == 0;
        other_rdata <= other_memory[bus_address[5:2]];
      end else begin
        other_active <= 1'b0;
        other_readyout <= 1'b1;
      end
    end else if (!other_readyout) begin
      other_count--;
      if (other_count <= 0)
        other_readyout <= 1'b1;
    end

    history_records[int'(fabric_cycle % HISTORY)] = count_records;
    history_potentials[int'(fabric_cycle % HISTORY)] = count_potentials;
    history_finished[int'(fabric_cycle % HISTORY)] = count_finished;
    history_saturating[int'(fabric_cycle % HISTORY)] = count_saturating;
    history_backpressure[int'(fabric_cycle % HISTORY)] = backpressure_cycles;

    // reset sequencing
    if (!rst_fabric_n) begin
      if (fabric_fall_edges < 1000)
        fabric_fall_edges++;
      fabric_rise_edges = 0;
      if (fabric_fall_edges == 2)
        fabric_reset_acted();
    end else begin
      if (fabric_rise_edges < 1000)
        fabric_rise_edges++;
      fabric_fall_edges = 0;
      if (fabric_rise_edges == 6)
        fabric_fresh_time = $realtime + (COPY_AGE + 2) * fabric_period;
    end
    fabric_held = (!rst_fabric_n && fabric_fall_edges >= 2) || (rst_fabric_n && fabric_rise_edges <= 4);
    fabric_unsettled = !rst_fabric_n || fabric_rise_edges <= 5;
    fabric_cycle++;
  end

  // WAITING

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic fabric_wait(int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  // BUS ACCESS

  function automatic int bus_post(bit write, logic [12:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    bus_request_t request;
    request.id = bus_next_id++;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.address_cycle = 0;
    request.address_time = 0;
    request.address_in_reset = 1'b0;
    bus_queue.push_back(request);
    return request.id;
  endfunction

  task automatic bus_wait(int id);
    int cycles;
    cycles = 0;
    while (!bus_completed.exists(id)) begin
      @(negedge clk_fabric);
      cycles++;
      if (cycles > 2000) begin
        error("bench: AHB transfer did not complete");
        return;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] offset, logic [31:0] data, logic [2:0] size = 3'd2);
    bus_wait(bus_post(1'b1, {1'b0, offset}, data, size));
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] data);
    int id;
    id = bus_post(1'b0, {1'b0, offset}, '0);
    bus_wait(id);
    data = bus_results.exists(id) ? bus_results[id] : '0;
  endtask

  task automatic wait_config_applied();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        error("STATUS cfg_pending did not clear");
        return;
      end
    end while (status[0] !== 1'b0);
  endtask

  task automatic configure(int mode, int order, int p2m_base = 0, int m2p_base = 0);
    logic [31:0] slots;
    slots = {19'd0, 5'(m2p_base), 3'd0, 5'(p2m_base)};
    if (slots !== slots_register)
      reg_write(REG_SLOTS, slots);
    reg_write(REG_CTRL, {24'd0, 4'(order), 2'b00, 2'(mode)});
    wait_config_applied();
    if (mode == MODE_IDLE || mode == 3)
      idle_mode_sure = 1'b1;
  endtask

  // EXPANSION PORT ACCESS

  function automatic int port_leaf(int leaf, int base);
    return (base + leaf / LANES) * LANES + leaf % LANES;
  endfunction

  function automatic int exp_post(bit write, int leaf, int word, logic [63:0] data = '0);
    exp_request_t request;
    request.id = exp_next_id++;
    request.write = write;
    request.address = {7'(leaf), 6'(word)};
    request.data = data;
    exp_queue.push_back(request);
    return request.id;
  endfunction

  task automatic exp_wait_idle(int limit = 20000);
    int cycles;
    cycles = 0;
    while (exp_queue.size() > 0 || exp_in_progress || exp_req_valid) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit) begin
        error("bench: expansion port traffic did not drain");
        return;
      end
    end
  endtask

  task automatic exp_read(int leaf, int word, output logic [63:0] data);
    int id;
    int cycles;
    id = exp_post(1'b0, leaf, word);
    cycles = 0;
    while (!exp_completed.exists(id)) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 5000) begin
        error("bench: expansion read did not complete");
        break;
      end
    end
    data = exp_results.exists(id) ? exp_results[id] : '0;
  endtask

  task automatic clear_leaves(int leaves [$], int words = TERMS);
    foreach (leaves[i])
      for (int k = 0; k < words; k++)
        void'(exp_post(1'b1, leaves[i], k, '0));
    exp_wait_idle();
  endtask

  task automatic load_leaf(int leaf, int magnitude);
    logic [63:0] value;
    for (int k = 0; k < TERMS; k++) begin
      value[31:0] = 32'(random_range(-magnitude, magnitude));
      value[63:32] = 32'(random_range(-magnitude, magnitude));
      void'(exp_post(1'b1, leaf, k, value));
    end
  endtask

  task automatic check_leaves(int leaves [$], int words = TERMS);
    foreach (leaves[i])
      for (int k = 0; k < words; k++)
        void'(exp_post(1'b0, leaves[i], k));
    exp_wait_idle();
  endtask

  // RECORD TRAFFIC

  function automatic void send(logic [127:0] data);
    part_queue.push_back(data);
  endfunction

  task automatic wait_results(int limit = 60000);
    int cycles;
    cycles = 0;
    while (part_queue.size() > 0 || part_valid || outstanding > 0) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit) begin
        error($sformatf("results still due after %0d cycles: %0d records unsent, %0d results", limit, part_queue.size(),
                        outstanding));
        report_due();
        return;
      end
    end
  endtask

  function automatic void report_due();
    for (int l = 0; l < LANES; l++)
      $display("  lane %0d: %0d potentials and %0d leaf-done events due", l, expected_potentials[l].size(),
               expected_leaf_done[l].size());
  endfunction

  task automatic wait_batch_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_IRQ_STATUS, status);
      polls++;
      if (polls > 300) begin
        error("IRQ_STATUS batch_done was not set after the batch");
        return;
      end
    end while (status[IRQ_BATCH_DONE] !== 1'b1);
    reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_BATCH_DONE);
  endtask

  task automatic wait_irq_status(int position);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_IRQ_STATUS, status);
      polls++;
      if (polls > 300) begin
        error($sformatf("IRQ_STATUS bit %0d was not set after its event", position));
        return;
      end
    end while (status[position] !== 1'b1);
  endtask

  // Counters must equal the bench's own counts once the core has been quiet for 40 fabric cycles.
  task automatic check_counters();
    logic [31:0] value;
    fabric_wait(COPY_AGE + 8);
    reg_read(REG_RECORDS, value);
    if (value != 32'(count_records))
      error($sformatf("RECORDS reads %0d at rest, expected %0d", value, count_records));
    reg_read(REG_INTERACTIONS, value);
    if (value != 32'(count_records))
      error($sformatf("INTERACTIONS reads %0d at rest, expected %0d", value, count_records));
    reg_read(REG_POTENTIALS, value);
    if (value != 32'(count_potentials))
      error($sformatf("POTENTIALS reads %0d at rest, expected %0d", value, count_potentials));
    reg_read(REG_STALLS, value);
    reg_read(REG_SATURATIONS, value);
    if (count_saturating > 0 && value < 32'(count_saturating))
      error($sformatf("SATURATIONS reads %0d, expected at least %0d", value, count_saturating));
  endtask

  // RESETS

  // Reset edges are placed a little after a core falling edge, so that they never meet an edge of either clock.
  task automatic reset_edge_point();
    @(negedge clk_core);
    #(0.05 * core_period);
  endtask

  task automatic pulse_resets(bit core, bit fabric, real length = 0);
    real hold;
    hold = length > 0 ? length : reset_length;
    if (core)
      rst_core_n = 1'b0;
    if (fabric)
      rst_fabric_n = 1'b0;
    #(hold);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
  endtask

  task automatic wait_settled();
    while (core_unsettled || fabric_unsettled)
      @(negedge clk_core);
    core_wait(2);
  endtask

  // REFERENCE AGAINST THE GOLDEN CASES

  task automatic check_reference();
    logic [127:0] p2m_records [64];
    logic [63:0] p2m_words [64 * TERMS];
    logic [63:0] m2p_expansion [TERMS];
    logic [127:0] m2p_records [64];
    logic [39:0] m2p_potentials [64];
    term_t values [TERMS];
    record_t fields;
    bit near;
    bit saturated;
    longint potential;
    int mismatches;

    $readmemh("tests/cases/p2m_records.hex", p2m_records);
    $readmemh("tests/cases/p2m_words.hex", p2m_words);
    $readmemh("tests/cases/m2p_expansion.hex", m2p_expansion);
    $readmemh("tests/cases/m2p_records.hex", m2p_records);
    $readmemh("tests/cases/m2p_potentials.hex", m2p_potentials);
    mismatches = 0;
    for (int i = 0; i < 64; i++) begin
      fields = unpack_record(p2m_records[i]);
      saturated = 1'b0;
      harmonic_terms(longint'(fields.x), longint'(fields.y), longint'(fields.z), 1'b0, values, near, saturated);
      for (int k = 0; k < TERMS; k++)
        if (p2m_update('0, longint'(fields.q), values[k], saturated) !== p2m_words[i * TERMS + k])
          mismatches++;
    end
    for (int i = 0; i < 64; i++) begin
      fields = unpack_record(m2p_records[i]);
      saturated = 1'b0;
      harmonic_terms(longint'(fields.x), longint'(fields.y), longint'(fields.z), 1'b1, values, near, saturated);
      potential = near ? 0 : m2p_evaluate(m2p_expansion, values, ORDER, saturated);
      if (potential[39:0] !== m2p_potentials[i])
        mismatches++;
    end
    if (mismatches > 0)
      error($sformatf("bench: the reference differs from the golden cases in %0d values", mismatches));
    else
      $display("reference matches the golden cases: 64 P2M records (2880 words), 64 M2P potentials");
  endtask

  // STARTUP

  task automatic power_up();
    for (int i = 0; i < BANK_WORDS; i++)
      word_forget(i);
    for (int l = 0; l < LANES; l++) begin
      lane_batch_count[l] = 0;
      lane_open_record[l] = -1;
      lane_record_total[l] = 0;
      lane_shared_pair_next[l] = -1;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_records[i] = 0;
      history_potentials[i] = 0;
      history_finished[i] = 0;
      history_saturating[i] = 0;
      history_backpressure[i] = 0;
    end
    for (int i = 0; i < 16; i++)
      other_memory[i] = '0;
    for (int i = 0; i < 4; i++)
      tbus_history[i] = '0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(reset_length);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_settled();
    checks_on = 1'b1;
    idle_mode_sure = 1'b1;
    core_wait(4);
  endtask

  // WORKLOAD HELPERS

  // Leaves arrive grouped, in runs of at most 32 records of one lane that rotate over the lanes.
  task automatic send_leaves(int leaves [$], int sizes [$], bit batch_end);
    int chunk_leaf [LANE_QUEUES][$];
    int chunk_count [LANE_QUEUES][$];
    bit chunk_final [LANE_QUEUES][$];
    int remaining;
    int lane;
    int left;
    int count;
    int total;
    int sent;
    total = 0;
    foreach (leaves[i]) begin
      lane = leaves[i] % LANES;
      left = sizes[i];
      total += sizes[i];
      while (left > 0) begin
        count = left > 32 ? 32 : left;
        left -= count;
        chunk_leaf[lane].push_back(leaves[i]);
        chunk_count[lane].push_back(count);
        chunk_final[lane].push_back(left == 0);
      end
    end
    sent = 0;
    lane = 0;
    remaining = total;
    while (remaining > 0) begin
      if (chunk_leaf[lane].size() > 0) begin
        for (int r = 0; r < chunk_count[lane][0]; r++) begin
          sent++;
          send(random_record(chunk_leaf[lane][0], chunk_final[lane][0] && r == chunk_count[lane][0] - 1,
                             batch_end && sent == total));
        end
        remaining -= chunk_count[lane][0];
        void'(chunk_leaf[lane].pop_front());
        void'(chunk_count[lane].pop_front());
        void'(chunk_final[lane].pop_front());
      end
      lane = (lane + 1) % LANES;
    end
  endtask

  function automatic void clear_timing();
    for (int l = 0; l < LANES; l++) begin
      potential_time[l].delete();
      leaf_done_time[l].delete();
      leaf_done_position[l].delete();
    end
  endfunction

  // Steady state per lane: from the first pair's result to the last, so that the pipeline fill is left out.
  function automatic real lane_cycles(bit m2p);
    real worst;
    real cycles;
    int n;
    worst = 0;
    for (int l = 0; l < LANES; l++) begin
      if (m2p) begin
        n = potential_time[l].size();
        if (n < 4)
          continue;
        cycles = real'(potential_time[l][n - 1] - potential_time[l][1]) / real'(n - 2);
      end else begin
        n = leaf_done_time[l].size();
        if (n < 2 || leaf_done_position[l][n - 1] == leaf_done_position[l][0])
          continue;
        cycles = real'(leaf_done_time[l][n - 1] - leaf_done_time[l][0]) /
                 real'(leaf_done_position[l][n - 1] - leaf_done_position[l][0]);
      end
      $display("  lane %0d: %0.2f core cycles per interaction", l, cycles);
      if (cycles > worst)
        worst = cycles;
    end
    return worst;
  endfunction

  function automatic void range_leaves(ref int leaves [$], input int first, input int count);
    leaves.delete();
    for (int i = 0; i < count; i++)
      leaves.push_back(first + i);
  endfunction

  task automatic offer_while_idle(int cycles);
    int accepted;
    accepted = next_record_id;
    send(random_record(0, 1'b1, 1'b1));
    core_wait(cycles);
    if (next_record_id != accepted)
      error("a record was accepted while the configuration in force is idle");
  endtask

  task automatic arm_interrupts();
    fabric_wait(COPY_AGE + 8);
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // TEST: SUSTAINED WORKLOAD

  task automatic test_workload();
    int leaves [$];
    int sizes [$];
    int pattern [5] = '{32, 40, 24, 30, 18};
    real p2m_cycles;
    real m2p_cycles;

    range_leaves(leaves, 0, 20);
    foreach (leaves[i])
      sizes.push_back(pattern[(i / LANES + i) % 5]);

    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves(leaves);
    clear_timing();
    timing_capture = 1'b1;
    send_leaves(leaves, sizes, 1'b1);
    wait_results();
    timing_capture = 1'b0;
    p2m_cycles = lane_cycles(1'b0);
    check_leaves(leaves);
    wait_batch_done();
    check_counters();

    configure(MODE_M2P, 8);
    clear_timing();
    timing_capture = 1'b1;
    send_leaves(leaves, sizes, 1'b1);
    wait_results();
    timing_capture = 1'b0;
    m2p_cycles = lane_cycles(1'b1);
    wait_batch_done();
    check_counters();

    $display("FIGURE p2m_lane_cycles %0.2f", p2m_cycles);
    $display("FIGURE m2p_lane_cycles %0.2f", m2p_cycles);
  endtask

  // TEST: PAIRS AND ODD COUNTS

  task automatic test_pairs();
    int leaves [$];
    range_leaves(leaves, 0, 16);
    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves(leaves);

    // lane 0 pairs (0,0) (0,0) (4,4) (4); lane 1 (1,5) (9,9) (13); lane 2 (2); lane 3 (3,3) (7,11) (11)
    send(random_record(0, 0, 0));
    send(random_record(1, 1, 0));
    send(random_record(2, 1, 0));
    send(random_record(3, 0, 0));
    send(random_record(0, 0, 0));
    send(random_record(5, 1, 0));
    send(random_record(3, 1, 0));
    send(random_record(0, 0, 0));
    send(random_record(9, 0, 0));
    send(random_record(7, 1, 0));
    send(random_record(0, 1, 0));
    send(random_record(9, 1, 0));
    send(random_record(11, 0, 0));
    send(random_record(4, 0, 0));
    send(random_record(13, 1, 0));
    send(random_record(11, 1, 0));
    send(random_record(4, 0, 0));
    send(random_record(4, 1, 1));
    wait_results();
    check_leaves(leaves);
    wait_batch_done();
    check_counters();

    // back-to-back batches: a lone record per lane, then a single-record batch
    send(random_record(6, 1, 0));
    send(random_record(12, 1, 1));
    send(random_record(15, 1, 1));
    send(random_record(8, 1, 0));
    send(random_record(10, 1, 0));
    send(random_record(14, 1, 0));
    send(random_record(1, 1, 1));
    wait_results();
    check_leaves(leaves);
    wait_batch_done();

    // the mode change is applied only once every lone record has run
    configure(MODE_M2P, 8);
    for (int i = 0; i < 3; i++)
      send(random_record(0, 0, 0));
    send(random_record(1, 0, 0));
    send(random_record(2, 0, 0));
    send(random_record(6, 0, 0));
    for (int i = 0; i < 5; i++)
      send(random_record(3 + 4 * (i % 3), 0, 0));
    send(random_record(5, 0, 1));
    wait_results();
    wait_batch_done();
    check_counters();

    // the batch ends in lane 1 while lanes 0, 2 and 3 hold one record each
    configure(MODE_P2M, 5);
    send(random_record(0, 1, 0));
    send(random_record(2, 0, 0));
    send(random_record(3, 1, 0));
    send(random_record(2, 1, 0));
    send(random_record(6, 1, 0));
    send(random_record(1, 0, 0));
    send(random_record(1, 1, 1));
    wait_results();
    check_leaves(leaves);
    wait_batch_done();
    check_counters();
    configure(MODE_IDLE, 8);
    offer_while_idle(300);
    part_queue.delete();
    core_wait(2);
  endtask

  // Each access is aimed at the term window of its own word, one write and one read per bank, and the sweep moves
  // the aim over a whole bank period. Terms five apart are 20 cycles apart, which leaves the port time for a read.
  task automatic port_in_reservations();
    localparam int PHASES = 20;
    localparam int LEAD = 14;
    int lane_time [LANES];
    int words [8] = '{4, 9, 14, 19, 24, 29, 34, 39};
    int word;
    bit write;
    longint anchor;
    longint aim;

    for (int lane = 0; lane < LANES; lane++) begin
      clear_timing();
      timing_capture = 1'b1;
      send(random_record(lane, 0, 0));
      send(random_record(lane, 1, 1));
      while (part_queue.size() > 0 || part_valid)
        core_wait(1);
      anchor = last_accept_cycle;
      wait_results();
      timing_capture = 1'b0;
      lane_time[lane] = int'(leaf_done_time[lane][0] - anchor);
    end
    $display("pair from last record to leaf-done: %0d, %0d and %0d cycles in lanes 0 to 2", lane_time[0],
             lane_time[1], lane_time[2]);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int phase = 0; phase < 2 * PHASES; phase++) begin
        send(random_record(lane, 0, 0));
        send(random_record(lane, 1, 1));
        while (part_queue.size() > 0 || part_valid)
          @(negedge clk_core);
        anchor = last_accept_cycle;
        for (int i = 0; i < 8; i++) begin
          word = words[i];
          write = (i < 4) == (phase < PHASES);
          aim = anchor + lane_time[lane] - 4 * (TERMS - 1 - word) - LEAD + phase % PHASES;
          while (core_cycle < aim - 1)
            @(negedge clk_core);
          if (write)
            void'(exp_post(1'b1, lane, word, {random32() & 32'h00FF_FFFF, random32() & 32'h00FF_FFFF}));
          else
            void'(exp_post(1'b0, lane, word));
        end
        wait_results();
        exp_wait_idle();
      end
    end
    check_leaves('{0, 1, 2});
  endtask

  // TEST: EXPANSION PORT AGAINST P2M

  task automatic test_expansion();
    int leaves [$];
    int others [3] = '{8, 12, 16};
    int leaf;
    int word;
    int span;
    int half;
    int offset;
    int target [2];
    int lane_time [2];
    int word_for [2];
    logic [63:0] written [2];
    logic [63:0] value;
    longint anchor;
    int landed_after;
    int landed_before;

    leaves = '{0, 4, 8, 12, 16, 1, 2};
    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves(leaves, SLOT_WORDS);

    // drains and loads of lane 0 while it accumulates leaves 0 and 4
    for (int i = 0; i < 32; i++)
      send(random_record(0, i == 31, 0));
    for (int i = 0; i < 32; i++)
      send(random_record(4, i == 31, i == 31));
    exp_percent = 70;
    while (outstanding > 0 || part_queue.size() > 0) begin
      for (int i = 0; i < 8; i++) begin
        leaf = others[random_range(0, 2)];
        word = random_range(0, SLOT_WORDS - 1);
        case (random_range(0, 3))
          0: void'(exp_post(1'b1, leaf, word, {random32(), random32()}));
          1: void'(exp_post(1'b0, leaf, word));
          2: void'(exp_post(1'b0, random_range(0, 1) * 4, random_range(0, TERMS - 1)));
          default: void'(exp_post(1'b0, leaf, word));
        endcase
      end
      exp_wait_idle();
    end
    exp_percent = 100;
    wait_results();
    check_leaves('{0, 4, 8, 12, 16}, SLOT_WORDS);
    wait_batch_done();
    $display("expansion port beside P2M: longest read %0d cycles, longest write %0d cycles", exp_wait_read_max,
             exp_wait_write_max);

    // calibration pair in lanes 1 and 2
    clear_timing();
    timing_capture = 1'b1;
    send(random_record(1, 0, 0));
    send(random_record(2, 0, 0));
    send(random_record(1, 1, 0));
    send(random_record(2, 1, 1));
    while (part_queue.size() > 0 || part_valid)
      core_wait(1);
    anchor = last_accept_cycle;
    wait_results();
    timing_capture = 1'b0;
    lane_time[0] = int'(leaf_done_time[1][0] - anchor);
    lane_time[1] = int'(leaf_done_time[2][0] - anchor);
    span = (lane_time[0] > lane_time[1] ? lane_time[0] : lane_time[1]) + 4;
    half = (span + 1) / 2;
    $display("pair from last record to leaf-done: lane 1 %0d cycles, lane 2 %0d cycles", lane_time[0], lane_time[1]);
    check_leaves('{1, 2});

    // a port write to the word in accumulation at every cycle offset of the pair
    landed_after = 0;
    landed_before = 0;
    for (int step = 1; step <= half; step++) begin
      send(random_record(1, 0, 0));
      send(random_record(2, 0, 0));
      send(random_record(1, 1, 0));
      send(random_record(2, 1, 1));
      while (part_queue.size() > 0 || part_valid)
        @(negedge clk_core);
      anchor = last_accept_cycle;
      for (int lane = 0; lane < 2; lane++) begin
        target[lane] = lane == 0 ? step : step + half;
        offset = lane_time[lane] - target[lane];
        word_for[lane] = 44 - offset / 4;
        if (word_for[lane] < 0)
          word_for[lane] = 0;
        if (word_for[lane] > 44)
          word_for[lane] = 44;
      end
      for (int lane = 0; lane < 2; lane++) begin
        while (core_cycle < anchor + target[lane] - 1)
          @(negedge clk_core);
        written[lane] = {random32() & 32'h00FF_FFFF, random32() & 32'h00FF_FFFF};
        void'(exp_post(1'b1, lane + 1, word_for[lane], written[lane]));
        void'(exp_post(1'b0, lane + 1, word_for[lane]));
      end
      wait_results();
      exp_wait_idle();
      for (int lane = 0; lane < 2; lane++) begin
        exp_read(lane + 1, word_for[lane], value);
        if (value === written[lane])
          landed_after++;
        else
          landed_before++;
      end
    end
    $display("port writes during accumulation: %0d landed after the pair, %0d before it", landed_after, landed_before);
    if (landed_after == 0 || landed_before == 0)
      error("bench: the write sweep did not reach both outcomes");
    check_leaves('{1, 2});

    // port accesses in every cycle of the term windows, in each lane and bank
    clear_leaves('{0, 1, 2});
    port_in_reservations();
    check_counters();
    $display("expansion port: longest read %0d cycles, longest write %0d cycles (limit %0d)", exp_wait_read_max,
             exp_wait_write_max, EXP_LIMIT);
  endtask

  // TEST: BACK-PRESSURE

  task automatic test_backpressure();
    int leaves [$];
    logic [31:0] stalls_start;
    logic [31:0] stalls_end;
    longint held_cycles;
    int hold;

    range_leaves(leaves, 0, 8);
    configure(MODE_M2P, 8);
    arm_interrupts();
    foreach (leaves[i])
      load_leaf(leaves[i], 1 << 14);
    exp_wait_idle();

    // random pot_ready with expansion reads under random exp_rsp_ready
    pot_ready_percent = 35;
    rsp_ready_percent = 40;
    for (int i = 0; i < 80; i++)
      send(random_record(i % 8, 0, i == 79));
    check_leaves('{0, 1, 2, 3});
    wait_results(80000);
    rsp_ready_percent = 100;
    pot_ready_percent = 100;
    wait_batch_done();
    check_counters();

    // pot_ready held low: every lane stops and counts stall cycles
    reg_read(REG_STALLS, stalls_start);
    hold = 1500;
    held_cycles = backpressure_cycles;
    pot_ready_percent = 0;
    for (int i = 0; i < 32; i++)
      send(random_record(i % 4, 0, i == 31));
    core_wait(hold);
    pot_ready_percent = 100;
    held_cycles = backpressure_cycles - held_cycles;
    wait_results();
    wait_batch_done();
    check_counters();
    reg_read(REG_STALLS, stalls_end);
    $display("pot_ready low for %0d cycles: STALLS rose by %0d", held_cycles, stalls_end - stalls_start);
    if (stalls_end - stalls_start < 32'(LANES * (hold - 800)))
      error($sformatf("STALLS rose by %0d over a %0d-cycle stall of pot_, expected at least %0d",
                      stalls_end - stalls_start, hold, LANES * (hold - 800)));
    if (stalls_end - stalls_start > 32'(LANES * (held_cycles + 8)))
      error($sformatf("STALLS rose by %0d, more than %0d lanes for %0d stalled cycles",
                      stalls_end - stalls_start, LANES, held_cycles));

    // leaf-done back-pressure with a leaf per pair
    range_leaves(leaves, 0, 24);
    configure(MODE_P2M, 8);
    clear_leaves(leaves);
    leaf_done_ready_percent = 25;
    foreach (leaves[i]) begin
      send(random_record(leaves[i], 0, 0));
      send(random_record(leaves[i], 1, i == leaves.size() - 1));
    end
    wait_results(80000);
    leaf_done_ready_percent = 100;
    wait_batch_done();

    reg_read(REG_STALLS, stalls_start);
    held_cycles = backpressure_cycles;
    leaf_done_ready_percent = 0;
    foreach (leaves[i]) begin
      send(random_record(leaves[i], 0, 0));
      send(random_record(leaves[i], 1, i == leaves.size() - 1));
    end
    core_wait(hold);
    leaf_done_ready_percent = 100;
    held_cycles = backpressure_cycles - held_cycles;
    wait_results();
    wait_batch_done();
    check_counters();
    reg_read(REG_STALLS, stalls_end);
    $display("leaf_done_ready low for %0d cycles: STALLS rose by %0d", held_cycles, stalls_end - stalls_start);
    if (stalls_end - stalls_start < 32'(LANES * (hold - 800)))
      error($sformatf("STALLS rose by %0d over a %0d-cycle stall of leaf_done_, expected at least %0d",
                      stalls_end - stalls_start, hold, LANES * (hold - 800)));

    // drains under random exp_rsp_ready
    rsp_ready_percent = 30;
    check_leaves(leaves);
    rsp_ready_percent = 100;

    // a long stall carries STALLS past 16 bits
    reg_read(REG_STALLS, stalls_start);
    hold = 22000;
    held_cycles = backpressure_cycles;
    leaf_done_ready_percent = 0;
    foreach (leaves[i]) begin
      send(random_record(leaves[i], 0, 0));
      send(random_record(leaves[i], 1, i == leaves.size() - 1));
    end
    core_wait(hold);
    leaf_done_ready_percent = 100;
    held_cycles = backpressure_cycles - held_cycles;
    wait_results();
    wait_batch_done();
    check_counters();
    reg_read(REG_STALLS, stalls_end);
    $display("leaf_done_ready low for %0d cycles: STALLS rose from %0d to %0d", held_cycles, stalls_start, stalls_end);
    if (stalls_end - stalls_start < 32'(LANES * (hold - 800)) ||
        stalls_end - stalls_start > 32'(LANES * (held_cycles + 8)))
      error($sformatf("STALLS rose by %0d over a %0d-cycle stall, expected %0d to %0d", stalls_end - stalls_start, hold,
                      LANES * (hold - 800), LANES * (held_cycles + 8)));
    if (stalls_end[31:16] == 16'd0)
      error($sformatf("bench: STALLS reads %0d after the long stall and never carried into bit 16", stalls_end));
    check_leaves(leaves);
  endtask

  // TEST: CORNERS, ORDER AND MODE CHANGES

  task automatic test_corners();
    logic [127:0] golden_p2m [64];
    logic [63:0] golden_words [64 * TERMS];
    logic [63:0] golden_expansion [TERMS];
    logic [127:0] golden_m2p [64];
    longint extremes [3] = '{-131072, 131071, 0};
    longint point [3];
    logic [127:0] data;
    logic [63:0] value;
    logic [31:0] status;
    int leaves [$];
    int mismatches;

    $readmemh("tests/cases/p2m_records.hex", golden_p2m);
    $readmemh("tests/cases/p2m_words.hex", golden_words);
    $readmemh("tests/cases/m2p_expansion.hex", golden_expansion);
    $readmemh("tests/cases/m2p_records.hex", golden_m2p);

    // golden P2M records, each alone on a cleared leaf; three lanes hold 63 leaves
    range_leaves(leaves, 0, GOLDEN_LEAVES);
    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves(leaves);
    for (int i = 0; i < GOLDEN_LEAVES; i++) begin
      data = golden_p2m[i];
      data[104] = 1'b1;
      data[105] = i == GOLDEN_LEAVES - 1;
      send(data);
    end
    wait_results();
    mismatches = 0;
    for (int i = 0; i < GOLDEN_LEAVES; i++)
      for (int k = 0; k < TERMS; k++) begin
        exp_read(i, k, value);
        if (value !== golden_words[i * TERMS + k])
          mismatches++;
      end
    if (mismatches > 0)
      error($sformatf("%0d expansion words differ from the golden P2M cases", mismatches));
    wait_batch_done();
    check_counters();

    // golden M2P records on the golden expansion
    for (int k = 0; k < TERMS; k++)
      void'(exp_post(1'b1, 0, k, golden_expansion[k]));
    exp_wait_idle();
    configure(MODE_M2P, 8);
    for (int i = 0; i < 64; i++) begin
      data = golden_m2p[i];
      data[105] = i == 63;
      send(data);
    end
    wait_results();
    wait_batch_done();
    check_counters();

    // every sign combination at the edge of the domain, the axes and r = 0, in P2M
    range_leaves(leaves, 0, 8);
    configure(MODE_P2M, 8);
    clear_leaves(leaves);
    for (int i = 0; i < 27; i++) begin
      point[0] = extremes[i % 3];
      point[1] = extremes[(i / 3) % 3];
      point[2] = extremes[i / 9];
      send(make_record(point[0], point[1], point[2], i % 2 ? -131072 : 131071, i % 8, 0, 0));
    end
    send(make_record(0, 0, 0, 131071, 0, 0, 0));
    send(make_record(0, 0, 0, -131072, 0, 0, 0));
    for (int leaf = 0; leaf < 8; leaf++)
      send(make_record(65408, 3840, 1408, 65536, leaf, 1, leaf == 7));
    wait_results();
    check_leaves(leaves);
    wait_batch_done();

    // the same points in M2P, with r = 0 and the near boundary
    configure(MODE_M2P, 8);
    for (int i = 0; i < 27; i++) begin
      point[0] = extremes[i % 3];
      point[1] = extremes[(i / 3) % 3];
      point[2] = extremes[i / 9];
      send(make_record(point[0], point[1], point[2], 0, i % 8, 0, 0));
    end
    send(make_record(65408, 3840, 1408, 0, 1, 0, 0));
    send(make_record(65408, 3840, 1407, 0, 2, 0, 0));
    send(make_record(0, 0, 0, 0, 3, 0, 0));
    send(make_record(-40379, -6879, -22307, 0, 5, 0, 0));  // loop values saturate downward inside the radius
    send(make_record(-29499, -32446, -22788, 0, 6, 0, 0));
    send(make_record(-65408, -3840, -1408, 0, 4, 0, 1));
    wait_results();
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_NEAR] !== 1'b1)
      error("IRQ_STATUS near is not set after M2P records inside the smallest radius");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_NEAR);
    wait_batch_done();
    check_counters();

    // order masks terms in both modes, and an order above 8 is stored as 8
    configure(MODE_P2M, 3);
    for (int i = 0; i < 12; i++)
      send(random_record(i % 8, i >= 4, i == 11));
    wait_results();
    check_leaves(leaves);
    configure(MODE_M2P, 5);
    for (int i = 0; i < 10; i++)
      send(random_record(i % 8, 0, i == 9));
    wait_results();
    configure(MODE_M2P, 0);
    for (int i = 0; i < 6; i++)
      send(random_record(i % 8, 0, i == 5));
    wait_results();
    configure(MODE_P2M, 13);
    for (int i = 0; i < 8; i++)
      send(random_record(i, 1, i == 7));
    wait_results();
    check_leaves(leaves);

    // slot bases
    range_leaves(leaves, 28, 8);
    clear_leaves(leaves);
    configure(MODE_P2M, 8, 7, 0);
    for (int i = 0; i < 16; i++)
      send(random_record(i % 8, i >= 8, i == 15));
    wait_results();
    check_leaves(leaves);
    configure(MODE_M2P, 7, 0, 7);
    for (int i = 0; i < 12; i++)
      send(random_record(i % 8, 0, i == 11));
    wait_results();

    // mode 3 and mode 0 are idle, and a record offered then waits at the port
    configure(3, 8);
    offer_while_idle(200);
    configure(MODE_IDLE, 8);
    core_wait(200);
    configure(MODE_P2M, 8, 7, 0);
    wait_results();
    check_leaves(leaves);
    wait_batch_done();
    check_counters();
  endtask

  // TEST: CORE RESET ALONE

  int reset_done_fastest = 1000;
  int reset_done_slowest = 0;

  // The reset asserts 1 to 11 core cycles after the last bus access, so it moves over the status handshake half a
  // fabric cycle at a time, and at three points within the core cycle. Up to four core cycles are added to the
  // minimum length to move the release against the fabric clock. Reads posted just before the reset may still be
  // on the bus when it asserts.
  task automatic reset_batch_done(int round);
    logic [31:0] value;
    realtime release_time;
    realtime deadline;
    realtime posted;
    int latency;
    bit seen;

    for (int i = 0; i < round % 3; i++)
      void'(bus_post(1'b0, {1'b0, i ? REG_RECORDS : REG_STATUS}, '0));
    void'(bus_post(1'b0, {1'b0, REG_IRQ_STATUS}, '0));
    core_wait(1 + (5 * round) % 11);
    #((0.05 + 0.3 * (round % 3)) * core_period);
    pulse_resets(1'b1, 1'b0, reset_length + (round % 5) * core_period);
    release_time = $realtime;

    // The bit is due 40 fabric cycles after the event, which comes within two core cycles of the internal release.
    deadline = release_time + 8 * core_period + COPY_AGE * fabric_period;
    seen = 1'b0;
    do begin
      posted = $realtime;
      reg_read(REG_IRQ_STATUS, value);
      seen = value[IRQ_BATCH_DONE] === 1'b1;
    end while (!seen && posted <= deadline);
    if (!seen) begin
      error($sformatf("IRQ_STATUS batch_done not set within %0d fabric cycles of core reset %0d (released at %0.3f ns)",
                      COPY_AGE, round, release_time));
      return;
    end
    latency = int'((posted - release_time) / fabric_period);
    if (latency < reset_done_fastest)
      reset_done_fastest = latency;
    if (latency > reset_done_slowest)
      reset_done_slowest = latency;

    // a second event would set the bit within the copy age
    reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_BATCH_DONE);
    fabric_wait(COPY_AGE + 8);
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_BATCH_DONE] !== 1'b0)
      error($sformatf("IRQ_STATUS batch_done set again after core reset %0d with no further event", round));
  endtask

  task automatic test_core_reset();
    int leaves [$];
    int spare [4] = '{12, 13, 14, 15};
    logic [63:0] value;
    logic [31:0] status;

    range_leaves(leaves, 0, 12);
    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15});
    $display("core reset after %0d configuration writes", config_writes);

    // P2M in flight on every port
    leaf_done_ready_percent = 60;
    exp_percent = 60;
    send_leaves(leaves, '{16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16}, 1'b1);
    for (int i = 0; i < 40; i++)
      void'(exp_post(random_range(0, 1), spare[i % 4], random_range(0, TERMS - 1), {random32(), random32()}));
    core_wait(1500);
    reset_edge_point();
    pulse_resets(1'b1, 1'b0);
    for (int i = 0; i < 8; i++)
      void'(exp_post(1'b0, spare[i % 4], i));
    wait_settled();
    wait_results();
    exp_wait_idle();
    leaf_done_ready_percent = 100;
    exp_percent = 100;
    check_leaves('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15});
    wait_batch_done();
    check_counters();

    // M2P in flight, after an even number of writes
    configure(MODE_M2P, 8);
    $display("core reset after %0d configuration writes", config_writes);
    pot_ready_percent = 50;
    rsp_ready_percent = 50;
    for (int i = 0; i < 96; i++)
      send(random_record(i % 12, 0, i == 95));
    for (int i = 0; i < 30; i++)
      void'(exp_post(1'b0, random_range(0, 11), random_range(0, TERMS - 1)));
    core_wait(1200);
    reset_edge_point();
    pulse_resets(1'b1, 1'b0);
    wait_settled();
    wait_results();
    exp_wait_idle();
    pot_ready_percent = 100;
    rsp_ready_percent = 100;
    wait_batch_done();
    check_counters();
    reg_read(REG_STATUS, status);

    // an access in the first cycles after the reset ends, on part_ and exp_req_
    configure(MODE_P2M, 8);
    for (int delay = 0; delay < 10; delay++) begin
      reset_edge_point();
      pulse_resets(1'b1, 1'b0);
      core_wait(delay);
      void'(exp_post(1'b0, 13, delay));
      void'(exp_post(1'b1, 14, delay, {random32(), random32()}));
      send(random_record(delay % 12, 1, 1));
      wait_settled();
      wait_results();
      exp_wait_idle();
    end
    check_leaves('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 14});
    check_counters();

    // batch_done once after every core reset
    fabric_wait(COPY_AGE + 8);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_BATCH_DONE);
    for (int round = 0; round < 12; round++)
      reset_batch_done(round);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    $display("batch_done after %0d core resets alone: %0d to %0d fabric cycles from the port release", 12,
             reset_done_fastest, reset_done_slowest);
  endtask

  // TEST: FABRIC RESET ALONE

  task automatic fabric_reset_in_traffic();
    int leaves [$];
    int ids [$];
    logic [31:0] status;
    range_leaves(leaves, 0, 12);
    clear_leaves(leaves);
    $display("fabric reset after %0d configuration writes", config_writes);
    send_leaves(leaves, '{24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24}, 1'b1);
    for (int i = 0; i < 30; i++) begin
      ids.push_back(bus_post(1'b0, {1'b0, REG_RECORDS + 12'(4 * (i % 5))}, '0));
      ids.push_back(bus_post(1'b1, OTHER_SLAVE + 13'(4 * (i % 16)), random32()));
    end
    core_wait(1200);
    reset_edge_point();
    pulse_resets(1'b0, 1'b1);
    foreach (ids[i])
      bus_wait(ids[i]);
    wait_settled();
    wait_results();
    check_leaves(leaves);

    // the core returns to the default configuration once idle
    fabric_wait(150);
    idle_mode_sure = 1'b1;
    reg_read(REG_STATUS, status);
    if (status[3:2] != 2'd0 && status[3:2] != 2'd3)
      error($sformatf("STATUS mode in force reads %0d after a fabric reset, expected idle", status[3:2]));
    offer_while_idle(300);
    configure(MODE_P2M, 8);
    wait_results();
    check_leaves(leaves);
  endtask

  task automatic test_fabric_reset();
    int ids [$];
    logic [31:0] value;

    configure(MODE_P2M, 8);
    arm_interrupts();
    fabric_reset_in_traffic();

    reg_write(REG_SLOTS, 32'h0);
    configure(MODE_P2M, 8);
    fabric_reset_in_traffic();

    // the reset meets a sequence of transfers at every offset, so some address phases fall in it
    other_wait_max = 1;
    for (int offset = 0; offset < 28; offset++) begin
      @(negedge clk_fabric);
      ids.delete();
      ids.push_back(bus_post(1'b1, OTHER_SLAVE + 13'h4, random32()));
      ids.push_back(bus_post(1'b1, {1'b0, REG_IRQ_ENABLE}, 32'(offset % 8)));
      ids.push_back(bus_post(1'b0, {1'b0, REG_IRQ_ENABLE}, '0));
      ids.push_back(bus_post(1'b0, OTHER_SLAVE + 13'h4, '0));
      ids.push_back(bus_post(1'b1, {1'b0, REG_SLOTS}, 32'(offset)));
      ids.push_back(bus_post(1'b0, {1'b0, REG_SLOTS}, '0));
      ids.push_back(bus_post(1'b1, OTHER_SLAVE + 13'h8, random32()));
      ids.push_back(bus_post(1'b0, {1'b0, REG_ID}, '0));
      ids.push_back(bus_post(1'b1, {1'b0, REG_IRQ_ENABLE}, 32'(7 - offset % 8)));
      ids.push_back(bus_post(1'b0, OTHER_SLAVE + 13'h8, '0));
      ids.push_back(bus_post(1'b0, {1'b0, REG_SLOTS}, '0));
      ids.push_back(bus_post(1'b0, {1'b0, REG_IRQ_ENABLE}, '0));
      core_wait(offset / 2);
      if (offset % 2)
        #(core_period / 2.0);
      #(0.05 * core_period);
      pulse_resets(1'b0, 1'b1);
      foreach (ids[i])
        bus_wait(ids[i]);
      wait_settled();
      reg_read(REG_IRQ_ENABLE, value);
      reg_read(REG_SLOTS, value);
      reg_read(REG_CTRL, value);
    end
    other_wait_max = 0;
    $display("transfers held over a fabric reset: %0d with the address phase in it, %0d in the data phase",
             held_address_phases, held_data_transfers);
    if (held_address_phases == 0 || held_data_transfers == 0)
      error("bench: the fabric reset sweep did not hold both kinds of transfer");

    // the first transfer after the reset ends
    for (int delay = 0; delay < 8; delay++) begin
      reset_edge_point();
      pulse_resets(1'b0, 1'b1);
      fabric_wait(delay);
      reg_write(REG_IRQ_ENABLE, 32'(delay % 8));
      reg_read(REG_IRQ_ENABLE, value);
      reg_read(REG_ID, value);
      wait_settled();
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // TEST: BOTH RESETS, MINIMUM LENGTHS AND RESETS DURING A CONFIGURATION TRANSFER

  task automatic test_resets();
    int leaves [$];
    logic [31:0] status;
    int transfer;
    int mode;
    longint start;

    range_leaves(leaves, 0, 8);
    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves(leaves);

    // both resets together in mid-traffic
    send_leaves(leaves, '{20, 20, 20, 20, 20, 20, 20, 20}, 1'b1);
    core_wait(900);
    reset_edge_point();
    pulse_resets(1'b1, 1'b1);
    wait_settled();
    idle_mode_sure = 1'b1;
    core_wait(300);
    part_queue.delete();
    core_wait(4);
    check_leaves(leaves);
    check_counters();

    // each reset alone at its minimum length, at several phases
    for (int phase = 0; phase < 3; phase++) begin
      configure(MODE_P2M, 8);
      send_leaves('{0, 1, 2, 3}, '{6, 6, 6, 6}, 1'b1);
      core_wait(100 + 37 * phase);
      #(0.3 * phase * core_period);
      pulse_resets(1'b1, 1'b0);
      wait_settled();
      wait_results();
      reset_edge_point();
      #(0.3 * phase * core_period);
      pulse_resets(1'b0, 1'b1);
      wait_settled();
      fabric_wait(150);
      idle_mode_sure = 1'b1;
    end
    check_leaves(leaves);

    // measure one configuration transfer
    void'(exp_post(1'b1, 1, 0, 64'd0));
    load_leaf(1, 1 << 12);
    exp_wait_idle();
    start = fabric_cycle;
    configure(MODE_P2M, 8);
    transfer = int'(fabric_cycle - start);
    $display("configuration write to cfg_pending clear: %0d fabric cycles", transfer);

    // a reset in each cycle of a configuration transfer
    for (int offset = 0; offset < transfer + 4; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        mode = (offset + kind) % 2 ? MODE_M2P : MODE_P2M;
        reg_write(REG_CTRL, 32'(mode) | 32'h80);
        fabric_wait(offset);
        #(0.05 * core_period);
        pulse_resets(kind != 1, kind != 0);
        wait_settled();
        if (kind == 0) begin
          wait_config_applied();
          if (mode == MODE_P2M)
            send(random_record(0, 1, 1));
          else
            send(random_record(1, 0, 1));
          wait_results();
        end else begin
          fabric_wait(100);
          idle_mode_sure = 1'b1;
          reg_read(REG_STATUS, status);
          if (status[3:2] != 2'd0 && status[3:2] != 2'd3)
            error($sformatf("STATUS mode in force reads %0d after a fabric reset, expected idle", status[3:2]));
        end
      end
    end
    configure(MODE_P2M, 8);
    check_leaves('{0, 1});
  endtask

  // TEST: CONFIGURATION WHILE TRAFFIC IS PENDING

  task automatic test_config();
    int leaves [$];
    logic [31:0] status;
    int first;

    range_leaves(leaves, 0, 20);
    clear_leaves(leaves);
    arm_interrupts();

    // a mode write completes while records wait at the port
    for (int i = 0; i < 4; i++)
      send(random_record(i, 1, i == 3));
    core_wait(100);
    reg_write(REG_CTRL, MODE_P2M | 32'h80);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      error("STATUS cfg_pending is not set just after a CTRL write");
    wait_results();
    wait_config_applied();
    wait_batch_done();

    // a mode change requested while a batch runs is applied after its end
    for (int i = 0; i < 8; i++)
      load_leaf(8 + i, 1 << 13);
    exp_wait_idle();
    first = next_record_id;
    send_leaves('{0, 1, 2, 3}, '{20, 20, 20, 20}, 1'b0);
    while (next_record_id < first + 40)
      core_wait(1);
    reg_write(REG_SLOTS, 32'h0200);
    reg_write(REG_CTRL, MODE_M2P | 32'h60);
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        error("STATUS cfg_pending is clear while the running batch holds the write");
      fabric_wait(10);
    end
    send_leaves('{4, 5, 6, 7}, '{4, 4, 4, 4}, 1'b1);
    for (int i = 0; i < 24; i++)
      send(random_record(i % 8, 0, i == 23));
    wait_results();
    wait_config_applied();
    check_leaves('{0, 1, 2, 3, 4, 5, 6, 7});
    wait_batch_done();
    check_counters();

    // several writes in a row: the last one is in force
    reg_write(REG_CTRL, MODE_P2M | 32'h80);
    reg_write(REG_SLOTS, 32'h0003);
    reg_write(REG_CTRL, MODE_M2P | 32'h80);
    reg_write(REG_CTRL, MODE_P2M | 32'h40);
    wait_config_applied();
    for (int i = 0; i < 8; i++)
      send(random_record(i, 1, i == 7));
    wait_results();
    check_leaves('{12, 13, 14, 15, 16, 17, 18, 19});
    wait_batch_done();
    check_counters();

    // two writes in a row, the first at each cycle of a transfer in flight, with a record waiting at the port
    for (int phase = 0; phase < 16; phase++) begin
      configure(MODE_IDLE, 8, 3, 0);
      clear_leaves('{port_leaf(0, 3), port_leaf(0, 6)}, 4);
      send(random_record(0, 1, 1));
      core_wait(20);
      reg_write(REG_SLOTS, 32'h0003);
      fabric_wait(phase);
      records_barred = 1'b1;
      reg_write(REG_CTRL, MODE_P2M | 32'h80);
      reg_write(REG_SLOTS, 32'h0006);
      records_barred = 1'b0;
      wait_config_applied();
      wait_results();
      check_leaves('{port_leaf(0, 3), port_leaf(0, 6)}, 4);
    end
    wait_batch_done();
    check_counters();
  endtask

  // TEST: REGISTERS AND INTERRUPT

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unused [8] = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h100, 12'h800, 12'hFFC};
    int leaves [$];

    reg_read(REG_ID, value);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_read(REG_ID, value);
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_read(unused[i], value);
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_RECORDS, 32'hFFFF_FFFF);
    reg_write(REG_STALLS, 32'hFFFF_FFFF);
    reg_read(REG_RECORDS, value);
    reg_read(REG_STATUS, value);

    // read and write with reserved fields, order clamped to 8, narrow writes
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    reg_read(REG_IRQ_ENABLE, value);
    reg_write(REG_SLOTS, 32'hFFFF_FFFF);
    reg_read(REG_SLOTS, value);
    reg_write(REG_SLOTS, 32'h0000_0A05, 3'd0);
    reg_read(REG_SLOTS, value);
    reg_write(REG_CTRL, 32'hFFFF_FFF3);
    reg_read(REG_CTRL, value);
    wait_config_applied();
    idle_mode_sure = 1'b1;
    for (int order = 0; order < 16; order++) begin
      reg_write(REG_CTRL, 32'(order << 4), order % 2 ? 3'd1 : 3'd2);
      reg_read(REG_CTRL, value);
    end
    wait_config_applied();
    configure(MODE_IDLE, 8);
    offer_while_idle(100);
    part_queue.delete();
    core_wait(4);

    // batch_done raises irq and a write of one clears it
    range_leaves(leaves, 0, 8);
    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves(leaves);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    send(random_record(0, 1, 0));
    send(random_record(1, 1, 1));
    wait_results();
    wait_irq_status(IRQ_BATCH_DONE);
    fabric_wait(6);
    if (irq !== 1'b1)
      error("irq is low with batch_done set and enabled");
    reg_write(REG_IRQ_ENABLE, 32'h6);
    fabric_wait(6);
    if (irq !== 1'b0)
      error("irq is high with batch_done disabled");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_read(REG_IRQ_STATUS, value);
    fabric_wait(6);
    if (irq !== 1'b0)
      error("irq stays high after batch_done was cleared");

    // a saturating sum sets saturated and counts in SATURATIONS
    reg_write(REG_IRQ_ENABLE, 32'h2);
    void'(exp_post(1'b1, 2, 0, 64'h8000_0010_7FFF_FFF0));
    exp_wait_idle();
    send(make_record(0, 0, 0, 131071, 2, 1, 0));
    send(make_record(0, 0, 0, -131072, 6, 1, 1));
    wait_results();
    wait_irq_status(IRQ_SATURATED);
    fabric_wait(6);
    if (irq !== 1'b1)
      error("irq is low with saturated set and enabled");
    check_leaves('{2, 6});
    wait_batch_done();
    check_counters();
    reg_read(REG_SATURATIONS, value);
    if (value == 0)
      error("SATURATIONS reads 0 after a saturated sum");
    reg_write(REG_IRQ_STATUS, 32'h2);
    fabric_wait(6);
    if (irq !== 1'b0)
      error("irq stays high after saturated was cleared");

    // saturation in each lane, upward and downward, for both particles of a pair
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < TERMS; k++)
        void'(exp_post(1'b1, lane + 4, k, lane % 2 ? 64'h7FFF_FF00_8000_0100 : 64'h8000_0100_7FFF_FF00));
      exp_wait_idle();
      send(make_record(random_coordinate(), random_coordinate(), random_coordinate(), lane % 2 ? -131072 : 131071,
                       lane + 4, 0, 0));
      send(make_record(random_coordinate(), random_coordinate(), random_coordinate(), lane % 2 ? -131072 : 131071,
                       lane + 4, 1, 1));
      wait_results();
      wait_irq_status(IRQ_SATURATED);
      check_leaves('{lane + 4});
      wait_batch_done();
      fabric_wait(COPY_AGE + 8);
      reg_write(REG_IRQ_STATUS, 32'h2);
    end
    check_counters();

    // a potential that saturates, in each lane
    configure(MODE_M2P, 8);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < TERMS; k++)
        void'(exp_post(1'b1, lane + 4, k, lane % 2 ? 64'h8000_0000_7FFF_FFFF : 64'h7FFF_FFFF_8000_0000));
      exp_wait_idle();
      send(make_record(70000, lane % 2 ? -3000 : 3000, 2000, 0, lane + 4, 0, 1));
      wait_results();
      wait_irq_status(IRQ_SATURATED);
      wait_batch_done();
      fabric_wait(COPY_AGE + 8);
      reg_write(REG_IRQ_STATUS, 32'h2);
    end
    check_counters();

    // near in M2P
    reg_write(REG_IRQ_ENABLE, 32'h4);
    configure(MODE_M2P, 8);
    send(make_record(1000, -2000, 500, 0, 1, 0, 1));
    wait_results();
    wait_irq_status(IRQ_NEAR);
    fabric_wait(6);
    if (irq !== 1'b1)
      error("irq is low with near set and enabled");
    wait_batch_done();
    reg_write(REG_IRQ_STATUS, 32'h4);
    fabric_wait(6);
    if (irq !== 1'b0)
      error("irq stays high after near was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_counters();
  endtask

  // TEST: RECORDS PAST 16 BITS

  // The lanes take one record per 30 cycles together, so crossing 65,536 records takes about two
  // million core cycles. Zero records add nothing to their leaves and are only counted.
  task automatic test_records();
    localparam int BULK_PER_LANE = 21846;
    logic [31:0] value;

    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves('{0, 1, 2});
    watchdog_cycles = 2400000;

    bulk_records = 1'b1;
    for (int first = 0; first < BULK_PER_LANE; first += 32)
      for (int lane = 0; lane < LANES; lane++)
        for (int i = first; i < first + 32 && i < BULK_PER_LANE; i++)
          send(make_record(0, 0, 0, 0, lane, 0, 0));
    for (int lane = 0; lane < LANES; lane++)
      send(random_record(lane, 1, lane == LANES - 1));
    wait_results(2200000);
    bulk_records = 1'b0;

    check_leaves('{0, 1, 2});
    wait_batch_done();
    check_counters();
    reg_read(REG_RECORDS, value);
    $display("RECORDS reads %0d after %0d records, at %0d core cycles", value, count_records, core_cycle);
    if (count_records < 65536)
      error($sformatf("bench: only %0d records were sent, RECORDS never reached bit 16", count_records));
  endtask

  // TEST: TEST MODE

  // test_mode holds every SRAM chip enable low. Records taken while it is high are therefore not written
  // to the particle buffer, and their rows keep the records of the batch before, which the lane then
  // runs. The batch stays open until test_mode is low again, so that no row is read while it is high.
  task automatic test_test_mode();
    int earlier [$];
    int held_indices [$];
    logic [127:0] data;
    logic [63:0] kept;
    logic [63:0] value;
    logic [23:0] index;
    bit held;

    configure(MODE_M2P, 8);
    arm_interrupts();
    load_leaf(0, 1 << 13);
    exp_wait_idle();
    exp_read(0, 3, kept);

    // the second round fills the other buffer
    for (int round = 0; round < 2; round++) begin
      earlier.delete();
      held_indices.delete();
      for (int i = 0; i < 8; i++) begin
        earlier.push_back(next_record_id + i);
        send(random_record(0, 0, i == 7));
      end
      wait_results();
      send(random_record(0, 0, 1));
      wait_results();
      wait_batch_done();

      // six records and a port write under test_mode
      @(negedge clk_core);
      raw_potentials.delete();
      raw_capture = 1'b1;
      test_mode = 1'b1;
      for (int i = 0; i < 6; i++) begin
        held_indices.push_back(next_index);
        send(random_record(0, 0, 0));
      end
      void'(exp_post(1'b1, 0, 3, ~kept));
      while (part_queue.size() > 0 || part_valid)
        core_wait(1);
      exp_wait_idle();
      core_wait(8);
      test_mode = 1'b0;

      // the batch ends with a copy of the seventh earlier record under a new index
      data = records[earlier[6]].data;
      index = 24'(next_index);
      next_index++;
      data[103:80] = index;
      data[105] = 1'b1;
      send(data);
      wait_results();
      raw_capture = 1'b0;

      if (raw_potentials.size() != 7)
        error($sformatf("%0d potentials after seven records in round %0d", raw_potentials.size(), round));
      for (int i = 0; i < raw_potentials.size() && i < 7; i++) begin
        held = 1'b0;
        foreach (held_indices[j])
          if (held_indices[j] == int'(raw_potentials[i][63:40]))
            held = 1'b1;
        if (held) begin
          error($sformatf("potential of index %0d, a record taken while test_mode was high: the particle buffer was written",
                          raw_potentials[i][63:40]));
        end else if (i < 6 && raw_potentials[i] !== {records[earlier[i]].fields.index, records[earlier[i]].potential}) begin
          error($sformatf("potential %0d of round %0d: expected %h from the row's earlier record, seen %h", i, round,
                          {records[earlier[i]].fields.index, records[earlier[i]].potential}, raw_potentials[i]));
        end else if (i == 6 && raw_potentials[i] !== {index, records[earlier[6]].potential}) begin
          error($sformatf("potential of the closing record: expected %h, seen %h", {index, records[earlier[6]].potential},
                          raw_potentials[i]));
        end
      end
      wait_batch_done();

      exp_read(0, 3, value);
      if (value !== kept)
        error($sformatf("a port write under test_mode reached the expansion bank (word reads %h, expected %h)", value,
                        kept));
    end
    check_counters();
  endtask

  // TEST: LEAF-DONE EVENTS OF SEVERAL LANES

  // Every record ends its own leaf, so each pair raises two events, and each leaf is read back as soon
  // as its event is taken.
  task automatic test_leaf_done();
    int leaves [$];
    logic [31:0] value;

    range_leaves(leaves, 0, 48);
    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves(leaves);
    read_after_done = 1'b1;

    // every lane waits with two pairs of results, then all leave together
    leaf_done_ready_percent = 0;
    for (int i = 0; i < 24; i++)
      send(random_record(i, 1, i == 23));
    core_wait(1200);
    leaf_done_ready_percent = 100;
    wait_results();
    exp_wait_idle();
    wait_batch_done();

    // ready for single cycles
    leaf_done_ready_percent = 20;
    for (int i = 24; i < 48; i++)
      send(random_record(i, 1, i == 47));
    wait_results(80000);
    exp_wait_idle();
    leaf_done_ready_percent = 100;
    wait_batch_done();

    // ready held high, lanes started together
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 48; i++)
        send(random_record(i, 1, i == 47));
      wait_results();
      exp_wait_idle();
      wait_batch_done();
    end

    // no event in M2P, even for records with leaf_last set
    configure(MODE_M2P, 8);
    for (int i = 0; i < 12; i++)
      send(random_record(i, 1, i == 11));
    wait_results();
    wait_batch_done();

    read_after_done = 1'b0;
    check_leaves(leaves);
    check_counters();
    $display("leaf-done events of different lanes within two cycles of each other: %0d", done_close);
    if (done_close == 0)
      error("bench: no two lanes' events left within two cycles of each other");
  endtask

  // TEST: MERGE RATE

  // Ready is held low until every lane of the round has filled its output slots. Once it rises, the waiting
  // results must leave at the merge rate, and a lane with nothing to send must not cost a turn.
  task automatic check_drain(bit m2p, int expected, string name);
    longint times [$];
    for (int l = 0; l < LANES; l++) begin
      if (m2p)
        foreach (potential_time[l][i])
          times.push_back(potential_time[l][i]);
      else
        foreach (leaf_done_time[l][i])
          times.push_back(leaf_done_time[l][i]);
    end
    times.sort();
    if (times.size() != expected)
      error($sformatf("%s: %0d transfers after ready rose, expected %0d", name, times.size(), expected));
    for (int i = 1; i < times.size(); i++)
      if (times[i] - times[i - 1] > MERGE_GAP)
        error($sformatf("%s: transfer %0d follows the one before after %0d cycles, with results waiting", name, i,
                        times[i] - times[i - 1]));
  endtask

  task automatic drain_round(bit m2p, int leaves [$], string name);
    int pairs;
    pairs = (leaves.size() + 1) / 2;
    clear_timing();
    if (m2p)
      pot_ready_percent = 0;
    else
      leaf_done_ready_percent = 0;
    foreach (leaves[i])
      send(random_record(leaves[i], 1, i == leaves.size() - 1));
    while (part_queue.size() > 0 || part_valid)
      core_wait(1);
    core_wait(PAIR_CYCLES * (pairs + 2));
    timing_capture = 1'b1;
    pot_ready_percent = 100;
    leaf_done_ready_percent = 100;
    wait_results();
    timing_capture = 1'b0;
    check_drain(m2p, leaves.size(), name);
  endtask

  task automatic test_merge_rate();
    int leaves [$];

    range_leaves(leaves, 0, 18);
    configure(MODE_P2M, 8);
    clear_leaves(leaves);

    // lane 0 alone, three pairs
    drain_round(1'b0, '{0, 3, 6, 9, 12, 15}, "leaf-done of lane 0");
    wait_batch_done();

    // lanes 0 and 2, lane 1 empty
    drain_round(1'b0, '{0, 2, 3, 5, 6, 8, 9, 11}, "leaf-done of lanes 0 and 2");
    wait_batch_done();

    // every lane
    drain_round(1'b0, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, "leaf-done of every lane");
    wait_batch_done();
    check_leaves(leaves);

    for (int i = 0; i < 6; i++)
      load_leaf(i, 1 << 12);
    exp_wait_idle();
    configure(MODE_M2P, 8);
    drain_round(1'b1, '{0, 3, 0, 3, 0, 3}, "potentials of lane 0");
    wait_batch_done();
    drain_round(1'b1, '{0, 2, 3, 5, 0, 2, 3, 5}, "potentials of lanes 0 and 2");
    wait_batch_done();
    check_counters();
  endtask

  // TEST: CORE RESET AT THE END OF A PAIR

  // Each round places the core reset one cycle later across the last terms of every lane's second pair,
  // then every lane must run a pair of its own and the counters must agree. In the first sweep only
  // particle a of each pair ends its leaf, which gives one event per pair to time the reset from. In the
  // second sweep both records of the first pair end their leaf, so its second event arrives while the
  // second pair is running, and one more round cuts that pair halfway. The second pair's leaves are read
  // back in every round, so that the words left by a cut read-modify-write are judged and the model stays exact.
  task automatic pair_end_round(int leaves [$], int second [$], int offset, bit shared);
    int cycles;
    longint target;
    bit leaf_last;

    clear_timing();
    timing_capture = 1'b1;
    foreach (leaves[i]) begin
      leaf_last = leaves[i] % (2 * LANES) < LANES || (shared && leaves[i] < 2 * LANES);
      send(random_record(leaves[i], leaf_last, i == leaves.size() - 1));
    end
    cycles = 0;
    while (leaf_done_time[1].size() == 0 && cycles < 4 * PAIR_CYCLES) begin
      core_wait(1);
      cycles++;
    end
    timing_capture = 1'b0;
    if (leaf_done_time[1].size() == 0) begin
      error("no leaf-done event from lane 1 before the reset");
      return;
    end

    target = leaf_done_time[1][0] + PAIR_CYCLES + offset;
    while (core_cycle < target)
      @(negedge clk_core);
    #(0.05 * core_period);
    pulse_resets(1'b1, 1'b0);
    wait_settled();

    // one pair in every lane
    for (int i = 0; i < 2 * LANES; i++)
      send(random_record(i, 1, i == 2 * LANES - 1));
    wait_results(4000);
    wait_batch_done();
    check_leaves(second);
  endtask

  task automatic test_pair_end_reset();
    int leaves [$];
    int second [$];

    range_leaves(leaves, 0, 4 * LANES);
    range_leaves(second, 2 * LANES, 2 * LANES);
    configure(MODE_P2M, 8);
    clear_leaves(leaves);

    for (int offset = -12; offset <= 0; offset++)
      pair_end_round(leaves, second, offset, 1'b0);

    // both records of the first pair end their leaf
    pair_end_round(leaves, second, -PAIR_CYCLES / 2, 1'b1);
    for (int offset = -12; offset <= 0; offset++)
      pair_end_round(leaves, second, offset, 1'b1);

    check_leaves(leaves);
    check_counters();
    $display("second events of a retired pair with later records pending: %0d, cut by a core reset: %0d",
             shared_pair_events, shared_pair_cuts);
    if (shared_pair_cuts == 0)
      error("bench: no core reset cut a pair that followed a pair with two events");
  endtask

  // TEST: RECORDS IN AN OPEN BUFFER

  // Records of a batch stay in the filling buffer until its end arrives. The engine is busy meanwhile,
  // and a configuration written then waits for the batch. Each case runs once in each buffer.
  task automatic test_open_batch();
    logic [31:0] status;

    for (int i = 0; i < 4; i++)
      load_leaf(i, 1 << 12);
    exp_wait_idle();
    configure(MODE_M2P, 8);
    arm_interrupts();

    // busy with an M2P record held
    for (int buffer = 0; buffer < 2; buffer++) begin
      send(random_record(0, 0, 0));
      while (part_queue.size() > 0 || part_valid)
        core_wait(1);
      fabric_wait(COPY_AGE + 8);
      reg_read(REG_STATUS, status);
      if (status[1] !== 1'b1)
        error($sformatf("STATUS busy reads 0 with a record held in buffer %0d", buffer));
      send(random_record(1, 0, 1));
      wait_results();
      wait_batch_done();
    end

    // a mode change waits for the batch in the buffer
    clear_leaves('{0, 1, 2, 3});
    for (int buffer = 0; buffer < 2; buffer++) begin
      configure(MODE_P2M, 8);
      send(random_record(2 * buffer, 1, 0));
      while (part_queue.size() > 0 || part_valid)
        core_wait(1);
      reg_write(REG_CTRL, MODE_M2P | 32'h80);
      fabric_wait(COPY_AGE + 8);
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        error($sformatf("STATUS cfg_pending reads 0 with a batch open in buffer %0d", buffer));
      send(random_record(2 * buffer + 1, 1, 1));
      wait_results();
      wait_config_applied();
      wait_batch_done();
    end
    check_leaves('{0, 1, 2, 3});
    check_counters();
  endtask

  // TEST: P2M PAIR LAUNCHED BEHIND A LEAF-DONE STALL

  // Each round sends pairs of lane 0 with leaf_done_ready low, each record ending its own leaf, and
  // raises ready one cycle later than the round before. The last pair waits for a result entry, so
  // its launch walks across a whole pair period behind the last issue slot of the pair before it.
  // A calibration round held low until the lane stops gives the number of pairs that run unstalled.
  // The launch distance is read from the last pair's first event, against one pair period per pair
  // from the first event of the round.
  task automatic p2m_gap_round(int pairs, int rise, output longint first_event, output longint times [$]);
    int cycles;
    leaf_done_ready_percent = 0;
    clear_timing();
    timing_capture = 1'b1;
    for (int i = 0; i < 2 * pairs; i++)
      send(random_record(3 * i, 1, i == 2 * pairs - 1));

    // first event, held at the port
    cycles = 0;
    while (leaf_done_valid !== 1'b1 && cycles < 4 * PAIR_CYCLES) begin
      @(negedge clk_core);
      cycles++;
    end
    if (leaf_done_valid !== 1'b1)
      error($sformatf("no leaf-done event from lane 0 within %0d cycles of the round", 4 * PAIR_CYCLES));
    first_event = core_cycle;

    while (core_cycle < first_event + rise)
      @(negedge clk_core);
    leaf_done_ready_percent = 100;
    wait_results();
    timing_capture = 1'b0;
    times = leaf_done_time[0];
  endtask

  task automatic test_p2m_gap();
    localparam int CALIBRATION_PAIRS = 8;
    localparam int MARGIN = 20;
    localparam int CHECK_EVERY = 16;
    int leaves [$];
    longint times [$];
    longint first_event;
    int burst;
    int unstalled;
    int base;
    int points;
    int distance;
    int back_to_back;
    int one_cycle;
    int later;

    range_leaves(leaves, 0, 2 * CALIBRATION_PAIRS);
    foreach (leaves[i])
      leaves[i] = 3 * leaves[i];
    configure(MODE_P2M, 8);
    arm_interrupts();
    clear_leaves(leaves, SLOT_WORDS);
    foreach (leaves[i])
      load_leaf(leaves[i], 1 << 20);
    exp_wait_idle();

    // calibration round, held until the lane stops
    p2m_gap_round(CALIBRATION_PAIRS, (CALIBRATION_PAIRS + 2) * PAIR_CYCLES, first_event, times);
    burst = 1;
    while (burst < times.size() && times[burst] - times[burst - 1] < PAIR_CYCLES / 2)
      burst++;
    unstalled = burst / 2;
    $display("p2m_gap: %0d pairs ran before lane 0 stopped", unstalled);
    if (unstalled < 1 || unstalled >= CALIBRATION_PAIRS) begin
      error($sformatf("bench: lane 0 ran %0d of %0d pairs with leaf_done_ready low", unstalled, CALIBRATION_PAIRS));
      return;
    end
    check_leaves(leaves, SLOT_WORDS);
    while (leaves.size() > 2 * unstalled + 2)
      void'(leaves.pop_back());

    // sweep the rise of ready over a pair period ending past the stall
    points = 0;
    back_to_back = 0;
    one_cycle = 0;
    later = 0;
    base = (unstalled - 1) * PAIR_CYCLES;
    for (int offset = -PAIR_CYCLES - MARGIN; offset <= MARGIN; offset++) begin
      p2m_gap_round(unstalled + 1, base + offset, first_event, times);
      points++;
      distance = 0;
      if (times.size() == 2 * unstalled + 2) begin
        distance = int'(times[2 * unstalled] - first_event) - unstalled * PAIR_CYCLES;
        if (distance <= 0)
          back_to_back++;
        else if (distance == 1) begin
          one_cycle++;
          $display("p2m_gap: ready rose %0d cycles after the first event, the last pair launched one cycle late",
                   base + offset);
        end else begin
          later++;
        end
      end else begin
        error($sformatf("%0d leaf-done events from lane 0, expected %0d", times.size(), 2 * unstalled + 2));
      end
      if (points % CHECK_EVERY == 0 || distance == 1)
        check_leaves(leaves, SLOT_WORDS);
    end
    check_leaves(leaves, SLOT_WORDS);
    wait_batch_done();
    check_counters();

    $display("p2m_gap: %0d sweep points, last pair launched back to back in %0d, one cycle late in %0d, later in %0d",
             points, back_to_back, one_cycle, later);
    if (back_to_back == 0 || later == 0)
      error("bench: the sweep did not move the last pair from a back-to-back launch to a late one");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "pairs": test_pairs();
      "expansion": test_expansion();
      "backpressure": test_backpressure();
      "corners": test_corners();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "resets": test_resets();
      "config": test_config();
      "registers": test_registers();
      "records": test_records();
      "test_mode": test_test_mode();
      "leaf_done": test_leaf_done();
      "merge_rate": test_merge_rate();
      "pair_end_reset": test_pair_end_reset();
      "open_batch": test_open_batch();
      "p2m_gap": test_p2m_gap();
      default: error($sformatf("bench: unknown test %s", name));
    endcase
  endtask


  // MAIN

  initial begin : main
    int seed;
    int phase_ps;
    seed = 1;
    phase_ps = 400;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = random_state ^ 32'(seed * 32'h9E3779B1);
    noise_state = noise_state ^ 32'(seed * 32'h85EBCA6B);
    fabric_period = 2.0 * core_period;
    fabric_phase = core_period / 2.0 + (phase_ps % 600 + 25) * core_period / 1250.0;
    reset_length = 16.0 * core_period > 8.0 * fabric_period ? 16.0 * core_period : 8.0 * fabric_period;
    $display("test %s, seed %0d, core clock %0.3f ns, fabric clock %0.3f ns", test_name, seed, core_period,
             fabric_period);

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(fabric_phase);
        forever begin
          clk_fabric = 1'b1;
          #(fabric_period / 2.0);
          clk_fabric = 1'b0;
          #(fabric_period / 2.0);
        end
      end
    join_none

    check_reference();
    power_up();
    run_test(test_name);

    core_wait(20);
    if (error_count == 0 && tbus_checked == 0)
      error("bench: the through bus was never checked");
    $display("core cycles %0d, records %0d, exp wait read %0d write %0d, core resets %0d, fabric resets %0d",
             core_cycle, next_record_id, exp_wait_read_max, exp_wait_write_max, core_resets, fabric_resets);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
