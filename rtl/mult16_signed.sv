// ============================================================================
// mult16_signed.sv: two-stage signed multiplier, product scaled by 1/256
// ============================================================================

module mult16_signed (
  input  logic               first_clk,
  input  logic               second_clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [23:0] product_high
);

  logic signed [7:0]  high_digit;
  logic signed [8:0]  low_digit;
  logic signed [23:0] high_product;
  logic signed [24:0] low_product;
  logic signed [23:0] high_partial;
  logic signed [15:0] low_partial;

  // partial products, one per multiplier byte
  assign high_digit   = multiplier[15:8];
  assign low_digit    = {1'b0, multiplier[7:0]};
  assign high_product = 24'(multiplicand) * 24'(high_digit);
  assign low_product  = 25'(multiplicand) * 25'(low_digit);

  // The low byte of the product is the low byte of low_product and never
  // carries, so (m * n) >>> 8 is high_product + (low_product >>> 8) exactly.
  always_ff @(posedge first_clk) begin
    high_partial <= high_product;
    low_partial  <= 16'(low_product >>> 8);
  end

  always_ff @(posedge second_clk) begin
    product_high <= high_partial + 24'(low_partial);
  end

endmodule
