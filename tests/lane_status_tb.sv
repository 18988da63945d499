// ============================================================================
// lane_status_tb.sv: STATUS lane field of the top level
// ============================================================================

module lane_status_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam int          RESET_CYCLES   = 8;
  localparam int          RESPONSE_LIMIT = 100;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  mtf_refit dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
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
    .s_axi_araddr   (STATUS_ADDRESS),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every axi_clk rising edge is a clk rising edge, as in the block testbench.
  always begin
    #0.5;
    {clk, axi_clk} = {1'b1, ~axi_clk};
    #0.5;
    clk = 1'b0;
  end

  // ==========================================================================
  // Read of STATUS
  // ==========================================================================

  int waited = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    {rst_n, axi_rst_n} = 2'b11;
    repeat (4) @(posedge axi_clk);

    @(negedge clk);
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < RESPONSE_LIMIT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(posedge axi_clk);
      waited++;
      @(negedge clk);
    end

    if (s_axi_rvalid !== 1'b1) begin
      $display("STATUS read: no response in %0d axi_clk cycles", RESPONSE_LIMIT);
      $display("LANE STATUS FAIL");
    end
    else if (s_axi_rresp !== 2'b00 || $isunknown(s_axi_rdata[7:4])) begin
      $display("STATUS read: response %b, data %h", s_axi_rresp, s_axi_rdata);
      $display("LANE STATUS FAIL");
    end
    else begin
      $display("STATUS[7:4] = %0d", s_axi_rdata[7:4]);
      $display("LANE STATUS PASS");
    end
    $finish;
  end

endmodule
