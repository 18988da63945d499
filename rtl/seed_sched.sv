// ============================================================================
// seed_sched.sv: station 4 seed ranking and issue to the lanes
// ============================================================================

module seed_sched #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             core_resetn,
  input  logic             scan_en,
  input  logic             running,
  input  logic [4:0]       xing_timer,
  input  logic [3:0]       xing_slot,
  input  logic [1:0]       phase,
  output logic             s4_rd_en,
  output logic [6:0]       s4_rd_addr,
  output logic             s4_nbr_rd_en,
  output logic [6:0]       s4_nbr_rd_addr,
  // Bits 30 to 26 of each stored stub are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      s4_rd_data,
  input  logic [63:0]      s4_nbr_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0] seed_load,
  output logic [15:0]      seed_x,
  output logic [15:0]      seed_a,
  output logic [15:0]      seed_k,
  output logic [3:0]       seed_quality,
  output logic [4:0]       seed_rank,
  output logic [3:0]       seed_slot,
  output logic [15:0]      seed_drop_count
);

  // Steps of a crossing's seeds, as values of the crossing timer in the two
  // periods after it (timer 0 of the first is cycle S + 26). The banks sample
  // the first read at edge S + 36, one edge after the last neighbor write of
  // the crossing can land. Issue decisions run two cycles ahead of entry,
  // from timer 24 (S + 50) to timer 23 of the next period (S + 74).
  localparam logic [4:0] SLOT_TAKE  = 5'd24;
  localparam logic [4:0] READ_FIRST = 5'd8;
  localparam logic [4:0] READ_LAST  = 5'd15;
  localparam logic [4:0] COUNT      = 5'd18;
  localparam logic [4:0] HANDOVER   = 5'd23;

  // Lane offsets of the rotating slot
  function automatic logic [1:0] lane_offset(input int lane);
    if (LANES == 2) begin
      return (lane == 0) ? 2'd0 : 2'd2;
    end
    return 2'(lane);
  endfunction

  // Quality comparisons are kept for pairs (i, j), j < i, at bit
  // i * (i - 1) / 2 + j.
  function automatic int pair_index(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] level_one;
    logic [3:0][2:0] level_two;
    logic [1:0][3:0] level_three;
    for (int index = 0; index < 8; index++) begin
      level_one[index] = {1'b0, bits[2 * index]} + {1'b0, bits[2 * index + 1]};
    end
    for (int index = 0; index < 4; index++) begin
      level_two[index] = {1'b0, level_one[2 * index]} + {1'b0, level_one[2 * index + 1]};
    end
    for (int index = 0; index < 2; index++) begin
      level_three[index] = {1'b0, level_two[2 * index]} + {1'b0, level_two[2 * index + 1]};
    end
    return {1'b0, level_three[0]} + {1'b0, level_three[1]};
  endfunction

  logic                    slot_take;
  logic                    read_now;
  logic                    count_now;
  logic                    handover;
  logic [3:0]              read_slot_q;
  logic                    read_armed_q;
  logic [2:0]              read_chamber;
  logic                    capture_valid_q;
  logic [2:0]              capture_chamber_q;
  logic [31:0]             capture_present;
  logic [31:0][25:0]       capture_stub;
  logic [495:0]            at_least;
  logic [31:0][31:0]       ahead;
  logic [31:0][3:0]        same_bank_count;
  logic [31:0][4:0]        other_bank_count;
  logic [31:0][3:0]        same_bank_count_q;
  logic [31:0][4:0]        other_bank_count_q;
  logic                    count_load;
  logic                    count_clk;
  logic [31:0][4:0]        rank;
  logic [5:0]              seed_count;
  logic                    issue_load;
  logic                    issue_clk;
  logic [31:0]             issue_present_q;
  logic [31:0][25:0]       issue_stub_q;
  logic [31:0][4:0]        issue_rank_q;
  logic [3:0]              issue_slot_q;
  logic [5:0]              remaining_q;
  logic [4:0]              next_rank_q;
  logic [LANES-1:0]        lane_free;
  logic                    issue;
  logic [31:0]             match;
  logic [25:0]             chosen;
  logic                    seed_clk;
  logic                    seed_data_load;
  logic                    seed_neighbor_q;
  logic [11:0]             seed_phi_q;
  logic [9:0]              seed_bend_q;
  logic [5:0]              drop_step_q;

  // Timer steps
  assign slot_take = running && (xing_timer == SLOT_TAKE);
  assign count_now = running && (xing_timer == COUNT);
  assign handover = running && (xing_timer == HANDOVER);

  // Reads wait until the first crossing has closed, so the period right
  // after the first strobe reads nothing.
  assign read_now = read_armed_q && (xing_timer >= READ_FIRST) && (xing_timer <= READ_LAST);

  // ==========================================================================
  // Station 4 reads, own and neighbor
  // ==========================================================================

  assign read_chamber = xing_timer[2:0];

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      read_slot_q <= '0;
      read_armed_q <= 1'b0;
      s4_rd_en <= 1'b0;
      s4_rd_addr <= '0;
      s4_nbr_rd_en <= 1'b0;
      s4_nbr_rd_addr <= '0;
      capture_valid_q <= 1'b0;
      capture_chamber_q <= '0;
    end else begin
      if (slot_take) begin
        read_slot_q <= xing_slot;
        read_armed_q <= 1'b1;
      end
      s4_rd_en <= read_now;
      s4_rd_addr <= {read_slot_q, read_chamber};
      s4_nbr_rd_en <= read_now;
      s4_nbr_rd_addr <= {read_slot_q, read_chamber};
      capture_valid_q <= s4_rd_en;
      capture_chamber_q <= s4_rd_addr[2:0];
    end
  end

  // Both words of a chamber, taken straight from the banks' read data. Own
  // seeds are 0 to 15 and neighbor seeds 16 to 31.
  for (genvar chamber = 0; chamber < 8; chamber++) begin : gen_capture
    logic             word_load;
    logic             word_clk;
    logic [1:0]       own_present_q;
    logic [1:0][25:0] own_stub_q;
    logic [1:0]       nbr_present_q;
    logic [1:0][25:0] nbr_stub_q;

    assign word_load = (capture_valid_q && (capture_chamber_q == 3'(chamber))) || !core_resetn;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!core_resetn) begin
        own_present_q <= '0;
        own_stub_q <= '0;
        nbr_present_q <= '0;
        nbr_stub_q <= '0;
      end else begin
        own_present_q <= {s4_rd_data[63], s4_rd_data[31]};
        own_stub_q <= {s4_rd_data[57:32], s4_rd_data[25:0]};
        nbr_present_q <= {s4_nbr_rd_data[63], s4_nbr_rd_data[31]};
        nbr_stub_q <= {s4_nbr_rd_data[57:32], s4_nbr_rd_data[25:0]};
      end
    end

    assign capture_present[2 * chamber +: 2] = own_present_q;
    assign capture_present[16 + 2 * chamber +: 2] = nbr_present_q;
    assign capture_stub[2 * chamber] = own_stub_q[0];
    assign capture_stub[2 * chamber + 1] = own_stub_q[1];
    assign capture_stub[16 + 2 * chamber] = nbr_stub_q[0];
    assign capture_stub[16 + 2 * chamber + 1] = nbr_stub_q[1];
  end

  // ==========================================================================
  // Ranking
  // ==========================================================================

  // Quality comparisons of all pairs
  always_comb begin
    for (int later = 1; later < 32; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        at_least[pair_index(later, earlier)] = capture_stub[earlier][25:22] >= capture_stub[later][25:22];
      end
    end
  end

  // A seed's rank is the number of present seeds ahead of it. An earlier
  // index is ahead on equal quality, a later one only on higher.
  always_comb begin
    for (int seed = 0; seed < 32; seed++) begin
      for (int other = 0; other < 32; other++) begin
        if (other < seed) begin
          ahead[seed][other] = capture_present[other] && at_least[pair_index(seed, other)];
        end else if (other > seed) begin
          ahead[seed][other] = capture_present[other] && !at_least[pair_index(other, seed)];
        end else begin
          ahead[seed][other] = 1'b0;
        end
      end
    end
  end

  // Stage one: seeds ahead from the seed's own bank and from the other. A
  // seed is never ahead of itself, so 15 fits the first count.
  always_comb begin
    for (int seed = 0; seed < 32; seed++) begin
      same_bank_count[seed] = 4'(count_ones(ahead[seed][16 * (seed / 16) +: 16]));
      other_bank_count[seed] = count_ones(ahead[seed][16 * (1 - seed / 16) +: 16]);
    end
  end

  assign count_load = count_now || !core_resetn;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_resetn) begin
      same_bank_count_q <= '0;
      other_bank_count_q <= '0;
    end else begin
      same_bank_count_q <= same_bank_count;
      other_bank_count_q <= other_bank_count;
    end
  end

  // Stage two, loaded at the handover
  for (genvar seed = 0; seed < 32; seed++) begin : gen_rank
    assign rank[seed] = 5'(same_bank_count_q[seed]) + other_bank_count_q[seed];
  end

  assign seed_count = 6'(count_ones(capture_present[15:0])) + 6'(count_ones(capture_present[31:16]));

  // ==========================================================================
  // Issue buffer
  // ==========================================================================

  assign issue_load = handover || !core_resetn;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!core_resetn) begin
      issue_present_q <= '0;
      issue_stub_q <= '0;
      issue_rank_q <= '0;
      issue_slot_q <= '0;
    end else begin
      issue_present_q <= capture_present;
      issue_stub_q <= capture_stub;
      issue_rank_q <= rank;
      issue_slot_q <= read_slot_q;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Entry opportunities two cycles ahead, at most one lane each
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_free[lane] = (phase + 2'd2 + lane_offset(lane)) == 2'd0;
    end
  end

  assign issue = (|lane_free) && (remaining_q != 6'd0);

  always_comb begin
    chosen = '0;
    for (int seed = 0; seed < 32; seed++) begin
      match[seed] = issue_present_q[seed] && (issue_rank_q[seed] == next_rank_q);
      if (match[seed]) begin
        chosen = chosen | issue_stub_q[seed];
      end
    end
  end

  // The handover ends the last window on its final decision, so the seeds
  // still left then are dropped.
  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      remaining_q <= '0;
      next_rank_q <= '0;
      drop_step_q <= '0;
      seed_load <= '0;
    end else begin
      if (handover) begin
        remaining_q <= seed_count;
        next_rank_q <= '0;
        drop_step_q <= remaining_q - {5'b0, issue};
      end else begin
        remaining_q <= remaining_q - {5'b0, issue};
        next_rank_q <= next_rank_q + {4'b0, issue};
        drop_step_q <= '0;
      end
      seed_load <= lane_free & {LANES{issue}};
    end
  end

  // Seed state, loaded by the lane one cycle later
  assign seed_data_load = issue || !core_resetn;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_data_load),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!core_resetn) begin
      seed_neighbor_q <= 1'b0;
      seed_phi_q <= '0;
      seed_bend_q <= '0;
      seed_quality <= '0;
      seed_rank <= '0;
      seed_slot <= '0;
    end else begin
      seed_neighbor_q <= |match[31:16];
      seed_phi_q <= chosen[11:0];
      seed_bend_q <= chosen[21:12];
      seed_quality <= chosen[25:22];
      seed_rank <= next_rank_q;
      seed_slot <= issue_slot_q;
    end
  end

  // Neighbor positions are own positions plus 4096, and phi is below 4096.
  assign seed_x = {3'b0, seed_neighbor_q, seed_phi_q};
  assign seed_a = {{6{seed_bend_q[9]}}, seed_bend_q};
  assign seed_k = {{2{seed_bend_q[9]}}, seed_bend_q, 4'b0};

  // ==========================================================================
  // Seed drop counter
  // ==========================================================================

  saturating_counter #(
    .STEP_WIDTH (6)
  ) u_drop_counter (
    .clk         (clk),
    .core_resetn (core_resetn),
    .scan_en     (scan_en),
    .step        (drop_step_q),
    .count       (seed_drop_count)
  );

endmodule
