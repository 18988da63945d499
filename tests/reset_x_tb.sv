// ============================================================================
// reset_x_tb.sv: four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int SCAN_CHAINS = 24;
  localparam int RUN_CYCLES  = 400;

  logic                   clk = 1'b0;
  logic                   axi_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  logic [3:0]             stub_valid = '0;
  logic [127:0]           stub_data = '0;
  logic                   stub_xing = 1'b0;
  logic [3:0]             xchg_in_valid = '0;
  logic [127:0]           xchg_in_data = '0;
  logic                   xchg_in_xing = 1'b0;
  logic [3:0]             xchg_out_valid;
  logic [127:0]           xchg_out_data;
  logic                   xchg_out_xing;
  logic                   trk_valid;
  logic [63:0]            trk_data;
  logic                   vtx_valid;
  logic [47:0]            vtx_data;
  logic [15:0]            s_axi_awaddr = '0;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [31:0]            s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready = 1'b1;
  logic [15:0]            s_axi_araddr = '0;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b1;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mtf_refit dut (.*);

  // Clocks, axi_clk rising on every other clk rising edge
  always #0.5 clk = !clk;
  always #1.0 axi_clk = !axi_clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [17:0] control;

  assign control = {trk_valid, vtx_valid, xchg_out_valid, xchg_out_xing,
                    s_axi_awready, s_axi_wready, s_axi_arready,
                    s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
                    scan_out[0]};

  int unknown_cycles = 0;
  int checked_cycles = 0;
  int tracks_seen = 0;
  int stalled_writes = 0;

  task automatic check_control(int cycle);
    checked_cycles++;
    if (trk_valid === 1'b1) begin
      tracks_seen++;
    end
    if ($isunknown(control) || $isunknown(scan_out)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("cycle %0d: unknown control output %b", cycle, control);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One crossing every 25 cycles, with a stub on every station, so seeds,
  // lanes and the track stream all run. Tables are never loaded, so track
  // data may be unknown; only the valid and handshake outputs are checked.
  task automatic drive_cycle(int cycle);
    stub_xing = (cycle % 25) == 0;
    stub_valid = (cycle % 25) < 8 ? 4'hF : 4'h0;
    for (int station = 0; station < 4; station++) begin
      stub_data[32 * station +: 32] = {6'd0, 4'(cycle % 16), 10'(cycle * 7), 12'(cycle * 131 + station * 512)};
    end
    xchg_in_xing = (cycle % 25) == 3;
    xchg_in_valid = (cycle % 25) < 6 ? 4'hF : 4'h0;
    xchg_in_data = ~stub_data;
    s_axi_arvalid = (cycle % 50) == 20;
    s_axi_araddr = 16'h0004;
  endtask

  // ==========================================================================
  // Table load
  // ==========================================================================

  // Every table word is written with zeros, so that the lanes read known
  // words: macro content is unknown at power-up, as on silicon.
  task automatic write_word(logic [15:0] address);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int wait_cycles = 0; !(s_axi_awready === 1'b1); wait_cycles++) begin
      if (wait_cycles == 100) begin
        stalled_writes++;
        break;
      end
      @(posedge axi_clk);
      check_control(-1);
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int wait_cycles = 0; !(s_axi_bvalid === 1'b1); wait_cycles++) begin
      if (wait_cycles == 100) begin
        stalled_writes++;
        break;
      end
      @(posedge axi_clk);
      check_control(-1);
    end
  endtask

  // Watchdog
  initial begin
    #400000;
    $error("RESET CHECK FAIL: watchdog after %0d checked cycles, %0d unknown", checked_cycles, unknown_cycles);
    $finish;
  end

  initial begin
    // both resets at their minimum lengths: two axi_clk cycles cover rst_n too
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word++) begin
        if (stalled_writes == 0) begin
          write_word(16'h8000 | 16'(bank << 11) | 16'(word << 3));
          write_word(16'h8004 | 16'(bank << 11) | 16'(word << 3));
        end
      end
    end

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= 1) begin
        check_control(cycle);
      end
      drive_cycle(cycle);
    end

    $display("reset check: %0d cycles checked, %0d with an unknown control output, %0d tracks, %0d stalled table writes",
             checked_cycles, unknown_cycles, tracks_seen, stalled_writes);
    if (unknown_cycles != 0 || tracks_seen == 0 || stalled_writes != 0) begin
      $error("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
