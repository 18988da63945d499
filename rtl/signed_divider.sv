// ============================================================================
// signed_divider.sv: pipelined saturating vertex radius divider
// ============================================================================

module signed_divider (
  input  logic        clk,
  input  logic [16:0] dividend,
  input  logic [16:0] divisor,
  output logic [15:0] quotient,
  output logic        divisor_zero
);

  // The quotient is sat16(trunc(dividend * 256 / divisor)), and 0 with
  // divisor_zero for a zero divisor. Both operands lie within -65535 to
  // 65535, as differences of two 16-bit values do.
  logic [15:0] dividend_negated;
  logic [15:0] divisor_negated;
  logic [15:0] dividend_magnitude;
  logic [15:0] divisor_magnitude;
  logic        negative;
  logic        zero;

  // ==========================================================================
  // Magnitudes and signs
  // ==========================================================================

  assign dividend_negated = 16'd0 - dividend[15:0];
  assign divisor_negated = 16'd0 - divisor[15:0];

  always_ff @(posedge clk) begin
    dividend_magnitude <= dividend[16] ? dividend_negated : dividend[15:0];
    divisor_magnitude <= divisor[16] ? divisor_negated : divisor[15:0];
    negative <= dividend[16] ^ divisor[16];
    zero <= (divisor == 17'd0);
  end

  // ==========================================================================
  // Restoring division, one quotient bit a cycle
  // ==========================================================================

  // The scaled dividend is {dividend_magnitude, 8'b0}. A quotient of 2^15 or
  // more saturates, which is known before the first step, so 15 steps find
  // the rest. Each step holds the dividend bits still to come above the
  // quotient bits found so far, 7 bits until the low zeros are reached.
  for (genvar step = 14; step >= 0; step--) begin : gen_step
    localparam int BITS = (step >= 8) ? 7 : 15 - step;
    localparam int BITS_IN = (step >= 8) ? 7 : 14 - step;

    logic [15:0]        remainder_in;
    logic [15:0]        divisor_in;
    logic [BITS_IN-1:0] bits_in;
    logic [16:0]     shifted;
    logic            quotient_bit;
    logic [BITS-1:0] bits;
    logic            negative_hold;
    logic            zero_hold;
    logic            overflow_hold;

    // Step inputs
    if (step == 14) begin : gen_first
      logic overflow;

      assign remainder_in = {7'd0, dividend_magnitude[15:7]};
      assign divisor_in = divisor_magnitude;
      assign bits_in = dividend_magnitude[6:0];
      assign overflow = remainder_in >= divisor_in;

      always_ff @(posedge clk) begin
        negative_hold <= negative;
        zero_hold <= zero;
        overflow_hold <= overflow;
      end
    end else begin : gen_next
      assign remainder_in = gen_step[step + 1].gen_carry.remainder;
      assign divisor_in = gen_step[step + 1].gen_carry.divisor_hold;
      assign bits_in = gen_step[step + 1].bits;

      always_ff @(posedge clk) begin
        negative_hold <= gen_step[step + 1].negative_hold;
        zero_hold <= gen_step[step + 1].zero_hold;
        overflow_hold <= gen_step[step + 1].overflow_hold;
      end
    end

    // Subtract and select
    if (step >= 8) begin : gen_shift_dividend
      assign shifted = {remainder_in, bits_in[BITS_IN-1]};
    end else begin : gen_shift_zero
      assign shifted = {remainder_in, 1'b0};
    end

    if (step >= 8) begin : gen_bits_dividend
      always_ff @(posedge clk) begin
        bits <= {bits_in[BITS_IN-2:0], quotient_bit};
      end
    end else begin : gen_bits_zero
      always_ff @(posedge clk) begin
        bits <= {bits_in, quotient_bit};
      end
    end

    // The last step leaves no remainder or divisor for a later one
    if (step > 0) begin : gen_carry
      logic [16:0] trial;
      logic [15:0] remainder;
      logic [15:0] divisor_hold;

      assign trial = shifted - {1'b0, divisor_in};
      assign quotient_bit = !trial[16];

      always_ff @(posedge clk) begin
        remainder <= quotient_bit ? trial[15:0] : shifted[15:0];
        divisor_hold <= divisor_in;
      end
    end else begin : gen_last
      assign quotient_bit = shifted >= {1'b0, divisor_in};
    end
  end

  // ==========================================================================
  // Sign and saturation
  // ==========================================================================

  logic [14:0] magnitude;
  logic [15:0] magnitude_negated;

  assign magnitude = gen_step[0].bits;
  assign magnitude_negated = 16'd0 - {1'b0, magnitude};

  always_ff @(posedge clk) begin
    if (gen_step[0].zero_hold) begin
      quotient <= 16'd0;
    end else if (gen_step[0].overflow_hold) begin
      quotient <= gen_step[0].negative_hold ? 16'h8000 : 16'h7FFF;
    end else begin
      quotient <= gen_step[0].negative_hold ? magnitude_negated : {1'b0, magnitude};
    end
    divisor_zero <= gen_step[0].zero_hold;
  end

endmodule
