// ============================================================================
// saturating_counter.sv: 16-bit status counter held at its maximum
// ============================================================================

module saturating_counter #(
  parameter int STEP_WIDTH = 3
) (
  input  logic                  clk,
  input  logic                  core_resetn,
  input  logic                  scan_en,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic        count_load;
  logic        count_clk;
  logic [16:0] sum;

  assign count_load = (|step) || !core_resetn;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  assign sum = {1'b0, count} + {{(17 - STEP_WIDTH){1'b0}}, step};

  always_ff @(posedge count_clk) begin
    if (!core_resetn) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
