// ============================================================================
// lane_netlist_tb.sv: step and lookup latency on a flat netlist
// ============================================================================

module lane_netlist_tb #(
  parameter int LANES       = 2,
  parameter int SCAN_CHAINS = 24
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES     = 8;
  localparam int CROSSING_CYCLES  = 25;
  localparam int SPARSE_CROSSINGS = 96;
  localparam int MIXED_CROSSINGS  = 48;
  localparam int DENSE_CROSSINGS  = 48;
  localparam int DRAIN_CROSSINGS  = 10;
  localparam int SEARCH_CYCLES    = 8;
  localparam int HISTORY          = 16;
  localparam int BANKS            = 14;
  localparam int REPORT_LIMIT     = 10;
  localparam int RESPONSE_LIMIT   = 200;
  localparam int LOOKUP_CYCLES    = 4;
  localparam int STEP_CYCLES      = 13;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                   clk = 1'b0;
  logic                   axi_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  logic [3:0]             stub_valid = '0;
  logic [127:0]           stub_data = '0;
  logic                   stub_xing = 1'b0;
  logic [3:0]             xchg_in_valid = '0;
  logic [127:0]           xchg_in_data = '0;
  logic                   xchg_in_xing = 1'b0;
  logic [3:0]             xchg_out_valid;
  logic [127:0]           xchg_out_data;
  logic                   xchg_out_xing;
  logic                   trk_valid;
  logic [63:0]            trk_data;
  logic                   vtx_valid;
  logic [47:0]            vtx_data;
  logic [15:0]            s_axi_awaddr = '0;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [31:0]            s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready = 1'b0;
  logic [15:0]            s_axi_araddr = '0;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mtf_refit dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .stub_valid     (stub_valid),
    .stub_data      (stub_data),
    .stub_xing      (stub_xing),
    .xchg_in_valid  (xchg_in_valid),
    .xchg_in_data   (xchg_in_data),
    .xchg_in_xing   (xchg_in_xing),
    .xchg_out_valid (xchg_out_valid),
    .xchg_out_data  (xchg_out_data),
    .xchg_out_xing  (xchg_out_xing),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .vtx_valid      (vtx_valid),
    .vtx_data       (vtx_data),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one assignment, so every axi_clk rising edge is
  // exactly a clk rising edge.
  always begin
    #0.5;
    {clk, axi_clk} = {1'b1, ~axi_clk};
    #0.5;
    clk = 1'b0;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Register probes
  // ==========================================================================

  // The include holds one wire per lane and register bit (NAME_qn, the QN
  // pin of the flop that keeps the RTL register's name) and the clock pin of
  // each lane return register (NAME_clock).
  `include "lane_probes.svh"

  // Every flop is an inverting one with the RTL register's value at D, so the
  // value is the complement of QN.
  wire [LANES-1:0][1:0]   stage_valid    = ~stage_valid_qn;
  wire [LANES-1:0][65:0]  state          = ~state_qn;
  wire [LANES-1:0][7:0]   req_coef_addr  = ~req_coef_addr_qn;
  wire [LANES-1:0][7:0]   req_gain_addr  = ~req_gain_addr_qn;
  wire [LANES-1:0][6:0]   req_own_addr   = ~req_own_addr_qn;
  wire [LANES-1:0][6:0]   req_nbr_addr   = ~req_nbr_addr_qn;
  wire [LANES-1:0][63:0]  return_coef    = ~return_coef_qn;
  wire [LANES-1:0][63:0]  return_gain    = ~return_gain_qn;
  wire [LANES-1:0][45:0]  return_own     = ~return_own_qn;
  wire [LANES-1:0][45:0]  return_nbr     = ~return_nbr_qn;
  wire [LANES-1:0]        lane_trk_valid = ~trk_valid_qn;
  wire [LANES-1:0][63:0]  lane_trk_word  = ~trk_word_qn;

  // state register fields: {x, a, k, step - 1, hits, quality, rank, slot}
  function automatic int state_step(int lane);
    return int'(state[lane][17:16]);
  endfunction

  function automatic int state_key(int lane);
    return (lane << 9) | int'({state[lane][3:0], state[lane][8:4]});
  endfunction

  // track word: quality [63:60], slot [59:56], rank [55:51]
  function automatic int track_key(int lane);
    return (lane << 9) | int'({lane_trk_word[lane][59:56], lane_trk_word[lane][55:51]});
  endfunction

  function automatic string key_text(int key);
    return $sformatf("slot %0d rank %0d", (key >> 5) & 15, key & 31);
  endfunction

  // ==========================================================================
  // Macro contents
  // ==========================================================================

  // Banks 0 to 3 coefficient steps 1 to 4, 4 to 7 gain steps 1 to 4, 8 to 10
  // own stations 1 to 3, 11 to 13 neighbor stations 1 to 3.
  function automatic logic [63:0] bank_word(int bank, int address);
    case (bank)
      0:       return dut.\u_coef_bank_1.u_ram .memory[address[7:0]];
      1:       return dut.\u_coef_bank_2.u_ram .memory[address[7:0]];
      2:       return dut.\u_coef_bank_3.u_ram .memory[address[7:0]];
      3:       return dut.\u_coef_bank_4.u_ram .memory[address[7:0]];
      4:       return dut.\u_gain_bank_1.u_ram .memory[address[7:0]];
      5:       return dut.\u_gain_bank_2.u_ram .memory[address[7:0]];
      6:       return dut.\u_gain_bank_3.u_ram .memory[address[7:0]];
      7:       return dut.\u_gain_bank_4.u_ram .memory[address[7:0]];
      8:       return dut.\u_stub_own_1.u_ram .memory[address[6:0]];
      9:       return dut.\u_stub_own_2.u_ram .memory[address[6:0]];
      10:      return dut.\u_stub_own_3.u_ram .memory[address[6:0]];
      11:      return dut.\u_stub_nbr_1.u_ram .memory[address[6:0]];
      12:      return dut.\u_stub_nbr_2.u_ram .memory[address[6:0]];
      13:      return dut.\u_stub_nbr_3.u_ram .memory[address[6:0]];
      default: return 'x;
    endcase
  endfunction

  function automatic string bank_name(int bank);
    if (bank < 4)
      return $sformatf("coef%0d", bank + 1);
    if (bank < 8)
      return $sformatf("gain%0d", bank - 3);
    if (bank < 11)
      return $sformatf("own%0d", bank - 7);
    return $sformatf("nbr%0d", bank - 10);
  endfunction

  // The lane keeps the present bit, bend and phi of both stubs of a word.
  function automatic logic [63:0] kept_stub_bits(logic [63:0] word);
    return {18'd0, word[63], word[53:32], word[31], word[21:0]};
  endfunction

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int errors;

  task automatic error(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR: %s", message);
  endtask

  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Inputs change half a clk cycle after an axi_clk rising edge, and the
  // handshakes are sampled half a clk cycle before the next one.
  task automatic after_axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic before_axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int waited;
    after_axi_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      before_axi_edge();
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < RESPONSE_LIMIT);
    after_axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do begin
      before_axi_edge();
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < RESPONSE_LIMIT);
    if (waited >= RESPONSE_LIMIT)
      $fatal(1, "LANE NETLIST CHECK FAIL: write of %h to %h got no response", data, address);
    if (s_axi_bresp !== 2'b00)
      $fatal(1, "LANE NETLIST CHECK FAIL: write of %h to %h answered %b", data, address, s_axi_bresp);
    after_axi_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    int waited;
    after_axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      before_axi_edge();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < RESPONSE_LIMIT);
    after_axi_edge();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      before_axi_edge();
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < RESPONSE_LIMIT);
    if (waited >= RESPONSE_LIMIT || s_axi_rresp !== 2'b00)
      $fatal(1, "LANE NETLIST CHECK FAIL: read of %h got no OKAY response", address);
    data = s_axi_rdata;
    after_axi_edge();
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [63:0] table_words [8][256];

  // Every word is random, so a returned word names its bank and address.
  task automatic load_tables();
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word++) begin
        table_words[bank][word] = {random_word(), random_word()};
        axi_write(16'h8000 | 16'(bank << 11) | 16'(word << 3), table_words[bank][word][31:0]);
        axi_write(16'h8004 | 16'(bank << 11) | 16'(word << 3), table_words[bank][word][63:32]);
      end
    end
  endtask

  task automatic check_tables();
    int wrong = 0;
    for (int bank = 0; bank < 8; bank++)
      for (int word = 0; word < 256; word++)
        if (bank_word(bank, word) !== table_words[bank][word]) begin
          wrong++;
          if (wrong == 1)
            error($sformatf("%s word %0d holds %h after loading %h",
                            bank_name(bank), word, bank_word(bank, word), table_words[bank][word]));
        end
    if (wrong > 0)
      error($sformatf("%0d table words differ from what was loaded", wrong));
  endtask

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // stub word: quality [25:22], bend [21:12], phi [11:0]
  function automatic logic [31:0] stub_word(int chamber);
    logic [8:0] phi_low;
    logic [9:0] bend;
    logic [3:0] quality;
    phi_low = 9'(random_word());
    bend = 10'(random_word());
    quality = 4'(random_word());
    return {6'd0, quality, bend, 3'(chamber), phi_low};
  endfunction

  // Stations 1 to 3 get two stubs in every chamber of every crossing, own
  // and neighbor, so every stub word that a lane reads is valid and random.
  // The station 4 stubs are the seeds.
  task automatic run_crossing(int own_seeds, int nbr_seeds);
    logic [31:0] own [4][16];
    logic [31:0] nbr [4][16];
    int          own_count [4];
    int          nbr_count [4];
    int          skew;

    for (int station = 0; station < 4; station++) begin
      own_count[station] = (station == 3) ? own_seeds : 16;
      nbr_count[station] = (station == 3) ? nbr_seeds : 16;
      for (int index = 0; index < 16; index++) begin
        own[station][index] = stub_word(index / 2);
        nbr[station][index] = stub_word(index / 2);
      end
    end
    skew = int'(random_word() % 9);

    for (int position = 0; position < CROSSING_CYCLES; position++) begin
      @(negedge clk);
      stub_xing = position == 0;
      xchg_in_xing = position == skew;
      for (int station = 0; station < 4; station++) begin
        stub_valid[station] = position < own_count[station];
        stub_data[32 * station +: 32] = (position < own_count[station]) ? own[station][position] : 32'd0;
        xchg_in_valid[station] = position >= skew && position - skew < nbr_count[station];
        xchg_in_data[32 * station +: 32] = xchg_in_valid[station] ? nbr[station][position - skew] : 32'd0;
      end
    end
  endtask

  // ==========================================================================
  // Candidates and steps
  // ==========================================================================

  typedef struct {
    int lane;
    int steps;
    int state_cycle [4];
    int track_cycle;
  } candidate_t;

  candidate_t candidates [int];
  int         finished;
  int         seeds [LANES];
  int         block_tracks;
  int         lookup_total;

  // step_min/max[lane][step], lookup_min/max[lane][bank]
  int step_min [LANES][4];
  int step_max [LANES][4];
  int step_count [LANES][4];
  int lookup_min [LANES][BANKS];
  int lookup_max [LANES][BANKS];
  int lookup_count [LANES][BANKS];
  int lookup_lost [LANES][BANKS];

  task automatic record_step(int lane, int step, int cycles, int key);
    if (step_count[lane][step] == 0 || cycles < step_min[lane][step])
      step_min[lane][step] = cycles;
    if (step_count[lane][step] == 0 || cycles > step_max[lane][step])
      step_max[lane][step] = cycles;
    step_count[lane][step]++;
    if (cycles != STEP_CYCLES)
      error($sformatf("lane %0d step %0d of %s took %0d cycles (cycle %0d)",
                      lane, step + 1, key_text(key), cycles, cycle));
  endtask

  // State register, edge 0 of a step: a seed starts a candidate, any other
  // step closes the one before it.
  task automatic state_loaded(int lane);
    int step;
    int key;
    candidate_t candidate;
    step = state_step(lane);
    key = state_key(lane);
    if (step == 0) begin
      if (candidates.exists(key) && candidates[key].track_cycle < 0)
        error($sformatf("lane %0d: seed %s in cycle %0d while a candidate of that name is in the loop",
                        lane, key_text(key), cycle));
      candidate.lane = lane;
      candidate.steps = 1;
      candidate.state_cycle[0] = cycle;
      candidate.track_cycle = -1;
      candidates[key] = candidate;
      seeds[lane]++;
      return;
    end
    if (!candidates.exists(key) || candidates[key].track_cycle >= 0 || candidates[key].steps != step) begin
      error($sformatf("lane %0d: step %0d of %s in the state register in cycle %0d follows no step %0d",
                      lane, step + 1, key_text(key), cycle, step));
      return;
    end
    record_step(lane, step - 1, cycle - candidates[key].state_cycle[step - 1], key);
    candidates[key].state_cycle[step] = cycle;
    candidates[key].steps++;
  endtask

  // Track register, edge 13 of step 4
  task automatic track_loaded(int lane);
    int key;
    key = track_key(lane);
    if (!candidates.exists(key) || candidates[key].track_cycle >= 0 || candidates[key].steps != 4) begin
      error($sformatf("lane %0d: track of %s in cycle %0d follows no step 4", lane, key_text(key), cycle));
      return;
    end
    record_step(lane, 3, cycle - candidates[key].state_cycle[3], key);
    candidates[key].track_cycle = cycle;
    finished++;
  endtask

  // ==========================================================================
  // Lookups
  // ==========================================================================

  typedef struct {
    int          lane;
    int          cycle;
    int          groups;
    int          banks [4];
    logic [63:0] expected [4];
  } lookup_t;

  lookup_t     lookups [$];
  logic [63:0] history [LANES][HISTORY][4];
  logic [3:0]  loaded [LANES][HISTORY];

  // A return register counts as loaded at an edge when its clock pin pulsed.
  always @(posedge clk) begin
    #0.25;
    for (int lane = 0; lane < LANES; lane++)
      loaded[lane][cycle % HISTORY] = {return_nbr_clock[lane], return_own_clock[lane],
                                       return_gain_clock[lane], return_coef_clock[lane]};
  end

  // The words are read from the macros when the lane request register is
  // loaded. Step s reads coefficient and gain bank s and the stub banks of
  // station 4 - s; step 4 reads no stub bank.
  function automatic lookup_t new_lookup(int lane, int step);
    lookup_t lookup;
    lookup.lane = lane;
    lookup.cycle = cycle;
    lookup.banks[0] = step;
    lookup.banks[1] = 4 + step;
    lookup.expected[0] = bank_word(lookup.banks[0], int'(req_coef_addr[lane]));
    lookup.expected[1] = bank_word(lookup.banks[1], int'(req_gain_addr[lane]));
    lookup.groups = 2;
    if (step < 3) begin
      lookup.banks[2] = 8 + (2 - step);
      lookup.banks[3] = 11 + (2 - step);
      lookup.expected[2] = kept_stub_bits(bank_word(lookup.banks[2], int'(req_own_addr[lane])));
      lookup.expected[3] = kept_stub_bits(bank_word(lookup.banks[3], int'(req_nbr_addr[lane])));
      lookup.groups = 4;
    end
    return lookup;
  endfunction

  // Cycles from the lane request register (loaded at edge t) to the lane
  // return register (loaded with the word at edge t + d)
  task automatic measure_lookup(lookup_t lookup);
    int found;
    int lane;
    int bank;
    int slot;
    lane = lookup.lane;
    for (int group = 0; group < lookup.groups; group++) begin
      bank = lookup.banks[group];
      found = 0;
      for (int d = 1; d <= SEARCH_CYCLES && found == 0; d++) begin
        slot = (lookup.cycle + d) % HISTORY;
        if (loaded[lane][slot][group] === 1'b1 && history[lane][slot][group] === lookup.expected[group])
          found = d;
      end
      if (found == 0) begin
        lookup_lost[lane][bank]++;
        lookup_total++;
        error($sformatf("lane %0d %s: word of the request in cycle %0d never returned",
                        lane, bank_name(bank), lookup.cycle));
        continue;
      end
      if (lookup_count[lane][bank] == 0 || found < lookup_min[lane][bank])
        lookup_min[lane][bank] = found;
      if (lookup_count[lane][bank] == 0 || found > lookup_max[lane][bank])
        lookup_max[lane][bank] = found;
      lookup_count[lane][bank]++;
      lookup_total++;
      if (found != LOOKUP_CYCLES)
        error($sformatf("lane %0d %s: request in cycle %0d returned in %0d cycles",
                        lane, bank_name(bank), lookup.cycle, found));
    end
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  logic [LANES-1:0] state_valid_before;
  int               step_before [LANES];
  bit               monitor_on = 1'b0;

  task automatic observe();
    for (int lane = 0; lane < LANES; lane++) begin
      history[lane][cycle % HISTORY][0] = return_coef[lane];
      history[lane][cycle % HISTORY][1] = return_gain[lane];
      history[lane][cycle % HISTORY][2] = 64'(return_own[lane]);
      history[lane][cycle % HISTORY][3] = 64'(return_nbr[lane]);

      if ($isunknown(stage_valid[lane]) || $isunknown(lane_trk_valid[lane]))
        error($sformatf("lane %0d: unknown valid bit in cycle %0d", lane, cycle));

      // request register, one edge after the state register
      if (stage_valid[lane][1] !== state_valid_before[lane])
        error($sformatf("lane %0d: request register valid %b in cycle %0d after state register valid %b",
                        lane, stage_valid[lane][1], cycle, state_valid_before[lane]));
      else if (stage_valid[lane][1] === 1'b1)
        lookups.push_back(new_lookup(lane, step_before[lane]));

      if (stage_valid[lane][0] === 1'b1)
        state_loaded(lane);
      if (lane_trk_valid[lane] === 1'b1)
        track_loaded(lane);

      state_valid_before[lane] = stage_valid[lane][0];
      step_before[lane] = state_step(lane);
    end

    if (trk_valid === 1'b1)
      block_tracks++;

    while (lookups.size() > 0 && lookups[0].cycle + SEARCH_CYCLES <= cycle)
      measure_lookup(lookups.pop_front());
  endtask

  always @(negedge clk) begin
    if (monitor_on)
      observe();
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // "lost" marks words that never reached the lane return register.
  function automatic string range_text(int low, int high, int count, int lost);
    string text;
    if (count == 0)
      return lost > 0 ? "lost" : "-";
    text = (low == high) ? $sformatf("%0d", low) : $sformatf("%0d-%0d", low, high);
    return lost > 0 ? {text, ",lost"} : text;
  endfunction

  task automatic print_tables();
    string line;

    $display("");
    $display("Lookup cycles, lane request register to lane return register (LANES = %0d)", LANES);
    line = "lane";
    for (int bank = 0; bank < BANKS; bank++)
      line = {line, $sformatf("  %7s", bank_name(bank))};
    $display("%s", line);
    for (int lane = 0; lane < LANES; lane++) begin
      line = $sformatf("%4d", lane);
      for (int bank = 0; bank < BANKS; bank++)
        line = {line, $sformatf("  %7s", range_text(lookup_min[lane][bank], lookup_max[lane][bank],
                                                     lookup_count[lane][bank], lookup_lost[lane][bank]))};
      $display("%s", line);
    end
    $display("Lookups measured");
    for (int lane = 0; lane < LANES; lane++) begin
      line = $sformatf("%4d", lane);
      for (int bank = 0; bank < BANKS; bank++)
        line = {line, $sformatf("  %7d", lookup_count[lane][bank] + lookup_lost[lane][bank])};
      $display("%s", line);
    end

    $display("");
    $display("Step cycles, state register to state register (LANES = %0d)", LANES);
    $display("lane  %7s  %7s  %7s  %7s  candidates", "step1", "step2", "step3", "step4");
    for (int lane = 0; lane < LANES; lane++) begin
      line = $sformatf("%4d", lane);
      for (int step = 0; step < 4; step++)
        line = {line, $sformatf("  %7s", range_text(step_min[lane][step], step_max[lane][step], step_count[lane][step], 0))};
      $display("%s  %10d", line, seeds[lane]);
    end
    $display("");
  endtask

  // Banks and steps that missed their cycle count, for the fault check
  task automatic print_misses();
    string banks_text;
    string steps_text;
    banks_text = "";
    steps_text = "";
    for (int bank = 0; bank < BANKS; bank++)
      for (int lane = 0; lane < LANES; lane++)
        if (lookup_lost[lane][bank] > 0 || (lookup_count[lane][bank] > 0 &&
            (lookup_min[lane][bank] != LOOKUP_CYCLES || lookup_max[lane][bank] != LOOKUP_CYCLES))) begin
          banks_text = {banks_text, " ", bank_name(bank)};
          break;
        end
    for (int step = 0; step < 4; step++)
      for (int lane = 0; lane < LANES; lane++)
        if (step_count[lane][step] > 0 &&
            (step_min[lane][step] != STEP_CYCLES || step_max[lane][step] != STEP_CYCLES)) begin
          steps_text = {steps_text, $sformatf(" step%0d", step + 1)};
          break;
        end
    $display("lookups not of %0d cycles:%s", LOOKUP_CYCLES, banks_text == "" ? " none" : banks_text);
    $display("steps not of %0d cycles:%s", STEP_CYCLES, steps_text == "" ? " none" : steps_text);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(2_000_000);
    $fatal(1, "LANE NETLIST CHECK FAIL: watchdog, the run did not end");
  end

  // Counters are cleared here, since the simulator starts every variable
  // without an initial value at a random one.
  task automatic clear_counts();
    errors = 0;
    finished = 0;
    block_tracks = 0;
    lookup_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      seeds[lane] = 0;
      step_before[lane] = 0;
      for (int step = 0; step < 4; step++) begin
        step_min[lane][step] = 0;
        step_max[lane][step] = 0;
        step_count[lane][step] = 0;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        lookup_min[lane][bank] = 0;
        lookup_max[lane][bank] = 0;
        lookup_count[lane][bank] = 0;
        lookup_lost[lane][bank] = 0;
      end
    end
  endtask

  initial begin
    logic [31:0] status;

    clear_counts();
    repeat (RESET_CYCLES) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (stage_valid[lane] !== 2'b00 || lane_trk_valid[lane] !== 1'b0)
        error($sformatf("lane %0d: valid bits %b %b in reset, so a probe reads the wrong pin or polarity",
                        lane, stage_valid[lane], lane_trk_valid[lane]));
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(negedge clk);
    state_valid_before = '0;
    monitor_on = 1'b1;

    axi_read(16'h0004, status);
    if (int'(status[7:4]) != LANES)
      error($sformatf("the netlist has %0d lanes, the testbench %0d", status[7:4], LANES));
    load_tables();
    check_tables();
    $display("tables loaded in cycle %0d", cycle);

    // Sparse: a seed in every third crossing, which is alone in the block.
    for (int crossing = 0; crossing < SPARSE_CROSSINGS; crossing++)
      run_crossing(crossing % 6 == 0, crossing % 6 == 3);

    // Mixed: up to six own and six neighbor seeds a crossing.
    for (int crossing = 0; crossing < MIXED_CROSSINGS; crossing++)
      run_crossing(int'(random_word() % 7), int'(random_word() % 7));

    // Dense: more seeds than entry opportunities, which fills every lane.
    for (int crossing = 0; crossing < DENSE_CROSSINGS; crossing++)
      run_crossing(16, 16);

    for (int crossing = 0; crossing < DRAIN_CROSSINGS; crossing++)
      run_crossing(0, 0);
    repeat (SEARCH_CYCLES + 1) @(negedge clk);
    monitor_on = 1'b0;
    @(negedge clk);

    foreach (candidates[key])
      if (candidates[key].track_cycle < 0)
        error($sformatf("lane %0d: %s never left as a track", candidates[key].lane, key_text(key)));
    if (block_tracks != finished)
      error($sformatf("%0d tracks left the block, %0d left the lanes", block_tracks, finished));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++)
        if (lookup_count[lane][bank] + lookup_lost[lane][bank] == 0)
          error($sformatf("lane %0d: no lookup of %s was measured", lane, bank_name(bank)));
      for (int step = 0; step < 4; step++)
        if (step_count[lane][step] == 0)
          error($sformatf("lane %0d: no step %0d was measured", lane, step + 1));
    end

    print_tables();
    print_misses();
    $display("%0d seeds, %0d tracks, %0d bank reads, ended in cycle %0d", seeds.sum(), finished,
             lookup_total, cycle);
    if (errors > 0) begin
      $display("LANE NETLIST CHECK FAIL: %0d errors", errors);
      $fatal(1, "the lane netlist check failed");
    end
    $display("LANE NETLIST CHECK PASS");
    $finish;
  end

endmodule
