// ============================================================================
// xchg_rx.sv: neighbor stub input and neighbor bank writes
// ============================================================================

module xchg_rx (
  input  logic              clk,
  input  logic              core_resetn,
  input  logic              scan_en,
  input  logic [3:0]        xchg_in_valid,
  input  logic [127:0]      xchg_in_data,
  input  logic              xchg_in_xing,
  input  logic              running,
  input  logic [4:0]        xing_timer,
  input  logic [3:0]        xing_slot,
  output logic [3:0]        nbr_wr_en,
  output logic [3:0][6:0]   nbr_wr_addr,
  output logic [3:0]        nbr_wr_high,
  output logic [3:0][31:0]  nbr_wr_stub,
  output logic [15:0]       nbr_drop_count
);

  // Last own timer value at which a neighbor strobe is accepted
  localparam logic [4:0] ACCEPT_LAST = 5'd8;
  // Port cycles that a neighbor crossing stays open after its strobe
  localparam logic [4:0] OPEN_CYCLES = 5'd24;

  logic [3:0]   valid_q;
  logic         strobe_q;
  logic [127:0] data_q;
  logic         own_start;
  logic         taken_now;
  logic         taken_q;
  logic         accept;
  logic [4:0]   remaining_q;
  logic         crossing_open;
  logic [3:0]   slot_q;
  logic [3:0]   write_slot;

  // ==========================================================================
  // East input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      valid_q <= '0;
      strobe_q <= 1'b0;
    end else begin
      valid_q <= xchg_in_valid;
      strobe_q <= xchg_in_xing;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= xchg_in_data;
  end

  // ==========================================================================
  // Neighbor crossing
  // ==========================================================================

  // A neighbor strobe of port cycle N sits in strobe_q in cycle N + 1, where
  // the own timer reads N - S.
  assign own_start = running && (xing_timer == 5'd0);
  assign taken_now = taken_q && !own_start;
  assign accept = strobe_q && running && (xing_timer <= ACCEPT_LAST) && !taken_now;

  assign crossing_open = accept || (remaining_q != 5'd0);
  assign write_slot = accept ? xing_slot : slot_q;

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      taken_q <= 1'b0;
      remaining_q <= '0;
      slot_q <= '0;
    end else begin
      taken_q <= taken_now || accept;
      if (accept) begin
        remaining_q <= OPEN_CYCLES;
      end else if (remaining_q != 5'd0) begin
        remaining_q <= remaining_q - 5'd1;
      end
      slot_q <= write_slot;
    end
  end

  // ==========================================================================
  // Neighbor bank writes
  // ==========================================================================

  stub_writer u_writer (
    .clk            (clk),
    .core_resetn    (core_resetn),
    .scan_en        (scan_en),
    .stub_valid     (valid_q),
    .stub_data      (data_q),
    .crossing_start (accept),
    .crossing_open  (crossing_open),
    .crossing_slot  (write_slot),
    .wr_en          (nbr_wr_en),
    .wr_addr        (nbr_wr_addr),
    .wr_high        (nbr_wr_high),
    .wr_stub        (nbr_wr_stub),
    .drop_count     (nbr_drop_count)
  );

endmodule
