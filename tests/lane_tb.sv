// ============================================================================
// lane_tb.sv: lane-level check of step and lookup latency
// ============================================================================

module lane_tb #(
  parameter int LANES = 2
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SPARSE_CANDIDATES = 48;
  localparam int DENSE_CYCLES      = 800;
  localparam int SEARCH_CYCLES     = 8;
  localparam int HISTORY           = 16;
  localparam int MAX_CANDIDATES    = 1024;
  localparam int BANKS             = 14;
  localparam int REPORT_LIMIT      = 10;
  localparam int LOOKUP_CYCLES     = 4;
  localparam int STEP_CYCLES       = 13;

  function automatic int lane_offset(int lane);
    return (LANES == 2) ? 2 * lane : lane;
  endfunction

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk = 1'b0;
  logic core_resetn = 1'b0;
  logic axi_reset_seen_n = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Units, connected as in the top level
  // ==========================================================================

  logic [1:0]              phase;
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0][7:0]   req_coef_addr;
  logic [LANES-1:0][7:0]   req_gain_addr;
  logic [LANES-1:0][6:0]   req_own_addr;
  logic [LANES-1:0][6:0]   req_nbr_addr;
  logic [LANES-1:0][3:0]   ret_valid;
  logic [LANES-1:0][63:0]  ret_coef;
  logic [LANES-1:0][63:0]  ret_gain;
  logic [LANES-1:0][63:0]  ret_own;
  logic [LANES-1:0][63:0]  ret_nbr;

  logic [3:0]              coef_ce;
  logic [3:0]              coef_we;
  logic [3:0][7:0]         coef_addr;
  logic [3:0][63:0]        coef_wdata;
  logic [3:0][63:0]        coef_rdata;
  logic [3:0]              gain_ce;
  logic [3:0]              gain_we;
  logic [3:0][7:0]         gain_addr;
  logic [3:0][63:0]        gain_wdata;
  logic [3:0][63:0]        gain_rdata;

  logic [2:0]              own_rd_en;
  logic [2:0][6:0]         own_rd_addr;
  logic [2:0][63:0]        own_rd_data;
  logic [2:0]              nbr_rd_en;
  logic [2:0][6:0]         nbr_rd_addr;
  logic [2:0][63:0]        nbr_rd_data;

  logic                    tbl_req = 1'b0;
  logic                    tbl_write = 1'b0;
  logic [2:0]              tbl_bank = '0;
  logic [7:0]              tbl_word = '0;
  logic [63:0]             tbl_wdata = '0;
  logic                    tbl_ack;
  logic [63:0]             tbl_rdata;

  logic                    stub_wr_en = 1'b0;
  logic [6:0]              stub_wr_addr = '0;
  logic                    stub_wr_high = 1'b0;
  logic [5:0][31:0]        stub_wr_stub = '0;

  logic [LANES-1:0]        seed_load = '0;
  logic [15:0]             seed_x = '0;
  logic [15:0]             seed_a = '0;
  logic [15:0]             seed_k = '0;
  logic [3:0]              seed_quality = '0;
  logic [4:0]              seed_rank = '0;
  logic [3:0]              seed_slot = '0;

  logic [LANES-1:0]        lane_trk_valid;
  logic [LANES-1:0][63:0]  lane_trk_word;

  lookup_xbar #(
    .LANES (LANES)
  ) u_lookup_xbar (
    .clk           (clk),
    .core_resetn   (core_resetn),
    .axi_reset_seen_n (axi_reset_seen_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .req_valid     (req_valid),
    .req_coef_addr (req_coef_addr),
    .req_gain_addr (req_gain_addr),
    .req_own_addr  (req_own_addr),
    .req_nbr_addr  (req_nbr_addr),
    .ret_valid     (ret_valid),
    .ret_coef      (ret_coef),
    .ret_gain      (ret_gain),
    .ret_own       (ret_own),
    .ret_nbr       (ret_nbr),
    .coef_ce       (coef_ce),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .gain_ce       (gain_ce),
    .gain_we       (gain_we),
    .gain_addr     (gain_addr),
    .gain_wdata    (gain_wdata),
    .gain_rdata    (gain_rdata),
    .own_rd_en     (own_rd_en),
    .own_rd_addr   (own_rd_addr),
    .own_rd_data   (own_rd_data),
    .nbr_rd_en     (nbr_rd_en),
    .nbr_rd_addr   (nbr_rd_addr),
    .nbr_rd_data   (nbr_rd_data),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_bank      (tbl_bank),
    .tbl_word      (tbl_word),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata)
  );

  for (genvar step = 0; step < 4; step++) begin : gen_table
    table_bank u_coef_bank (
      .clk   (clk),
      .ce    (coef_ce[step]),
      .we    (coef_we[step]),
      .addr  (coef_addr[step]),
      .wdata (coef_wdata[step]),
      .rdata (coef_rdata[step])
    );

    table_bank u_gain_bank (
      .clk   (clk),
      .ce    (gain_ce[step]),
      .we    (gain_we[step]),
      .addr  (gain_addr[step]),
      .wdata (gain_wdata[step]),
      .rdata (gain_rdata[step])
    );
  end

  // Stations 1 to 3 only: station 4 belongs to the seed scheduler.
  for (genvar station = 0; station < 3; station++) begin : gen_stub
    stub_bank u_stub_own (
      .clk         (clk),
      .core_resetn (core_resetn),
      .wr_en       (stub_wr_en),
      .wr_addr     (stub_wr_addr),
      .wr_high     (stub_wr_high),
      .wr_stub     (stub_wr_stub[station]),
      .clear_en    (1'b0),
      .clear_slot  (4'd0),
      .rd_en       (own_rd_en[station]),
      .rd_addr     (own_rd_addr[station]),
      .rd_data     (own_rd_data[station])
    );

    stub_bank u_stub_nbr (
      .clk         (clk),
      .core_resetn (core_resetn),
      .wr_en       (stub_wr_en),
      .wr_addr     (stub_wr_addr),
      .wr_high     (stub_wr_high),
      .wr_stub     (stub_wr_stub[3 + station]),
      .clear_en    (1'b0),
      .clear_slot  (4'd0),
      .rd_en       (nbr_rd_en[station]),
      .rd_addr     (nbr_rd_addr[station]),
      .rd_data     (nbr_rd_data[station])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    refit_lane #(
      .OFFSET (lane_offset(lane))
    ) u_lane (
      .clk           (clk),
      .core_resetn   (core_resetn),
      .scan_en       (scan_en),
      .phase         (phase),
      .seed_load     (seed_load[lane]),
      .seed_x        (seed_x),
      .seed_a        (seed_a),
      .seed_k        (seed_k),
      .seed_quality  (seed_quality),
      .seed_rank     (seed_rank),
      .seed_slot     (seed_slot),
      .req_valid     (req_valid[lane]),
      .req_coef_addr (req_coef_addr[lane]),
      .req_gain_addr (req_gain_addr[lane]),
      .req_own_addr  (req_own_addr[lane]),
      .req_nbr_addr  (req_nbr_addr[lane]),
      .ret_valid     (ret_valid[lane]),
      .ret_coef      (ret_coef[lane]),
      .ret_gain      (ret_gain[lane]),
      .ret_own       (ret_own[lane]),
      .ret_nbr       (ret_nbr[lane]),
      .trk_valid     (lane_trk_valid[lane]),
      .trk_word      (lane_trk_word[lane])
    );
  end

  // ==========================================================================
  // Bank contents
  // ==========================================================================

  // Every word is random, so a returned word names its bank and address.
  logic [63:0] bank_words [BANKS][256];
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] stored_stub(logic [25:0] stub);
    return {1'b1, 5'b0, stub};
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

  int errors;

  task automatic error(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR: %s", message);
  endtask

  task automatic load_tables();
    int wait_cycles;
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word++) begin
        bank_words[bank][word] = {random_word(), random_word()};
        @(negedge clk);
        tbl_req = 1'b1;
        tbl_write = 1'b1;
        tbl_bank = 3'(bank);
        tbl_word = 8'(word);
        tbl_wdata = bank_words[bank][word];
        wait_cycles = 0;
        do begin
          @(negedge clk);
          wait_cycles++;
        end while (tbl_ack !== 1'b1 && wait_cycles < 64);
        tbl_req = 1'b0;
        do begin
          @(negedge clk);
          wait_cycles++;
        end while (tbl_ack !== 1'b0 && wait_cycles < 128);
        if (wait_cycles >= 64)
          $fatal(1, "table write of bank %0d word %0d got no acknowledge", bank, word);
      end
    end
  endtask

  // Own and neighbor banks of stations 1 to 3 are written alike, all six at
  // once: the whole word with its low stub first, then the high stub alone.
  task automatic load_stubs();
    logic [25:0] low [6];
    logic [25:0] high [6];
    for (int word = 0; word < 128; word++) begin
      for (int index = 0; index < 6; index++) begin
        low[index] = 26'(random_word());
        high[index] = 26'(random_word());
        bank_words[(index < 3 ? 8 : 11) + index % 3][word] = {stored_stub(high[index]), stored_stub(low[index])};
      end
      @(negedge clk);
      stub_wr_en = 1'b1;
      stub_wr_addr = 7'(word);
      stub_wr_high = 1'b0;
      for (int index = 0; index < 6; index++)
        stub_wr_stub[index] = {6'b0, low[index]};
      @(negedge clk);
      stub_wr_high = 1'b1;
      for (int index = 0; index < 6; index++)
        stub_wr_stub[index] = {6'b0, high[index]};
    end
    @(negedge clk);
    stub_wr_en = 1'b0;
    stub_wr_high = 1'b0;
  endtask

  // ==========================================================================
  // Candidates
  // ==========================================================================

  typedef struct {
    int         lane;
    int         entry;
    logic [3:0] slot;
    logic [4:0] rank;
    logic [3:0] quality;
    int         requests;
    int         request_cycle [4];
    int         track_cycle;
  } candidate_t;

  candidate_t candidates [MAX_CANDIDATES];
  int         candidate_total;
  int         issued [LANES];
  int         in_flight [LANES];

  int cycle;
  int previous_phase;

  // step_min/max[lane][step], lookup_min/max[lane][bank]; 0 means never seen
  int step_min [LANES][4];
  int step_max [LANES][4];
  int step_count [LANES][4];
  int lookup_min [LANES][BANKS];
  int lookup_max [LANES][BANKS];
  int lookup_count [LANES][BANKS];
  int lookup_lost [LANES][BANKS];

  task automatic record_step(int lane, int step, int cycles);
    if (step_count[lane][step] == 0 || cycles < step_min[lane][step])
      step_min[lane][step] = cycles;
    if (step_count[lane][step] == 0 || cycles > step_max[lane][step])
      step_max[lane][step] = cycles;
    step_count[lane][step]++;
    if (cycles != STEP_CYCLES)
      error($sformatf("lane %0d step %0d took %0d cycles (cycle %0d)", lane, step + 1, cycles, cycle));
  endtask

  // An entry opportunity of lane L is the cycle E with (p(E) + o(L)) mod 4 = 0.
  function automatic bit entry_next_cycle(int lane);
    return 2'(phase + 2'd1 + 2'(lane_offset(lane))) == 2'd0;
  endfunction

  task automatic issue_seed(int lane);
    candidate_t candidate;
    logic [11:0] phi;
    logic [9:0]  bend;
    logic        neighbor;
    if (candidate_total >= MAX_CANDIDATES)
      $fatal(1, "too many candidates");
    phi = 12'(random_word());
    bend = 10'(random_word());
    neighbor = random_word() % 4 == 0;
    candidate.lane = lane;
    candidate.entry = cycle + 1;
    candidate.slot = 4'(issued[lane]);
    candidate.rank = 5'(issued[lane] >> 4);
    candidate.quality = 4'(random_word());
    candidate.requests = 0;
    candidate.track_cycle = -1;
    candidates[candidate_total] = candidate;
    candidate_total++;
    issued[lane]++;
    in_flight[lane]++;

    seed_load = '0;
    seed_load[lane] = 1'b1;
    seed_x = {3'b0, neighbor, phi};
    seed_a = {{6{bend[9]}}, bend};
    seed_k = {{2{bend[9]}}, bend, 4'b0};
    seed_quality = candidate.quality;
    seed_rank = candidate.rank;
    seed_slot = candidate.slot;
  endtask

  // The oldest candidate of the lane that has made exactly `done` requests;
  // a lane never reorders its candidates.
  function automatic int find_candidate(int lane, int done);
    for (int index = 0; index < candidate_total; index++)
      if (candidates[index].lane == lane && candidates[index].track_cycle < 0 && candidates[index].requests == done)
        return index;
    return -1;
  endfunction

  // ==========================================================================
  // Lookup measurement
  // ==========================================================================

  typedef struct {
    int         lane;
    int         cycle;
    int         step;
    logic [7:0] coef_addr;
    logic [7:0] gain_addr;
    logic [6:0] own_addr;
    logic [6:0] nbr_addr;
  } lookup_t;

  lookup_t     lookups [$];
  logic [63:0] history [LANES][HISTORY][4];

  // Cycles from the lane request register (loaded at edge t) to the lane
  // return register (loaded at edge t + d): the expected word must be at
  // the return register's input in cycle t + d - 1.
  task automatic measure_lookup(lookup_t lookup);
    int          banks [4];
    logic [63:0] expected [4];
    int          groups;
    int          found;
    int          lane;
    lane = lookup.lane;
    banks[0] = lookup.step;
    banks[1] = 4 + lookup.step;
    expected[0] = bank_words[banks[0]][lookup.coef_addr];
    expected[1] = bank_words[banks[1]][lookup.gain_addr];
    groups = 2;
    if (lookup.step < 3) begin
      banks[2] = 8 + (2 - lookup.step);
      banks[3] = 11 + (2 - lookup.step);
      expected[2] = bank_words[banks[2]][lookup.own_addr];
      expected[3] = bank_words[banks[3]][lookup.nbr_addr];
      groups = 4;
    end
    for (int group = 0; group < groups; group++) begin
      found = 0;
      for (int d = 1; d <= SEARCH_CYCLES && found == 0; d++)
        if (history[lane][(lookup.cycle + d - 1) % HISTORY][group] === expected[group])
          found = d;
      if (found == 0) begin
        lookup_lost[lane][banks[group]]++;
        error($sformatf("lane %0d %s: word of the request in cycle %0d never returned",
                        lane, bank_name(banks[group]), lookup.cycle));
        continue;
      end
      if (lookup_count[lane][banks[group]] == 0 || found < lookup_min[lane][banks[group]])
        lookup_min[lane][banks[group]] = found;
      if (lookup_count[lane][banks[group]] == 0 || found > lookup_max[lane][banks[group]])
        lookup_max[lane][banks[group]] = found;
      lookup_count[lane][banks[group]]++;
      if (found != LOOKUP_CYCLES)
        error($sformatf("lane %0d %s: request in cycle %0d returned in %0d cycles",
                        lane, bank_name(banks[group]), lookup.cycle, found));
    end
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  task automatic observe();
    int index;
    int step;
    lookup_t lookup;

    for (int lane = 0; lane < LANES; lane++) begin
      history[lane][cycle % HISTORY][0] = ret_coef[lane];
      history[lane][cycle % HISTORY][1] = ret_gain[lane];
      history[lane][cycle % HISTORY][2] = ret_own[lane];
      history[lane][cycle % HISTORY][3] = ret_nbr[lane];

      // request register, loaded from the state register one edge earlier
      if (req_valid[lane] === 1'b1) begin
        step = (previous_phase + lane_offset(lane)) % 4;
        index = find_candidate(lane, step);
        if (index < 0) begin
          error($sformatf("lane %0d: request for step %0d in cycle %0d has no candidate", lane, step + 1, cycle));
        end
        else begin
          if (step == 0 && cycle - 1 != candidates[index].entry)
            error($sformatf("lane %0d: seed of cycle %0d reached the request register in cycle %0d",
                            lane, candidates[index].entry, cycle));
          if (step > 0)
            record_step(lane, step - 1, cycle - candidates[index].request_cycle[step - 1]);
          if (step < 3 && req_own_addr[lane][6:3] !== candidates[index].slot)
            error($sformatf("lane %0d: request in cycle %0d carries slot %0d, candidate has %0d",
                            lane, cycle, req_own_addr[lane][6:3], candidates[index].slot));
          candidates[index].request_cycle[step] = cycle;
          candidates[index].requests++;
        end
        lookup.lane = lane;
        lookup.cycle = cycle;
        lookup.step = step;
        lookup.coef_addr = req_coef_addr[lane];
        lookup.gain_addr = req_gain_addr[lane];
        lookup.own_addr = req_own_addr[lane];
        lookup.nbr_addr = req_nbr_addr[lane];
        lookups.push_back(lookup);
      end

      // track register, edge 13 of step 4
      if (lane_trk_valid[lane] === 1'b1) begin
        index = find_candidate(lane, 4);
        if (index < 0) begin
          error($sformatf("lane %0d: track in cycle %0d has no candidate", lane, cycle));
        end
        else begin
          record_step(lane, 3, cycle - (candidates[index].request_cycle[3] - 1));
          if (lane_trk_word[lane][63:51] !== {candidates[index].quality, candidates[index].slot, candidates[index].rank})
            error($sformatf("lane %0d: track in cycle %0d carries the tags of another candidate", lane, cycle));
          candidates[index].track_cycle = cycle;
          in_flight[lane]--;
        end
      end
    end

    while (lookups.size() > 0 && lookups[0].cycle + SEARCH_CYCLES - 1 <= cycle)
      measure_lookup(lookups.pop_front());
    previous_phase = int'(phase);
  endtask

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
      $display("%s  %10d", line, issued[lane]);
    end
    $display("");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(5_000_000);
    $fatal(1, "watchdog: the lane check did not end");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (core_resetn)
      observe();
  end

  initial begin
    int sparse_issued;
    int stop_cycle;

    repeat (4) @(negedge clk);
    core_resetn = 1'b1;
    load_tables();
    load_stubs();

    // Sparse: one candidate in each lane at a time, entering after a random
    // number of skipped opportunities, so every step is measured alone.
    sparse_issued = 0;
    while (sparse_issued < SPARSE_CANDIDATES * LANES) begin
      @(negedge clk);
      seed_load = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (entry_next_cycle(lane) && in_flight[lane] == 0 && random_word() % 3 != 0) begin
          issue_seed(lane);
          sparse_issued++;
        end
    end
    @(negedge clk);
    seed_load = '0;
    repeat (60) @(negedge clk);

    // Dense: a seed at every entry opportunity of every lane, which fills
    // each lane with thirteen candidates.
    stop_cycle = cycle + DENSE_CYCLES;
    while (cycle < stop_cycle) begin
      @(negedge clk);
      seed_load = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (entry_next_cycle(lane))
          issue_seed(lane);
    end
    @(negedge clk);
    seed_load = '0;
    repeat (80) @(negedge clk);

    for (int index = 0; index < candidate_total; index++)
      if (candidates[index].track_cycle < 0)
        error($sformatf("lane %0d: candidate entering in cycle %0d never left as a track",
                        candidates[index].lane, candidates[index].entry));
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < BANKS; bank++)
        if (lookup_count[lane][bank] + lookup_lost[lane][bank] == 0)
          error($sformatf("lane %0d: no lookup of %s was measured", lane, bank_name(bank)));

    print_tables();
    if (errors > 0)
      $fatal(1, "LANE CHECK FAIL: %0d errors", errors);
    $display("LANE CHECK PASS");
    $finish;
  end

endmodule
