// ============================================================================
// vertex_fit.sv: pipelined transverse vertex fit of one pair
// ============================================================================

module vertex_fit (
  input  logic             clk,
  input  logic             core_resetn,
  input  logic             pair_valid,
  input  logic [2:0]       pair_first,
  input  logic [2:0]       pair_second,
  input  logic [16:0]      pair_difference,
  input  logic [16:0]      pair_divisor,
  input  logic [6:0][15:0] finish_d0,
  input  logic [6:0][15:0] finish_phi0,
  input  logic [6:0][3:0]  finish_quality,
  input  logic [6:0][3:0]  finish_slot,
  output logic             vtx_valid,
  output logic [47:0]      vtx_data
);

  // Operands to quotient in signed_divider
  localparam int DIVIDE_CYCLES = 17;

  logic [15:0] radius;
  logic        parallel;

  logic [DIVIDE_CYCLES-1:1]       trail_valid;
  logic [DIVIDE_CYCLES-1:1][2:0]  trail_first;
  logic [DIVIDE_CYCLES-1:1][2:0]  trail_second;

  logic        head_valid;
  logic [2:0]  head_first;
  logic [2:0]  head_second;
  logic [15:0] head_d0;
  logic [15:0] head_phi0;
  logic [4:0]  head_quality;
  logic [3:0]  head_slot;

  logic               product_valid;
  logic [2:0]         product_first;
  logic [2:0]         product_second;
  logic [15:0]        product_d0;
  logic [15:0]        product_radius;
  logic               product_parallel;
  logic [4:0]         product_quality;
  logic [3:0]         product_slot;
  logic signed [23:0] product_high;
  logic signed [15:0] product_low;
  logic signed [23:0] high_digit_product;
  logic signed [24:0] low_digit_product;

  logic signed [24:0] position_sum;
  logic [15:0]        position;
  logic               vertex_valid;
  logic [47:0]        vertex_word;

  // ==========================================================================
  // Radius
  // ==========================================================================

  signed_divider u_divider (
    .clk          (clk),
    .dividend     (pair_difference),
    .divisor      (pair_divisor),
    .quotient     (radius),
    .divisor_zero (parallel)
  );

  // Pair tags beside the divider
  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      trail_valid <= '0;
    end else begin
      trail_valid <= {trail_valid[DIVIDE_CYCLES-2:1], pair_valid};
    end
  end

  always_ff @(posedge clk) begin
    trail_first <= {trail_first[DIVIDE_CYCLES-2:1], pair_first};
    trail_second <= {trail_second[DIVIDE_CYCLES-2:1], pair_second};
  end

  // ==========================================================================
  // Track fields of the pair, alongside the radius
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= trail_valid[DIVIDE_CYCLES-1];
    end
  end

  // Tables padded to eight entries, so no select value is undefined
  logic [7:0][15:0] track_d0;
  logic [7:0][15:0] track_phi0;
  logic [7:0][3:0]  track_quality;
  logic [7:0][3:0]  track_slot;
  logic [2:0]       first;
  logic [2:0]       second;

  assign track_d0 = {16'd0, finish_d0};
  assign track_phi0 = {16'd0, finish_phi0};
  assign track_quality = {4'd0, finish_quality};
  assign track_slot = {4'd0, finish_slot};
  assign first = trail_first[DIVIDE_CYCLES-1];
  assign second = trail_second[DIVIDE_CYCLES-1];

  always_ff @(posedge clk) begin
    head_first <= first;
    head_second <= second;
    head_d0 <= track_d0[first];
    head_phi0 <= track_phi0[first];
    head_quality <= {1'b0, track_quality[first]} + {1'b0, track_quality[second]};
    head_slot <= track_slot[first];
  end

  // ==========================================================================
  // Product phi0 * r, one partial product per radius byte
  // ==========================================================================

  // The low byte of the full product never carries into the rest, so
  // (phi0 * r) >>> 8 is product_high + product_low exactly.
  assign high_digit_product = 24'($signed(head_phi0)) * 24'($signed(radius[15:8]));
  assign low_digit_product = 25'($signed(head_phi0)) * 25'($signed({1'b0, radius[7:0]}));

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= head_first;
    product_second <= head_second;
    product_d0 <= head_d0;
    product_radius <= radius;
    product_parallel <= parallel;
    product_quality <= head_quality;
    product_slot <= head_slot;
    product_high <= high_digit_product;
    product_low <= 16'(low_digit_product >>> 8);
  end

  // ==========================================================================
  // Position and vertex word
  // ==========================================================================

  assign position_sum = 25'($signed(product_d0)) + 25'(product_high) + 25'(product_low);

  always_comb begin
    if (position_sum > 25'sd32767) begin
      position = 16'h7FFF;
    end else if (position_sum < -25'sd32768) begin
      position = 16'h8000;
    end else begin
      position = position_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      vertex_valid <= 1'b0;
    end else begin
      vertex_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    vertex_word <= {product_quality, product_parallel, product_slot,
                    product_second, product_first, position, product_radius};
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      vtx_valid <= 1'b0;
      vtx_data <= '0;
    end else begin
      vtx_valid <= vertex_valid;
      vtx_data <= vertex_valid ? vertex_word : 48'd0;
    end
  end

endmodule
