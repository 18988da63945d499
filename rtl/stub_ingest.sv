// ============================================================================
// stub_ingest.sv: own stub input, crossing timer and exchange output
// ============================================================================

module stub_ingest (
  input  logic              clk,
  input  logic              core_resetn,
  input  logic              scan_en,
  input  logic [3:0]        stub_valid,
  input  logic [127:0]      stub_data,
  input  logic              stub_xing,
  output logic [3:0]        xchg_out_valid,
  output logic [127:0]      xchg_out_data,
  output logic              xchg_out_xing,
  output logic              running,
  output logic [4:0]        xing_timer,
  output logic [3:0]        xing_slot,
  output logic [3:0]        own_wr_en,
  output logic [3:0][6:0]   own_wr_addr,
  output logic [3:0]        own_wr_high,
  output logic [3:0][31:0]  own_wr_stub,
  output logic              slot_clear_en,
  output logic [3:0]        slot_clear_slot,
  output logic [15:0]       own_drop_count,
  output logic [15:0]       crossings_count
);

  logic [3:0]   valid_q;
  logic         strobe_q;
  logic [127:0] data_q;
  logic         running_q;
  logic [4:0]   timer_q;
  logic [3:0]   slot_q;
  logic [3:0]   slot_following_q;
  logic         crossings_clk;
  logic         crossings_load;

  // ==========================================================================
  // South input registers
  // ==========================================================================

  // The synchronous reset drops words of the port cycles up to R. The data
  // register has none and follows the port in every cycle.
  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      valid_q <= '0;
      strobe_q <= 1'b0;
    end else begin
      valid_q <= stub_valid;
      strobe_q <= stub_xing;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= stub_data;
  end

  // ==========================================================================
  // Crossing timer and slot
  // ==========================================================================

  // An accepted strobe is in strobe_q in cycle S + 1, where the timer, the
  // slot and the running flag take it without waiting for a register.
  assign running = running_q || strobe_q;
  assign xing_timer = strobe_q ? 5'd0 : timer_q;
  assign xing_slot = strobe_q ? slot_following_q : slot_q;

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      running_q <= 1'b0;
      timer_q <= '0;
      slot_q <= '0;
      slot_following_q <= '0;
    end else begin
      running_q <= running;
      if (!running) begin
        timer_q <= '0;
      end else if (xing_timer == 5'd24) begin
        timer_q <= '0;
      end else begin
        timer_q <= xing_timer + 5'd1;
      end
      if (strobe_q) begin
        slot_q <= slot_following_q;
        slot_following_q <= slot_following_q + 4'd1;
      end
    end
  end

  // Slot clear at the opening of a crossing, with its first writes
  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      slot_clear_en <= 1'b0;
      slot_clear_slot <= '0;
    end else begin
      slot_clear_en <= strobe_q;
      slot_clear_slot <= xing_slot;
    end
  end

  // Crossing counter
  assign crossings_load = strobe_q || !core_resetn;

  clock_gate u_crossings_gate (
    .clk         (clk),
    .enable      (crossings_load),
    .test_enable (scan_en),
    .gated_clk   (crossings_clk)
  );

  always_ff @(posedge crossings_clk) begin
    if (!core_resetn) begin
      crossings_count <= '0;
    end else begin
      crossings_count <= crossings_count + 16'd1;
    end
  end

  // ==========================================================================
  // Own bank writes
  // ==========================================================================

  // Stubs before the first accepted strobe belong to no crossing and are
  // not counted.
  stub_writer u_writer (
    .clk            (clk),
    .core_resetn    (core_resetn),
    .scan_en        (scan_en),
    .stub_valid     (valid_q & {4{running}}),
    .stub_data      (data_q),
    .crossing_start (strobe_q),
    .crossing_open  (running),
    .crossing_slot  (xing_slot),
    .wr_en          (own_wr_en),
    .wr_addr        (own_wr_addr),
    .wr_high        (own_wr_high),
    .wr_stub        (own_wr_stub),
    .drop_count     (own_drop_count)
  );

  // ==========================================================================
  // East exchange output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      xchg_out_valid <= '0;
      xchg_out_xing <= 1'b0;
    end else begin
      xchg_out_valid <= valid_q & {4{running}};
      xchg_out_xing <= strobe_q;
    end
  end

  always_ff @(posedge clk) begin
    xchg_out_data <= data_q;
  end

endmodule
