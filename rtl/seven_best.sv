// ============================================================================
// seven_best.sv: ranked list of the seven most displaced tracks
// ============================================================================

module seven_best (
  input  logic             clk,
  input  logic             core_resetn,
  input  logic             scan_en,
  input  logic             close,
  input  logic             track_valid,
  input  logic [15:0]      track_d0,
  input  logic [15:0]      track_phi0,
  input  logic [3:0]       track_quality,
  input  logic [3:0]       track_slot,
  output logic [6:0]       rank_valid,
  output logic [6:0][15:0] rank_d0,
  output logic [6:0][15:0] rank_phi0,
  output logic [6:0][3:0]  rank_quality,
  output logic [6:0][3:0]  rank_slot
);

  logic        candidate_valid;
  logic [15:0] candidate_magnitude;
  logic [15:0] candidate_d0;
  logic [15:0] candidate_phi0;
  logic [3:0]  candidate_quality;
  logic [3:0]  candidate_slot;
  logic [15:0] d0_negated;

  logic [6:0] occupied;
  logic [6:0] beaten;
  logic [6:0] placed;

  // ==========================================================================
  // Candidate register
  // ==========================================================================

  // 16 bits unsigned hold |d0| exactly, 32768 included
  assign d0_negated = 16'd0 - track_d0;

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= track_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_magnitude <= track_d0[15] ? d0_negated : track_d0;
    candidate_d0 <= track_d0;
    candidate_phi0 <= track_phi0;
    candidate_quality <= track_quality;
    candidate_slot <= track_slot;
  end

  // ==========================================================================
  // Insertion
  // ==========================================================================

  // A close empties the list in the same cycle, so the candidate then opens
  // the next crossing's list at position 0. A candidate beats an empty
  // position or a strictly smaller |d0|, so an equal earlier track keeps
  // its rank. Occupied positions form a prefix in rank order, so beaten is
  // 0 up to the insertion point and 1 from it on.
  assign occupied = rank_valid & {7{!close}};

  for (genvar position = 0; position < 7; position++) begin : gen_position
    logic        entry_load;
    logic        entry_clk;
    logic        entry_valid;
    logic [15:0] entry_magnitude;
    logic [15:0] entry_d0;
    logic [15:0] entry_phi0;
    logic [3:0]  entry_quality;
    logic [3:0]  entry_slot;

    assign rank_valid[position] = entry_valid;
    assign rank_d0[position] = entry_d0;
    assign rank_phi0[position] = entry_phi0;
    assign rank_quality[position] = entry_quality;
    assign rank_slot[position] = entry_slot;

    assign beaten[position] = candidate_valid
                              && (!occupied[position]
                                  || (candidate_magnitude > entry_magnitude));

    if (position == 0) begin : gen_head
      assign placed[position] = beaten[position];
    end else begin : gen_tail
      assign placed[position] = beaten[position] && !beaten[position - 1];
    end

    // Entry gate, open while the entry changes or resets
    assign entry_load = beaten[position] || close || !core_resetn;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (position == 0) begin : gen_head_entry
      always_ff @(posedge entry_clk) begin
        if (!core_resetn) begin
          entry_valid <= 1'b0;
        end else begin
          entry_valid <= placed[position];
        end
      end

      always_ff @(posedge entry_clk) begin
        entry_magnitude <= candidate_magnitude;
        entry_d0 <= candidate_d0;
        entry_phi0 <= candidate_phi0;
        entry_quality <= candidate_quality;
        entry_slot <= candidate_slot;
      end
    end else begin : gen_tail_entry
      // Shift down behind the candidate
      always_ff @(posedge entry_clk) begin
        if (!core_resetn) begin
          entry_valid <= 1'b0;
        end else if (placed[position]) begin
          entry_valid <= 1'b1;
        end else if (beaten[position]) begin
          entry_valid <= occupied[position - 1];
        end else begin
          entry_valid <= occupied[position];
        end
      end

      always_ff @(posedge entry_clk) begin
        if (placed[position]) begin
          entry_magnitude <= candidate_magnitude;
          entry_d0 <= candidate_d0;
          entry_phi0 <= candidate_phi0;
          entry_quality <= candidate_quality;
          entry_slot <= candidate_slot;
        end else begin
          entry_magnitude <= gen_position[position - 1].entry_magnitude;
          entry_d0 <= rank_d0[position - 1];
          entry_phi0 <= rank_phi0[position - 1];
          entry_quality <= rank_quality[position - 1];
          entry_slot <= rank_slot[position - 1];
        end
      end
    end
  end

endmodule
