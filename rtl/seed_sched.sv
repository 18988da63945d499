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
  // Bits 30 to 26 of each stored stub are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      s4_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0] seed_load,
  output logic [15:0]      seed_x,
  output logic [15:0]      seed_a,
  output logic [15:0]      seed_k,
  output logic [3:0]       seed_quality,
  output logic [3:0]       seed_rank,
  output logic [3:0]       seed_slot,
  output logic [15:0]      seed_drop_count
);

  // Steps of a crossing's seeds, as values of the crossing timer in the two
  // periods after it (timer 0 of the first is cycle S + 26). The bank samples
  // the first read at edge S + 29, two edges after the crossing's last own
  // write can land. Issue decisions run two cycles ahead of entry, from timer
  // 20 (S + 46) to timer 19 of the next period (S + 70).
  localparam logic [4:0] SLOT_TAKE  = 5'd24;
  localparam logic [4:0] READ_FIRST = 5'd1;
  localparam logic [4:0] READ_LAST  = 5'd8;
  localparam logic [4:0] COMPARE    = 5'd11;
  localparam logic [4:0] HANDOVER   = 5'd19;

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
  logic                    compare;
  logic                    handover;
  logic [3:0]              read_slot_q;
  logic                    read_armed_q;
  logic [2:0]              read_chamber;
  logic                    capture_valid_q;
  logic [2:0]              capture_chamber_q;
  logic [15:0]             capture_present;
  logic [15:0][25:0]       capture_stub;
  logic [119:0]            at_least;
  logic [119:0]            at_least_q;
  logic                    compare_load;
  logic                    compare_clk;
  logic [15:0][15:0]       ahead;
  logic [15:0][3:0]        rank;
  logic [4:0]              seed_count;
  logic                    issue_load;
  logic                    issue_clk;
  logic [15:0]             issue_present_q;
  logic [15:0][25:0]       issue_stub_q;
  logic [15:0][3:0]        issue_rank_q;
  logic [3:0]              issue_slot_q;
  logic [4:0]              remaining_q;
  logic [3:0]              next_rank_q;
  logic [LANES-1:0]        lane_free;
  logic                    issue;
  logic [25:0]             chosen;
  logic                    seed_clk;
  logic                    seed_data_load;
  logic [11:0]             seed_phi_q;
  logic [9:0]              seed_bend_q;
  logic [4:0]              drop_step_q;

  // Timer steps
  assign slot_take = running && (xing_timer == SLOT_TAKE);
  assign compare = running && (xing_timer == COMPARE);
  assign handover = running && (xing_timer == HANDOVER);

  // Reads wait until the first crossing has closed, so the period right
  // after the first strobe reads nothing.
  assign read_now = read_armed_q && (xing_timer >= READ_FIRST) && (xing_timer <= READ_LAST);

  // ==========================================================================
  // Station 4 read
  // ==========================================================================

  assign read_chamber = xing_timer[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      read_slot_q <= '0;
      read_armed_q <= 1'b0;
      s4_rd_en <= 1'b0;
      s4_rd_addr <= '0;
      capture_valid_q <= 1'b0;
      capture_chamber_q <= '0;
    end else begin
      if (slot_take) begin
        read_slot_q <= xing_slot;
        read_armed_q <= 1'b1;
      end
      s4_rd_en <= read_now;
      s4_rd_addr <= {read_slot_q, read_chamber};
      capture_valid_q <= s4_rd_en;
      capture_chamber_q <= s4_rd_addr[2:0];
    end
  end

  // One word per chamber, taken straight from the bank's read data
  for (genvar chamber = 0; chamber < 8; chamber++) begin : gen_capture
    logic             word_load;
    logic             word_clk;
    logic [1:0]       present_q;
    logic [1:0][25:0] stub_q;

    assign word_load = (capture_valid_q && (capture_chamber_q == 3'(chamber))) || !core_resetn;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!core_resetn) begin
        present_q <= '0;
        stub_q <= '0;
      end else begin
        present_q <= {s4_rd_data[63], s4_rd_data[31]};
        stub_q <= {s4_rd_data[57:32], s4_rd_data[25:0]};
      end
    end

    assign capture_present[2 * chamber +: 2] = present_q;
    assign capture_stub[2 * chamber] = stub_q[0];
    assign capture_stub[2 * chamber + 1] = stub_q[1];
  end

  // ==========================================================================
  // Ranking
  // ==========================================================================

  // Stage one: quality comparisons of all pairs
  always_comb begin
    for (int later = 1; later < 16; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        at_least[pair_index(later, earlier)] = capture_stub[earlier][25:22] >= capture_stub[later][25:22];
      end
    end
  end

  assign compare_load = compare || !core_resetn;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (!core_resetn) begin
      at_least_q <= '0;
    end else begin
      at_least_q <= at_least;
    end
  end

  // Stage two, loaded at the handover: a seed's rank is the number of
  // present seeds ahead of it. An earlier index is ahead on equal quality,
  // a later one only on higher.
  always_comb begin
    for (int seed = 0; seed < 16; seed++) begin
      for (int other = 0; other < 16; other++) begin
        if (other < seed) begin
          ahead[seed][other] = capture_present[other] && at_least_q[pair_index(seed, other)];
        end else if (other > seed) begin
          ahead[seed][other] = capture_present[other] && !at_least_q[pair_index(other, seed)];
        end else begin
          ahead[seed][other] = 1'b0;
        end
      end
    end
  end

  // A seed is never ahead of itself, so 15 fits the rank.
  for (genvar seed = 0; seed < 16; seed++) begin : gen_rank
    assign rank[seed] = 4'(count_ones(ahead[seed]));
  end

  assign seed_count = count_ones(capture_present);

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

  assign issue = (|lane_free) && (remaining_q != 5'd0);

  always_comb begin
    chosen = '0;
    for (int seed = 0; seed < 16; seed++) begin
      if (issue_present_q[seed] && (issue_rank_q[seed] == next_rank_q)) begin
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
        drop_step_q <= remaining_q - {4'b0, issue};
      end else begin
        remaining_q <= remaining_q - {4'b0, issue};
        next_rank_q <= next_rank_q + {3'b0, issue};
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
      seed_phi_q <= '0;
      seed_bend_q <= '0;
      seed_quality <= '0;
      seed_rank <= '0;
      seed_slot <= '0;
    end else begin
      seed_phi_q <= chosen[11:0];
      seed_bend_q <= chosen[21:12];
      seed_quality <= chosen[25:22];
      seed_rank <= next_rank_q;
      seed_slot <= issue_slot_q;
    end
  end

  assign seed_x = {4'b0, seed_phi_q};
  assign seed_a = {{6{seed_bend_q[9]}}, seed_bend_q};
  assign seed_k = {{2{seed_bend_q[9]}}, seed_bend_q, 4'b0};

  // ==========================================================================
  // Seed drop counter
  // ==========================================================================

  saturating_counter #(
    .STEP_WIDTH (5)
  ) u_drop_counter (
    .clk         (clk),
    .core_resetn (core_resetn),
    .scan_en     (scan_en),
    .step        (drop_step_q),
    .count       (seed_drop_count)
  );

endmodule
