// ============================================================================
// axi_regs.sv: AXI4-Lite slave, status registers and table access
// ============================================================================

module axi_regs #(
  parameter int LANES = 2
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        core_resetn,
  // AXI4-Lite slave; address bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  // Table access through the core
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [2:0]  tbl_bank,
  output logic [7:0]  tbl_word,
  output logic [63:0] tbl_wdata,
  output logic        axi_reset_seen_n,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata,
  // Status from the core
  input  logic        running,
  input  logic [15:0] seed_drop_count,
  input  logic [15:0] own_drop_count,
  input  logic [15:0] nbr_drop_count,
  input  logic [15:0] crossings_count,
  input  logic [15:0] tracks_count
);

  localparam logic [31:0] ID_VALUE = 32'h4D544631;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;

  logic        access_write;
  logic        access_presented;
  logic        access_load;
  logic        access_enable;
  logic        access_clk;
  logic [15:2] access_address;
  logic [31:0] access_data;
  logic        access_strobes_full;

  logic        register_space;
  logic        table_space;
  logic        high_half;
  logic        core_access;
  logic [31:0] register_value;

  logic        staging_load;
  logic        staging_enable;
  logic        staging_clk;
  logic [31:0] staging;

  logic        read_done;
  logic        rdata_load;
  logic        rdata_enable;
  logic        rdata_clk;
  logic [31:0] rdata_next;

  // ==========================================================================
  // Decode of the accepted access
  // ==========================================================================

  assign register_space = (access_address[15:5] == 11'd0);
  assign table_space = (access_address[15:14] == 2'b10);
  assign high_half = access_address[2];
  assign core_access = table_space && (access_write ? (access_strobes_full && high_half) : 1'b1);

  always_comb begin
    case (access_address[4:2])
      3'd0:    register_value = ID_VALUE;
      3'd1:    register_value = {24'd0, 4'(LANES), 3'd0, running};
      3'd2:    register_value = {16'd0, seed_drop_count};
      3'd3:    register_value = {16'd0, own_drop_count};
      3'd4:    register_value = {16'd0, nbr_drop_count};
      3'd5:    register_value = {16'd0, crossings_count};
      3'd6:    register_value = {16'd0, tracks_count};
      default: register_value = 32'd0;
    endcase
  end

  assign tbl_write = access_write;
  assign tbl_bank = access_address[13:11];
  assign tbl_word = access_address[10:3];
  assign tbl_wdata = {access_data, staging};

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // Ready rises only after a valid has been seen, so a write and a read that
  // arrive together are ordered here, write first. A core reset seen at an
  // edge keeps the ready outputs low from that edge, which the master sees
  // at the next one. The accepted access is held through a core reset, and
  // its request stays high until the core acknowledges it.
  assign access_presented = access_write ? (s_axi_awvalid && s_axi_wvalid) : s_axi_arvalid;
  assign access_load = (state == ACCEPT) && access_presented;
  assign read_done = (state == WAIT_ACK) && tbl_ack && !access_write;

  // The AXI reset reaches the core from this register, a whole clk cycle
  // ahead of its next edge, not from the port, whose budget leaves 100 ps.
  always_ff @(posedge axi_clk) begin
    axi_reset_seen_n <= axi_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      tbl_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_resetn && s_axi_awvalid && s_axi_wvalid) begin
            access_write <= 1'b1;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= ACCEPT;
          end else if (core_resetn && s_axi_arvalid) begin
            access_write <= 1'b0;
            s_axi_arready <= 1'b1;
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          if (access_presented) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            state <= EXECUTE;
          end else if (!core_resetn) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            state <= IDLE;
          end
        end

        // A request waits for the acknowledge of the one before to fall
        EXECUTE: begin
          if (core_access) begin
            if (!tbl_ack) begin
              tbl_req <= 1'b1;
              state <= WAIT_ACK;
            end
          end else if (access_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= (table_space && access_strobes_full) ? OKAY : SLVERR;
            state <= RESPOND;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= register_space ? OKAY : SLVERR;
            state <= RESPOND;
          end
        end

        WAIT_ACK: begin
          if (tbl_ack) begin
            tbl_req <= 1'b0;
            if (access_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= OKAY;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Access registers
  // ==========================================================================

  // Cleared by the AXI reset, so the request fields are never unknown
  assign access_enable = access_load || !axi_rst_n;

  clock_gate u_access_gate (
    .clk         (axi_clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!axi_rst_n) begin
      access_address <= '0;
      access_data <= '0;
      access_strobes_full <= 1'b0;
    end else begin
      access_address <= access_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
      access_data <= s_axi_wdata;
      access_strobes_full <= (s_axi_wstrb == 4'hF);
    end
  end

  // ==========================================================================
  // Staging register
  // ==========================================================================

  assign staging_load = (state == EXECUTE) && access_write && table_space
                        && access_strobes_full && !high_half;
  assign staging_enable = staging_load || !axi_rst_n;

  clock_gate u_staging_gate (
    .clk         (axi_clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!axi_rst_n) begin
      staging <= '0;
    end else begin
      staging <= access_data;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Counters come straight from the core, whose clock edges coincide with
  // these, so the read takes them in one timed path.
  assign rdata_load = read_done || ((state == EXECUTE) && !access_write && !table_space);
  assign rdata_enable = rdata_load || !axi_rst_n;

  always_comb begin
    if (state == WAIT_ACK) begin
      rdata_next = high_half ? tbl_rdata[63:32] : tbl_rdata[31:0];
    end else if (register_space) begin
      rdata_next = register_value;
    end else begin
      rdata_next = 32'd0;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= rdata_next;
    end
  end

endmodule
