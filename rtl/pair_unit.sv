// ============================================================================
// pair_unit.sv: seven-best tracks, pair sequence and vertex stream
// ============================================================================

module pair_unit (
  input  logic        clk,
  input  logic        core_resetn,
  input  logic        scan_en,
  input  logic        running,
  input  logic [4:0]  xing_timer,
  input  logic        feed_valid,
  // The fit takes d0, phi0, slot and quality of a track word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] feed_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        vtx_valid,
  output logic [47:0] vtx_data
);

  // ==========================================================================
  // Crossing schedule
  // ==========================================================================

  // Cycles counted from the strobe S of the crossing. The feed carries a
  // track in the cycle in which it is on trk_valid, so the first track of a
  // crossing reaches the feed at S + 105. The pipeline accepts a feed up to
  // four cycles earlier.
  localparam int FEED_FIRST   = 105;
  localparam int FEED_STAGES  = 2;
  localparam int CLOSE_CYCLE  = FEED_FIRST + 25 + FEED_STAGES;
  localparam int VERTEX_FIRST = 154;
  localparam int FIT_STAGES   = 20;
  localparam int SELECT_CYCLE = VERTEX_FIRST - FIT_STAGES - 1;
  localparam int FINISH_CYCLE = VERTEX_FIRST - 7;

  // A flag register that is high in cycle S + n decodes the timer of cycle
  // S + n - 1, which reads (n - 2) mod 25.
  function automatic logic [4:0] timer_before(input int cycle);
    return 5'((cycle - 2) % 25);
  endfunction

  localparam logic [4:0] CLOSE_TIMER       = timer_before(CLOSE_CYCLE);
  localparam logic [4:0] SELECT_TIMER      = timer_before(SELECT_CYCLE);
  localparam logic [4:0] FINISH_TIMER      = timer_before(FINISH_CYCLE);

  logic close;
  logic finish_load;
  logic select_live;
  logic [2:0] select_first;
  logic [2:0] select_second;

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      close <= 1'b0;
      finish_load <= 1'b0;
      select_live <= 1'b0;
    end else begin
      close <= running && (xing_timer == CLOSE_TIMER);
      finish_load <= running && (xing_timer == FINISH_TIMER);
      if (running && (xing_timer == SELECT_TIMER)) begin
        select_live <= 1'b1;
      end else if ((select_first == 3'd5) && (select_second == 3'd6)) begin
        select_live <= 1'b0;
      end
    end
  end

  // Pair order (0, 1), (0, 2), ..., (0, 6), (1, 2), ..., (5, 6)
  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      select_first <= 3'd0;
      select_second <= 3'd1;
    end else if (xing_timer == SELECT_TIMER) begin
      select_first <= 3'd0;
      select_second <= 3'd1;
    end else if (select_second == 3'd6) begin
      select_first <= select_first + 3'd1;
      select_second <= select_first + 3'd2;
    end else begin
      select_second <= select_second + 3'd1;
    end
  end

  // ==========================================================================
  // Feed register and collection
  // ==========================================================================

  logic        track_valid;
  logic [15:0] track_d0;
  logic [15:0] track_phi0;
  logic [3:0]  track_quality;
  logic [3:0]  track_slot;

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    track_d0 <= feed_word[15:0];
    track_phi0 <= feed_word[47:32];
    track_quality <= feed_word[63:60];
    track_slot <= feed_word[59:56];
  end

  logic [6:0]       rank_valid;
  logic [6:0][15:0] rank_d0;
  logic [6:0][15:0] rank_phi0;
  logic [6:0][3:0]  rank_quality;
  logic [6:0][3:0]  rank_slot;

  seven_best u_seven_best (
    .clk           (clk),
    .core_resetn   (core_resetn),
    .scan_en       (scan_en),
    .close         (close),
    .track_valid   (track_valid),
    .track_d0      (track_d0),
    .track_phi0    (track_phi0),
    .track_quality (track_quality),
    .track_slot    (track_slot),
    .rank_valid    (rank_valid),
    .rank_d0       (rank_d0),
    .rank_phi0     (rank_phi0),
    .rank_quality  (rank_quality),
    .rank_slot     (rank_slot)
  );

  // ==========================================================================
  // Fit and finish buffers
  // ==========================================================================

  // The fit buffer takes the closed list while the next crossing collects,
  // and feeds the pair operands. The last pairs of a crossing are still in
  // the divider when the fit buffer takes the next list, so the finish
  // buffer keeps a second copy for the product stage.
  logic             fit_load;
  logic             fit_clk;
  logic [6:0]       fit_valid;
  logic [6:0][15:0] fit_d0;
  logic [6:0][15:0] fit_phi0;
  logic [6:0][3:0]  fit_quality;
  logic [6:0][3:0]  fit_slot;

  assign fit_load = close || !core_resetn;

  clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_load),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    if (!core_resetn) begin
      fit_valid <= '0;
    end else begin
      fit_valid <= rank_valid;
    end
  end

  always_ff @(posedge fit_clk) begin
    fit_d0 <= rank_d0;
    fit_phi0 <= rank_phi0;
    fit_quality <= rank_quality;
    fit_slot <= rank_slot;
  end

  logic             finish_enable;
  logic             finish_clk;
  logic [6:0][15:0] finish_d0;
  logic [6:0][15:0] finish_phi0;
  logic [6:0][3:0]  finish_quality;
  logic [6:0][3:0]  finish_slot;

  assign finish_enable = finish_load || !core_resetn;

  clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (finish_enable),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_d0 <= fit_d0;
    finish_phi0 <= fit_phi0;
    finish_quality <= fit_quality;
    finish_slot <= fit_slot;
  end

  // ==========================================================================
  // Pair issue
  // ==========================================================================

  logic        issue_valid;
  logic [2:0]  issue_first;
  logic [2:0]  issue_second;
  logic [16:0] issue_difference;
  logic [16:0] issue_divisor;
  logic [15:0] first_d0;
  logic [15:0] first_phi0;
  logic [15:0] second_d0;
  logic [15:0] second_phi0;

  // Position 7 never holds a track, and padding the tables to eight entries
  // leaves no select value undefined.
  logic [7:0]       operand_valid;
  logic [7:0][15:0] operand_d0;
  logic [7:0][15:0] operand_phi0;

  assign operand_valid = {1'b0, fit_valid};
  assign operand_d0 = {16'd0, fit_d0};
  assign operand_phi0 = {16'd0, fit_phi0};

  assign first_d0 = operand_d0[select_first];
  assign first_phi0 = operand_phi0[select_first];
  assign second_d0 = operand_d0[select_second];
  assign second_phi0 = operand_phi0[select_second];

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= select_live && operand_valid[select_first] && operand_valid[select_second];
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= select_first;
    issue_second <= select_second;
    issue_difference <= {second_d0[15], second_d0} - {first_d0[15], first_d0};
    issue_divisor <= {first_phi0[15], first_phi0} - {second_phi0[15], second_phi0};
  end

  vertex_fit u_vertex_fit (
    .clk             (clk),
    .core_resetn     (core_resetn),
    .pair_valid      (issue_valid),
    .pair_first      (issue_first),
    .pair_second     (issue_second),
    .pair_difference (issue_difference),
    .pair_divisor    (issue_divisor),
    .finish_d0       (finish_d0),
    .finish_phi0     (finish_phi0),
    .finish_quality  (finish_quality),
    .finish_slot     (finish_slot),
    .vtx_valid       (vtx_valid),
    .vtx_data        (vtx_data)
  );

endmodule
