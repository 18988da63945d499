// ============================================================================
// track_merge.sv: track stream output and pair unit feed
// ============================================================================

module track_merge #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   core_resetn,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_trk_valid,
  input  logic [LANES-1:0][63:0] lane_trk_word,
  output logic                   trk_valid,
  output logic [63:0]            trk_data,
  output logic                   feed_valid,
  output logic [63:0]            feed_word,
  output logic [15:0]            tracks_count
);

  logic        any_track;
  logic [63:0] merged;
  logic        word_load;
  logic        word_clk;
  logic        tracks_load;
  logic        tracks_clk;

  // Lanes finish at distinct phases, so at most one track is valid here.
  assign any_track = |lane_trk_valid;

  always_comb begin
    merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_trk_valid[lane]) begin
        merged = merged | lane_trk_word[lane];
      end
    end
  end

  // ==========================================================================
  // Output and feed registers
  // ==========================================================================

  // The feed registers hold the same track in the same cycle as trk_valid.
  // They are kept apart so that the north output registers drive their
  // ports alone, and the word gate opens one cycle more to clear the data.
  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      trk_valid <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      trk_valid <= any_track;
      feed_valid <= any_track;
    end
  end

  assign word_load = any_track || feed_valid || !core_resetn;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!core_resetn) begin
      trk_data <= '0;
      feed_word <= '0;
    end else begin
      trk_data <= merged;
      feed_word <= merged;
    end
  end

  // ==========================================================================
  // Track counter
  // ==========================================================================

  assign tracks_load = feed_valid || !core_resetn;

  clock_gate u_tracks_gate (
    .clk         (clk),
    .enable      (tracks_load),
    .test_enable (scan_en),
    .gated_clk   (tracks_clk)
  );

  always_ff @(posedge tracks_clk) begin
    if (!core_resetn) begin
      tracks_count <= '0;
    end else begin
      tracks_count <= tracks_count + 16'd1;
    end
  end

endmodule
