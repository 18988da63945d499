// ============================================================================
// refit_lane.sv: refit lane, thirteen-stage step loop
// ============================================================================

module refit_lane #(
  parameter int OFFSET = 0
) (
  input  logic        clk,
  input  logic        core_resetn,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  input  logic        seed_load,
  input  logic [15:0] seed_x,
  input  logic [15:0] seed_a,
  input  logic [15:0] seed_k,
  input  logic [3:0]  seed_quality,
  input  logic [4:0]  seed_rank,
  input  logic [3:0]  seed_slot,

  output logic        req_valid,
  output logic [7:0]  req_coef_addr,
  output logic [7:0]  req_gain_addr,
  output logic [6:0]  req_own_addr,
  output logic [6:0]  req_nbr_addr,

  input  logic [3:0]  ret_valid,
  input  logic [63:0] ret_coef,
  input  logic [63:0] ret_gain,
  // Bits 30:22 of each stored stub are zero and are not kept.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ret_own,
  input  logic [63:0] ret_nbr,
  // verilator lint_on UNUSEDSIGNAL

  output logic        trk_valid,
  output logic [63:0] trk_word
);

  // ==========================================================================
  // Candidate records
  // ==========================================================================

  // step holds the step number minus one, hits holds {h3, h2, h1}
  typedef struct packed {
    logic [1:0] step;
    logic [2:0] hits;
    logic [3:0] quality;
    logic [4:0] rank;
    logic [3:0] slot;
  } tags_t;

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] a;
    logic signed [15:0] k;
    tags_t              tags;
  } candidate_t;

  // stored stub fields: present, bend, phi
  typedef struct packed {
    logic        present;
    logic [9:0]  bend;
    logic [11:0] phi;
  } stub_t;

  // gain word without the window
  typedef struct packed {
    logic signed [15:0] gk;
    logic signed [15:0] ga;
    logic signed [15:0] gx;
  } gains_t;

  function automatic logic signed [15:0] saturate(input logic signed [25:0] value);
    logic signed [15:0] result;
    if (value > 26'sd32767) begin
      result = 16'sh7fff;
    end else if (value < -26'sd32768) begin
      result = 16'sh8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // ==========================================================================
  // Stage valid bits and clock gates
  // ==========================================================================

  logic [12:0] stage_valid;
  logic [12:1] stage_clk;
  logic        state_clk;
  logic        track_clk;
  logic [3:0]  return_clk;
  logic        loop_continue;
  logic        track_finish;

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0]    <= seed_load || loop_continue;
      stage_valid[12:1] <= stage_valid[11:0];
    end
  end

  for (genvar stage = 1; stage <= 12; stage++) begin : gen_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage - 1] || !core_resetn),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (seed_load || loop_continue || !core_resetn),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_finish || !core_resetn),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  // return groups: coefficient, gain, own stubs, neighbor stubs
  for (genvar group = 0; group < 4; group++) begin : gen_return_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (ret_valid[group] || !core_resetn),
      .test_enable (scan_en),
      .gated_clk   (return_clk[group])
    );
  end

  // ==========================================================================
  // State register, edge 0
  // ==========================================================================

  candidate_t         state;
  candidate_t         stage12;
  logic signed [15:0] update_x;
  logic signed [15:0] update_a;
  logic signed [15:0] update_k;

  assign loop_continue = stage_valid[12] && stage12.tags.step != 2'd3;
  assign track_finish  = stage_valid[12] && stage12.tags.step == 2'd3;

  always_ff @(posedge state_clk) begin
    if (seed_load) begin
      state.x            <= seed_x;
      state.a            <= seed_a;
      state.k            <= seed_k;
      state.tags.step    <= 2'd0;
      state.tags.hits    <= 3'b000;
      state.tags.quality <= seed_quality;
      state.tags.rank    <= seed_rank;
      state.tags.slot    <= seed_slot;
    end else begin
      state.x            <= update_x;
      state.a            <= update_a;
      state.k            <= update_k;
      state.tags.step    <= stage12.tags.step + 2'd1;
      state.tags.hits    <= stage12.tags.hits;
      state.tags.quality <= stage12.tags.quality;
      state.tags.rank    <= stage12.tags.rank;
      state.tags.slot    <= stage12.tags.slot;
    end
  end

  // ==========================================================================
  // Addresses and lane request register, edges 0 to 1
  // ==========================================================================

  logic [7:0]         curvature_bin;
  logic signed [16:0] predicted;
  logic signed [7:0]  chamber;
  logic [2:0]         own_chamber;
  logic [2:0]         nbr_chamber;
  candidate_t         stage1;

  assign curvature_bin = {~state.k[15], state.k[14:8]};
  assign predicted     = 17'(state.x) + 17'(state.a);
  assign chamber       = 8'(predicted >>> 9);

  always_comb begin
    if (chamber < 8'sd0) begin
      own_chamber = 3'd0;
    end else if (chamber > 8'sd7) begin
      own_chamber = 3'd7;
    end else begin
      own_chamber = chamber[2:0];
    end
  end

  always_comb begin
    if (chamber < 8'sd8) begin
      nbr_chamber = 3'd0;
    end else if (chamber > 8'sd15) begin
      nbr_chamber = 3'd7;
    end else begin
      nbr_chamber = chamber[2:0];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    req_coef_addr <= curvature_bin;
    req_gain_addr <= {state.tags.hits, curvature_bin[7:3]};
    req_own_addr  <= {state.tags.slot, own_chamber};
    req_nbr_addr  <= {state.tags.slot, nbr_chamber};
    stage1        <= state;
  end

  assign req_valid = stage_valid[1];

  // ==========================================================================
  // Lookup, edges 1 to 5
  // ==========================================================================

  // The candidate waits beside the four lookup stages.
  candidate_t stage2;
  candidate_t stage3;
  candidate_t stage4;
  candidate_t stage5;

  always_ff @(posedge stage_clk[2]) begin
    stage2 <= stage1;
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3 <= stage2;
  end

  always_ff @(posedge stage_clk[4]) begin
    stage4 <= stage3;
  end

  always_ff @(posedge stage_clk[5]) begin
    stage5 <= stage4;
  end

  // lane return register
  logic [3:0]  return_valid;
  logic [63:0] return_coef;
  logic [63:0] return_gain;
  stub_t [1:0] return_own;
  stub_t [1:0] return_nbr;

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      return_valid <= 4'b0000;
    end else begin
      return_valid <= ret_valid;
    end
  end

  always_ff @(posedge return_clk[0]) begin
    return_coef <= ret_coef;
  end

  always_ff @(posedge return_clk[1]) begin
    return_gain <= ret_gain;
  end

  always_ff @(posedge return_clk[2]) begin
    return_own[1] <= {ret_own[63], ret_own[53:32]};
    return_own[0] <= {ret_own[31], ret_own[21:0]};
  end

  always_ff @(posedge return_clk[3]) begin
    return_nbr[1] <= {ret_nbr[63], ret_nbr[53:32]};
    return_nbr[0] <= {ret_nbr[31], ret_nbr[21:0]};
  end

  // ==========================================================================
  // Propagation, edges 5 to 8
  // ==========================================================================

  logic signed [23:0] product_xa;
  logic signed [23:0] product_xk;
  logic signed [23:0] product_ak;
  logic signed [23:0] product_kk;

  mult16_signed u_mult_xa (
    .first_clk    (stage_clk[6]),
    .second_clk   (stage_clk[7]),
    .multiplicand (return_coef[15:0]),
    .multiplier   (stage5.a),
    .product_high (product_xa)
  );

  mult16_signed u_mult_xk (
    .first_clk    (stage_clk[6]),
    .second_clk   (stage_clk[7]),
    .multiplicand (return_coef[31:16]),
    .multiplier   (stage5.k),
    .product_high (product_xk)
  );

  mult16_signed u_mult_ak (
    .first_clk    (stage_clk[6]),
    .second_clk   (stage_clk[7]),
    .multiplicand (return_coef[47:32]),
    .multiplier   (stage5.k),
    .product_high (product_ak)
  );

  mult16_signed u_mult_kk (
    .first_clk    (stage_clk[6]),
    .second_clk   (stage_clk[7]),
    .multiplicand (return_coef[63:48]),
    .multiplier   (stage5.k),
    .product_high (product_kk)
  );

  // stubs j = 0 to 3: own low, own high, neighbor low, neighbor high
  logic signed [16:0] stage6_xa;
  logic signed [15:0] stage6_a;
  logic signed [15:0] stage6_k;
  tags_t              stage6_tags;
  stub_t [3:0]        stage6_stubs;
  gains_t             stage6_gains;
  logic [15:0]        stage6_window;

  always_ff @(posedge stage_clk[6]) begin
    stage6_xa     <= 17'(stage5.x) + 17'(stage5.a);
    stage6_a      <= stage5.a;
    stage6_k      <= stage5.k;
    stage6_tags   <= stage5.tags;
    stage6_stubs  <= {return_nbr, return_own};
    stage6_gains  <= return_gain[47:0];
    stage6_window <= return_gain[63:48];
  end

  logic signed [16:0] stage7_xa;
  logic signed [15:0] stage7_a;
  logic signed [15:0] stage7_k;
  tags_t              stage7_tags;
  stub_t [3:0]        stage7_stubs;
  gains_t             stage7_gains;
  logic [15:0]        stage7_window;

  always_ff @(posedge stage_clk[7]) begin
    stage7_xa     <= stage6_xa;
    stage7_a      <= stage6_a;
    stage7_k      <= stage6_k;
    stage7_tags   <= stage6_tags;
    stage7_stubs  <= stage6_stubs;
    stage7_gains  <= stage6_gains;
    stage7_window <= stage6_window;
  end

  candidate_t  stage8;
  stub_t [3:0] stage8_stubs;
  gains_t      stage8_gains;
  logic [15:0] stage8_window;

  always_ff @(posedge stage_clk[8]) begin
    stage8.x      <= saturate(26'(stage7_xa) + 26'(product_xa) + 26'(product_xk));
    stage8.a      <= saturate(26'(stage7_a) + 26'(product_ak));
    stage8.k      <= saturate(26'(stage7_k) + 26'(product_kk));
    stage8.tags   <= stage7_tags;
    stage8_stubs  <= stage7_stubs;
    stage8_gains  <= stage7_gains;
    stage8_window <= stage7_window;
  end

  // ==========================================================================
  // Stub selection, edges 8 to 10
  // ==========================================================================

  logic signed [17:0] residual_x [4];
  logic signed [17:0] residual_a [4];
  logic [16:0]        distance [4];
  logic [3:0]         in_window;

  // Step 4 has no stubs, and its stub return registers hold older words.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      residual_x[j] = 18'({j >= 2, stage8_stubs[j].phi}) - 18'(stage8.x);
      residual_a[j] = 18'($signed(stage8_stubs[j].bend)) - 18'(stage8.a);
      distance[j]   = residual_x[j] < 0 ? 17'(-residual_x[j]) : 17'(residual_x[j]);
      in_window[j]  = stage8_stubs[j].present && stage8.tags.step != 2'd3 && distance[j] <= 17'(stage8_window);
    end
  end

  candidate_t         stage9;
  gains_t             stage9_gains;
  logic [3:0]         stage9_in_window;
  logic [16:0]        stage9_distance [4];
  logic signed [15:0] stage9_residual_x [4];
  logic signed [15:0] stage9_residual_a [4];

  always_ff @(posedge stage_clk[9]) begin
    stage9           <= stage8;
    stage9_gains     <= stage8_gains;
    stage9_in_window <= in_window;
    for (int j = 0; j < 4; j++) begin
      stage9_distance[j]   <= distance[j];
      stage9_residual_x[j] <= saturate(26'(residual_x[j]));
      stage9_residual_a[j] <= saturate(26'(residual_a[j]));
    end
  end

  // nearest in the window, lowest j among equals
  logic [3:0]         nearest;
  logic signed [15:0] selected_x;
  logic signed [15:0] selected_a;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      nearest[j] = stage9_in_window[j];
      for (int i = 0; i < 4; i++) begin
        if (i < j && stage9_in_window[i] && stage9_distance[i] <= stage9_distance[j]) begin
          nearest[j] = 1'b0;
        end
        if (i > j && stage9_in_window[i] && stage9_distance[i] < stage9_distance[j]) begin
          nearest[j] = 1'b0;
        end
      end
    end
  end

  // An unselected residual is zero, so the update leaves the state as it is.
  // Step 4 has no stub: its gains scale the curvature for the beam-line
  // correction instead.
  always_comb begin
    selected_x = 16'sd0;
    selected_a = 16'sd0;
    for (int j = 0; j < 4; j++) begin
      if (nearest[j]) begin
        selected_x = stage9_residual_x[j];
        selected_a = stage9_residual_a[j];
      end
    end
    if (stage9.tags.step == 2'd3) begin
      selected_x = stage9.k;
      selected_a = stage9.k;
    end
  end

  candidate_t         stage10;
  gains_t             stage10_gains;
  logic signed [15:0] stage10_residual_x;
  logic signed [15:0] stage10_residual_a;
  logic               stage10_selected;

  always_ff @(posedge stage_clk[10]) begin
    stage10            <= stage9;
    stage10_gains      <= stage9_gains;
    stage10_residual_x <= selected_x;
    stage10_residual_a <= selected_a;
    stage10_selected   <= |nearest;
  end

  // ==========================================================================
  // Update, edges 10 to 13
  // ==========================================================================

  logic signed [23:0] product_gx;
  logic signed [23:0] product_ga;
  logic signed [23:0] product_gk;

  mult16_signed u_mult_gx (
    .first_clk    (stage_clk[11]),
    .second_clk   (stage_clk[12]),
    .multiplicand (stage10_gains.gx),
    .multiplier   (stage10_residual_x),
    .product_high (product_gx)
  );

  mult16_signed u_mult_ga (
    .first_clk    (stage_clk[11]),
    .second_clk   (stage_clk[12]),
    .multiplicand (stage10_gains.ga),
    .multiplier   (stage10_residual_a),
    .product_high (product_ga)
  );

  mult16_signed u_mult_gk (
    .first_clk    (stage_clk[11]),
    .second_clk   (stage_clk[12]),
    .multiplicand (stage10_gains.gk),
    .multiplier   (stage10_residual_x),
    .product_high (product_gk)
  );

  // hit of the target station: step 1 sets h3, step 2 h2, step 3 h1
  candidate_t stage11;
  logic [2:0] target_hit;

  assign target_hit = 3'b100 >> stage10.tags.step;

  always_ff @(posedge stage_clk[11]) begin
    stage11           <= stage10;
    stage11.tags.hits <= stage10.tags.hits | (stage10_selected ? target_hit : 3'b000);
  end

  always_ff @(posedge stage_clk[12]) begin
    stage12 <= stage11;
  end

  assign update_x = saturate(26'(stage12.x) + 26'(product_gx));
  assign update_a = saturate(26'(stage12.a) + 26'(product_ga));
  assign update_k = saturate(26'(stage12.k) + 26'(product_gk));

  // ==========================================================================
  // Track register, edge 13 of step 4
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= track_finish;
    end
  end

  always_ff @(posedge track_clk) begin
    trk_word <= {stage12.tags.quality, stage12.tags.slot, stage12.tags.rank, stage12.tags.hits,
                 update_a, update_k, update_x};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The carried step must be the step that the phase gives the state register.
  step_matches_phase: assert property (
    @(posedge clk) disable iff (!core_resetn)
    !stage_valid[0] || state.tags.step == 2'(phase + 2'(OFFSET))
  );

  // A candidate past step 1 was in the state register 13 cycles earlier, one
  // step behind. None can follow a reset by less, so no reset guard is needed.
  // verilator lint_off TICKCOUNT
  step_takes_13_cycles: assert property (
    @(posedge clk) disable iff (!core_resetn)
    !(stage_valid[0] && state.tags.step != 2'd0)
      || ($past(stage_valid[0], 13)
          && state.tags.step == $past(state.tags.step, 13) + 2'd1
          && state.tags.rank == $past(state.tags.rank, 13)
          && state.tags.slot == $past(state.tags.slot, 13))
  );
  // verilator lint_on TICKCOUNT

  seed_enters_at_step_one: assert property (
    @(posedge clk) disable iff (!core_resetn)
    !seed_load || (!loop_continue && 2'(phase + 2'(OFFSET) + 2'd1) == 2'd0)
  );

  // Each return valid bit (coefficient, gain, own, neighbor) must follow its
  // request by exactly four edges. Step 4 reads no stub bank.
  lookup_takes_4_cycles: assert property (
    @(posedge clk) disable iff (!core_resetn)
    !($past(core_resetn, 1) && $past(core_resetn, 2) && $past(core_resetn, 3) && $past(core_resetn, 4))
      || return_valid == $past({{2{req_valid && stage1.tags.step != 2'd3}}, {2{req_valid}}}, 4)
  );

endmodule
