// ==========================================================================
// mtf_refit.sv  --  displaced-muon Kalman refit block, top level
// ==========================================================================

module mtf_refit #(
  parameter int LANES       = 2,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,

  input  logic [3:0]             stub_valid,
  input  logic [127:0]           stub_data,
  input  logic                   stub_xing,

  input  logic [3:0]             xchg_in_valid,
  input  logic [127:0]           xchg_in_data,
  input  logic                   xchg_in_xing,
  output logic [3:0]             xchg_out_valid,
  output logic [127:0]           xchg_out_data,
  output logic                   xchg_out_xing,

  output logic                   trk_valid,
  output logic [63:0]            trk_data,
  output logic                   vtx_valid,
  output logic [47:0]            vtx_data,

  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [15:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Core reset register
  // --------------------------------------------------------------------------

  logic core_resetn;

  always_ff @(posedge clk) begin
    core_resetn <= rst_n;
  end

  // Chains are stitched after placement; the inputs stay unread until then.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Crossing timing and own stubs
  // --------------------------------------------------------------------------

  logic              running;
  logic [4:0]        xing_timer;
  logic [3:0]        xing_slot;
  logic [3:0]        own_wr_en;
  logic [3:0][6:0]   own_wr_addr;
  logic [3:0]        own_wr_high;
  logic [3:0][31:0]  own_wr_stub;
  logic              slot_clear_en;
  logic [3:0]        slot_clear_slot;
  logic [15:0]       own_drop_count;
  logic [15:0]       crossings_count;

  stub_ingest u_stub_ingest (
    .clk             (clk),
    .core_resetn     (core_resetn),
    .scan_en         (scan_en),
    .stub_valid      (stub_valid),
    .stub_data       (stub_data),
    .stub_xing       (stub_xing),
    .xchg_out_valid  (xchg_out_valid),
    .xchg_out_data   (xchg_out_data),
    .xchg_out_xing   (xchg_out_xing),
    .running         (running),
    .xing_timer      (xing_timer),
    .xing_slot       (xing_slot),
    .own_wr_en       (own_wr_en),
    .own_wr_addr     (own_wr_addr),
    .own_wr_high     (own_wr_high),
    .own_wr_stub     (own_wr_stub),
    .slot_clear_en   (slot_clear_en),
    .slot_clear_slot (slot_clear_slot),
    .own_drop_count  (own_drop_count),
    .crossings_count (crossings_count)
  );

  // --------------------------------------------------------------------------
  // Neighbor stubs
  // --------------------------------------------------------------------------

  logic [3:0]        nbr_wr_en;
  logic [3:0][6:0]   nbr_wr_addr;
  logic [3:0]        nbr_wr_high;
  logic [3:0][31:0]  nbr_wr_stub;
  logic [15:0]       nbr_drop_count;

  xchg_rx u_xchg_rx (
    .clk            (clk),
    .core_resetn    (core_resetn),
    .scan_en        (scan_en),
    .xchg_in_valid  (xchg_in_valid),
    .xchg_in_data   (xchg_in_data),
    .xchg_in_xing   (xchg_in_xing),
    .running        (running),
    .xing_timer     (xing_timer),
    .xing_slot      (xing_slot),
    .nbr_wr_en      (nbr_wr_en),
    .nbr_wr_addr    (nbr_wr_addr),
    .nbr_wr_high    (nbr_wr_high),
    .nbr_wr_stub    (nbr_wr_stub),
    .nbr_drop_count (nbr_drop_count)
  );

  // --------------------------------------------------------------------------
  // Stub banks
  // --------------------------------------------------------------------------

  // Read ports: stations 1 to 3 belong to the crossbar, station 4 own and
  // neighbor to the seed scheduler.
  logic [3:0]        own_rd_en;
  logic [3:0][6:0]   own_rd_addr;
  logic [3:0][63:0]  own_rd_data;
  logic [3:0]        nbr_rd_en;
  logic [3:0][6:0]   nbr_rd_addr;
  logic [3:0][63:0]  nbr_rd_data;

  stub_bank u_stub_own_1 (
    .clk         (clk),
    .core_resetn (core_resetn),
    .wr_en       (own_wr_en[0]),
    .wr_addr     (own_wr_addr[0]),
    .wr_high     (own_wr_high[0]),
    .wr_stub     (own_wr_stub[0]),
    .clear_en    (slot_clear_en),
    .clear_slot  (slot_clear_slot),
    .rd_en       (own_rd_en[0]),
    .rd_addr     (own_rd_addr[0]),
    .rd_data     (own_rd_data[0])
  );

  stub_bank u_stub_own_2 (
    .clk         (clk),
    .core_resetn (core_resetn),
    .wr_en       (own_wr_en[1]),
    .wr_addr     (own_wr_addr[1]),
    .wr_high     (own_wr_high[1]),
    .wr_stub     (own_wr_stub[1]),
    .clear_en    (slot_clear_en),
    .clear_slot  (slot_clear_slot),
    .rd_en       (own_rd_en[1]),
    .rd_addr     (own_rd_addr[1]),
    .rd_data     (own_rd_data[1])
  );

  stub_bank u_stub_own_3 (
    .clk         (clk),
    .core_resetn (core_resetn),
    .wr_en       (own_wr_en[2]),
    .wr_addr     (own_wr_addr[2]),
    .wr_high     (own_wr_high[2]),
    .wr_stub     (own_wr_stub[2]),
    .clear_en    (slot_clear_en),
    .clear_slot  (slot_clear_slot),
    .rd_en       (own_rd_en[2]),
    .rd_addr     (own_rd_addr[2]),
    .rd_data     (own_rd_data[2])
  );

  stub_bank u_stub_own_4 (
    .clk         (clk),
    .core_resetn (core_resetn),
    .wr_en       (own_wr_en[3]),
    .wr_addr     (own_wr_addr[3]),
    .wr_high     (own_wr_high[3]),
    .wr_stub     (own_wr_stub[3]),
    .clear_en    (slot_clear_en),
    .clear_slot  (slot_clear_slot),
    .rd_en       (own_rd_en[3]),
    .rd_addr     (own_rd_addr[3]),
    .rd_data     (own_rd_data[3])
  );

  stub_bank u_stub_nbr_1 (
    .clk         (clk),
    .core_resetn (core_resetn),
    .wr_en       (nbr_wr_en[0]),
    .wr_addr     (nbr_wr_addr[0]),
    .wr_high     (nbr_wr_high[0]),
    .wr_stub     (nbr_wr_stub[0]),
    .clear_en    (slot_clear_en),
    .clear_slot  (slot_clear_slot),
    .rd_en       (nbr_rd_en[0]),
    .rd_addr     (nbr_rd_addr[0]),
    .rd_data     (nbr_rd_data[0])
  );

  stub_bank u_stub_nbr_2 (
    .clk         (clk),
    .core_resetn (core_resetn),
    .wr_en       (nbr_wr_en[1]),
    .wr_addr     (nbr_wr_addr[1]),
    .wr_high     (nbr_wr_high[1]),
    .wr_stub     (nbr_wr_stub[1]),
    .clear_en    (slot_clear_en),
    .clear_slot  (slot_clear_slot),
    .rd_en       (nbr_rd_en[1]),
    .rd_addr     (nbr_rd_addr[1]),
    .rd_data     (nbr_rd_data[1])
  );

  stub_bank u_stub_nbr_3 (
    .clk         (clk),
    .core_resetn (core_resetn),
    .wr_en       (nbr_wr_en[2]),
    .wr_addr     (nbr_wr_addr[2]),
    .wr_high     (nbr_wr_high[2]),
    .wr_stub     (nbr_wr_stub[2]),
    .clear_en    (slot_clear_en),
    .clear_slot  (slot_clear_slot),
    .rd_en       (nbr_rd_en[2]),
    .rd_addr     (nbr_rd_addr[2]),
    .rd_data     (nbr_rd_data[2])
  );

  stub_bank u_stub_nbr_4 (
    .clk         (clk),
    .core_resetn (core_resetn),
    .wr_en       (nbr_wr_en[3]),
    .wr_addr     (nbr_wr_addr[3]),
    .wr_high     (nbr_wr_high[3]),
    .wr_stub     (nbr_wr_stub[3]),
    .clear_en    (slot_clear_en),
    .clear_slot  (slot_clear_slot),
    .rd_en       (nbr_rd_en[3]),
    .rd_addr     (nbr_rd_addr[3]),
    .rd_data     (nbr_rd_data[3])
  );

  // --------------------------------------------------------------------------
  // Table banks
  // --------------------------------------------------------------------------

  logic [3:0]        coef_ce;
  logic [3:0]        coef_we;
  logic [3:0][7:0]   coef_addr;
  logic [3:0][63:0]  coef_wdata;
  logic [3:0][63:0]  coef_rdata;
  logic [3:0]        gain_ce;
  logic [3:0]        gain_we;
  logic [3:0][7:0]   gain_addr;
  logic [3:0][63:0]  gain_wdata;
  logic [3:0][63:0]  gain_rdata;

  table_bank u_coef_bank_1 (
    .clk   (clk),
    .ce    (coef_ce[0]),
    .we    (coef_we[0]),
    .addr  (coef_addr[0]),
    .wdata (coef_wdata[0]),
    .rdata (coef_rdata[0])
  );

  table_bank u_coef_bank_2 (
    .clk   (clk),
    .ce    (coef_ce[1]),
    .we    (coef_we[1]),
    .addr  (coef_addr[1]),
    .wdata (coef_wdata[1]),
    .rdata (coef_rdata[1])
  );

  table_bank u_coef_bank_3 (
    .clk   (clk),
    .ce    (coef_ce[2]),
    .we    (coef_we[2]),
    .addr  (coef_addr[2]),
    .wdata (coef_wdata[2]),
    .rdata (coef_rdata[2])
  );

  table_bank u_coef_bank_4 (
    .clk   (clk),
    .ce    (coef_ce[3]),
    .we    (coef_we[3]),
    .addr  (coef_addr[3]),
    .wdata (coef_wdata[3]),
    .rdata (coef_rdata[3])
  );

  table_bank u_gain_bank_1 (
    .clk   (clk),
    .ce    (gain_ce[0]),
    .we    (gain_we[0]),
    .addr  (gain_addr[0]),
    .wdata (gain_wdata[0]),
    .rdata (gain_rdata[0])
  );

  table_bank u_gain_bank_2 (
    .clk   (clk),
    .ce    (gain_ce[1]),
    .we    (gain_we[1]),
    .addr  (gain_addr[1]),
    .wdata (gain_wdata[1]),
    .rdata (gain_rdata[1])
  );

  table_bank u_gain_bank_3 (
    .clk   (clk),
    .ce    (gain_ce[2]),
    .we    (gain_we[2]),
    .addr  (gain_addr[2]),
    .wdata (gain_wdata[2]),
    .rdata (gain_rdata[2])
  );

  table_bank u_gain_bank_4 (
    .clk   (clk),
    .ce    (gain_ce[3]),
    .we    (gain_we[3]),
    .addr  (gain_addr[3]),
    .wdata (gain_wdata[3]),
    .rdata (gain_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Lookup crossbar
  // --------------------------------------------------------------------------

  logic [1:0]              phase;
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0][7:0]   req_coef_addr;
  logic [LANES-1:0][7:0]   req_gain_addr;
  logic [LANES-1:0][6:0]   req_own_addr;
  logic [LANES-1:0][6:0]   req_nbr_addr;
  logic [LANES-1:0][3:0]   ret_valid;
  logic [LANES-1:0][63:0]  ret_coef;
  logic [LANES-1:0][63:0]  ret_gain;
  logic [LANES-1:0][63:0]  ret_own;
  logic [LANES-1:0][63:0]  ret_nbr;
  logic                    tbl_req;
  logic                    tbl_write;
  logic [2:0]              tbl_bank;
  logic [7:0]              tbl_word;
  logic [63:0]             tbl_wdata;
  logic                    tbl_ack;
  logic                    axi_reset_seen_n;
  logic [63:0]             tbl_rdata;

  lookup_xbar #(
    .LANES (LANES)
  ) u_lookup_xbar (
    .clk           (clk),
    .core_resetn   (core_resetn),
    .axi_reset_seen_n (axi_reset_seen_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .req_valid     (req_valid),
    .req_coef_addr (req_coef_addr),
    .req_gain_addr (req_gain_addr),
    .req_own_addr  (req_own_addr),
    .req_nbr_addr  (req_nbr_addr),
    .ret_valid     (ret_valid),
    .ret_coef      (ret_coef),
    .ret_gain      (ret_gain),
    .ret_own       (ret_own),
    .ret_nbr       (ret_nbr),
    .coef_ce       (coef_ce),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .gain_ce       (gain_ce),
    .gain_we       (gain_we),
    .gain_addr     (gain_addr),
    .gain_wdata    (gain_wdata),
    .gain_rdata    (gain_rdata),
    .own_rd_en     (own_rd_en[2:0]),
    .own_rd_addr   (own_rd_addr[2:0]),
    .own_rd_data   (own_rd_data[2:0]),
    .nbr_rd_en     (nbr_rd_en[2:0]),
    .nbr_rd_addr   (nbr_rd_addr[2:0]),
    .nbr_rd_data   (nbr_rd_data[2:0]),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_bank      (tbl_bank),
    .tbl_word      (tbl_word),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata)
  );

  // --------------------------------------------------------------------------
  // Seed scheduler
  // --------------------------------------------------------------------------

  logic [LANES-1:0]  seed_load;
  logic [15:0]       seed_x;
  logic [15:0]       seed_a;
  logic [15:0]       seed_k;
  logic [3:0]        seed_quality;
  logic [4:0]        seed_rank;
  logic [3:0]        seed_slot;
  logic [15:0]       seed_drop_count;

  seed_sched #(
    .LANES (LANES)
  ) u_seed_sched (
    .clk             (clk),
    .core_resetn     (core_resetn),
    .scan_en         (scan_en),
    .running         (running),
    .xing_timer      (xing_timer),
    .xing_slot       (xing_slot),
    .phase           (phase),
    .s4_rd_en        (own_rd_en[3]),
    .s4_rd_addr      (own_rd_addr[3]),
    .s4_rd_data      (own_rd_data[3]),
    .s4_nbr_rd_en    (nbr_rd_en[3]),
    .s4_nbr_rd_addr  (nbr_rd_addr[3]),
    .s4_nbr_rd_data  (nbr_rd_data[3]),
    .seed_load       (seed_load),
    .seed_x          (seed_x),
    .seed_a          (seed_a),
    .seed_k          (seed_k),
    .seed_quality    (seed_quality),
    .seed_rank       (seed_rank),
    .seed_slot       (seed_slot),
    .seed_drop_count (seed_drop_count)
  );

  // --------------------------------------------------------------------------
  // Refit lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]        lane_trk_valid;
  logic [LANES-1:0][63:0]  lane_trk_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    // Offsets 0, 2 for two lanes and 0, 1, 2 for three keep the steps apart.
    localparam int OFFSET = (LANES == 2) ? 2 * lane : lane;

    refit_lane #(
      .OFFSET (OFFSET)
    ) u_lane (
      .clk           (clk),
      .core_resetn   (core_resetn),
      .scan_en       (scan_en),
      .phase         (phase),
      .seed_load     (seed_load[lane]),
      .seed_x        (seed_x),
      .seed_a        (seed_a),
      .seed_k        (seed_k),
      .seed_quality  (seed_quality),
      .seed_rank     (seed_rank),
      .seed_slot     (seed_slot),
      .req_valid     (req_valid[lane]),
      .req_coef_addr (req_coef_addr[lane]),
      .req_gain_addr (req_gain_addr[lane]),
      .req_own_addr  (req_own_addr[lane]),
      .req_nbr_addr  (req_nbr_addr[lane]),
      .ret_valid     (ret_valid[lane]),
      .ret_coef      (ret_coef[lane]),
      .ret_gain      (ret_gain[lane]),
      .ret_own       (ret_own[lane]),
      .ret_nbr       (ret_nbr[lane]),
      .trk_valid     (lane_trk_valid[lane]),
      .trk_word      (lane_trk_word[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Track stream
  // --------------------------------------------------------------------------

  logic              feed_valid;
  logic [63:0]       feed_word;
  logic [15:0]       tracks_count;

  track_merge #(
    .LANES (LANES)
  ) u_track_merge (
    .clk            (clk),
    .core_resetn    (core_resetn),
    .scan_en        (scan_en),
    .lane_trk_valid (lane_trk_valid),
    .lane_trk_word  (lane_trk_word),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .feed_valid     (feed_valid),
    .feed_word      (feed_word),
    .tracks_count   (tracks_count)
  );

  // --------------------------------------------------------------------------
  // Pair unit
  // --------------------------------------------------------------------------

  pair_unit u_pair_unit (
    .clk         (clk),
    .core_resetn (core_resetn),
    .scan_en     (scan_en),
    .running     (running),
    .xing_timer  (xing_timer),
    .feed_valid  (feed_valid),
    .feed_word   (feed_word),
    .vtx_valid   (vtx_valid),
    .vtx_data    (vtx_data)
  );

  // --------------------------------------------------------------------------
  // AXI4-Lite slave
  // --------------------------------------------------------------------------

  axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .core_resetn     (core_resetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_bank        (tbl_bank),
    .tbl_word        (tbl_word),
    .tbl_wdata       (tbl_wdata),
    .axi_reset_seen_n (axi_reset_seen_n),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .running         (running),
    .seed_drop_count (seed_drop_count),
    .own_drop_count  (own_drop_count),
    .nbr_drop_count  (nbr_drop_count),
    .crossings_count (crossings_count),
    .tracks_count    (tracks_count)
  );

endmodule
