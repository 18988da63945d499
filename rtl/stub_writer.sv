// ============================================================================
// stub_writer.sv: stub bank writes, two per chamber and crossing
// ============================================================================

module stub_writer (
  input  logic             clk,
  input  logic             core_resetn,
  input  logic             scan_en,
  input  logic [3:0]       stub_valid,
  // Bits 31 to 26 of each stub word are ignored by definition.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     stub_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             crossing_start,
  input  logic             crossing_open,
  input  logic [3:0]       crossing_slot,
  output logic [3:0]       wr_en,
  output logic [3:0][6:0]  wr_addr,
  output logic [3:0]       wr_high,
  output logic [3:0][31:0] wr_stub,
  output logic [15:0]      drop_count
);

  logic [3:0] write;
  logic [3:0] write_q;
  logic [3:0] reject_q;
  logic [2:0] reject_sum;

  // Station write paths
  for (genvar station = 0; station < 4; station++) begin : gen_station
    logic [2:0]      chamber;
    logic [7:0][1:0] fill_now;
    logic [7:0][1:0] fill_next;
    logic [7:0][1:0] fill_q;
    logic [1:0]      chamber_fill;
    logic            station_load;
    logic            station_clk;
    logic [6:0]      address_q;
    logic            high_q;
    logic [25:0]     stub_q;

    assign chamber = stub_data[32 * station + 9 +: 3];

    // Stubs held by each chamber in this crossing
    always_comb begin
      for (int index = 0; index < 8; index++) begin
        fill_now[index] = crossing_start ? 2'd0 : fill_q[index];
      end
    end

    assign chamber_fill = fill_now[chamber];
    assign write[station] = stub_valid[station] && crossing_open && !chamber_fill[1];

    always_comb begin
      for (int index = 0; index < 8; index++) begin
        fill_next[index] = fill_now[index];
        if (write[station] && chamber == 3'(index)) begin
          fill_next[index] = fill_now[index] + 2'd1;
        end
      end
    end

    // Chamber fill and write word
    assign station_load = stub_valid[station] || crossing_start || !core_resetn;

    clock_gate u_station_gate (
      .clk         (clk),
      .enable      (station_load),
      .test_enable (scan_en),
      .gated_clk   (station_clk)
    );

    always_ff @(posedge station_clk) begin
      if (!core_resetn) begin
        fill_q <= '0;
        address_q <= '0;
        high_q <= 1'b0;
        stub_q <= '0;
      end else begin
        fill_q <= fill_next;
        address_q <= {crossing_slot, chamber};
        high_q <= chamber_fill[0];
        stub_q <= stub_data[32 * station +: 26];
      end
    end

    assign wr_addr[station] = address_q;
    assign wr_high[station] = high_q;
    assign wr_stub[station] = {1'b1, 5'b0, stub_q};
  end

  // Write enables and rejected stubs
  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      write_q <= '0;
      reject_q <= '0;
    end else begin
      write_q <= write;
      reject_q <= stub_valid & ~write;
    end
  end

  assign wr_en = write_q;

  // Drop counter
  assign reject_sum = {2'b0, reject_q[0]} + {2'b0, reject_q[1]} + {2'b0, reject_q[2]} + {2'b0, reject_q[3]};

  saturating_counter #(
    .STEP_WIDTH (3)
  ) u_drop_counter (
    .clk         (clk),
    .core_resetn (core_resetn),
    .scan_en     (scan_en),
    .step        (reject_sum),
    .count       (drop_count)
  );

endmodule
