// ============================================================================
// scan_shift_tb.sv: shift check of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int SCAN_CHAINS = 24
);

  localparam int MAX_CYCLES   = 8192;
  localparam int CHECK_CYCLES = 256;

  logic                   tester_clock = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Shift mode: both clock ports on the tester clock, resets inactive
  mtf_refit dut (
    .clk            (tester_clock),
    .axi_clk        (tester_clock),
    .rst_n          (1'b1),
    .axi_rst_n      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .stub_valid     ('0),
    .stub_data      ('0),
    .stub_xing      (1'b0),
    .xchg_in_valid  ('0),
    .xchg_in_data   ('0),
    .xchg_in_xing   (1'b0),
    .xchg_out_valid (),
    .xchg_out_data  (),
    .xchg_out_xing  (),
    .trk_valid      (),
    .trk_data       (),
    .vtx_valid      (),
    .vtx_data       (),
    .s_axi_awaddr   ('0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_bresp    (),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   ('0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0)
  );

  always #5 tester_clock = ~tester_clock;

  // Expected chains: inversion parity in bit 16, length below
  logic [31:0] chain_table [SCAN_CHAINS];
  int          chain_length [SCAN_CHAINS];
  bit          chain_parity [SCAN_CHAINS];

  bit          sent     [SCAN_CHAINS][MAX_CYCLES];
  bit          observed [SCAN_CHAINS][MAX_CYCLES];
  logic [31:0] pattern  [SCAN_CHAINS];

  function automatic logic [31:0] next_pattern(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Cycles t from delay on at which the output is the input of t - delay
  function automatic int matching(int chain, int delay, bit inverted, int cycles);
    int count = 0;
    for (int t = delay; t < cycles; t++) begin
      if (observed[chain][t] == (sent[chain][t - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  string table_file;
  int    longest;
  int    cycles;
  int    failures;
  int    flops;
  int    length;
  bit    parity;
  int    good;
  int    found_delay;
  bit    found_inverted;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN CHECK FAIL: no chain table given (+chains=FILE)");
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      chain_table[chain] = '0;
    end
    $readmemh(table_file, chain_table);

    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      chain_length[chain] = int'(chain_table[chain][15:0]);
      chain_parity[chain] = chain_table[chain][16];
      if (chain_length[chain] == 0) begin
        $fatal(1, "SCAN CHECK FAIL: the chain table %s gives chain %0d no length", table_file, chain);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      pattern[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    cycles = longest + CHECK_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN CHECK FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
    end

    // Shift: sample every scan output, then drive the next pattern bit
    for (int t = 0; t < cycles; t++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        pattern[chain] = next_pattern(pattern[chain]);
        sent[chain][t] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
    end

    // Compare after exactly each chain's length, with its parity
    failures = 0;
    flops = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      length = chain_length[chain];
      parity = chain_parity[chain];
      good = matching(chain, length, parity, cycles);
      flops += length;
      if (good == cycles - length) begin
        $display("chain %2d  length %4d  parity %s  %0d bits back unchanged", chain, length,
                 parity ? "odd " : "even", good);
      end else begin
        found_delay = -1;
        found_inverted = 1'b0;
        failures++;
        for (int delay = 0; delay + 64 <= cycles && found_delay < 0; delay++) begin
          for (int inverted = 0; inverted < 2; inverted++) begin
            if (found_delay < 0 && matching(chain, delay, 1'(inverted), cycles) == cycles - delay) begin
              found_delay = delay;
              found_inverted = 1'(inverted);
            end
          end
        end
        if (found_delay < 0) begin
          $display("chain %2d  length %4d  FAIL: %0d of %0d bits wrong, and the pattern comes back at no delay",
                   chain, length, cycles - length - good, cycles - length);
        end else if (found_inverted != parity) begin
          $display("chain %2d  length %4d  FAIL: the pattern comes back after %0d cycles with the other parity",
                   chain, length, found_delay);
        end else begin
          $display("chain %2d  length %4d  FAIL: the pattern comes back after %0d cycles",
                   chain, length, found_delay);
        end
      end
    end

    if (failures > 0) begin
      $fatal(1, "SCAN CHECK FAIL: %0d of %0d chains", failures, SCAN_CHAINS);
    end
    $display("SCAN CHECK PASS: %0d chains, %0d scan flops, %0d cycles shifted", SCAN_CHAINS, flops, cycles);
    $finish;
  end

endmodule
