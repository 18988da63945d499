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

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        tbl_req,
  output logic        tbl_write,
  output logic [2:0]  tbl_bank,
  output logic [7:0]  tbl_word,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata,

  input  logic        running,
  input  logic [15:0] seed_drop_count,
  input  logic [15:0] own_drop_count,
  input  logic [15:0] nbr_drop_count,
  input  logic [15:0] crossings_count,
  input  logic [15:0] tracks_count
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID    = 32'h4D544631;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CORE_WAIT_FREE,
    CORE_WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        core_hold;
  logic        is_write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] staging;
  logic        request;
  logic        response_valid;
  logic [1:0]  response;
  logic [31:0] read_data;

  logic        write_accept;
  logic        read_accept;
  logic        table_space;
  logic        register_space;
  logic        full_strobe;
  logic        high_half;
  logic        needs_core;
  logic [31:0] register_value;
  logic        response_done;
  logic        staging_load;
  logic        staging_clk;
  logic        access_load;
  logic        access_clk;
  logic        read_data_load;
  logic        read_data_clk;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  assign write_accept  = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept   = read_ready && s_axi_arvalid;
  assign response_done = response_valid && (is_write ? s_axi_bready : s_axi_rready);

  // The core reset is seen at one edge, and ready is low from the next one.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      core_hold <= 1'b0;
    end else begin
      core_hold <= !core_resetn;
    end
  end

  // Ready rises for one cycle once valid is seen, so every output is a
  // register. A write is taken before a read offered in the same cycle.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= (state == IDLE) && !write_ready && !read_ready && !core_hold
                     && s_axi_awvalid && s_axi_wvalid;
      read_ready  <= (state == IDLE) && !write_ready && !read_ready && !core_hold
                     && s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid);
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;

  // ==========================================================================
  // Accepted access
  // ==========================================================================

  assign access_load = write_accept || read_accept || !axi_rst_n;

  clock_gate u_access_gate (
    .clk         (axi_clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!axi_rst_n) begin
      is_write     <= 1'b0;
      address      <= '0;
      write_data   <= '0;
      write_strobe <= '0;
    end else if (write_accept) begin
      is_write     <= 1'b1;
      address      <= s_axi_awaddr;
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end else begin
      is_write     <= 1'b0;
      address      <= s_axi_araddr;
      write_data   <= write_data;
      write_strobe <= write_strobe;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign table_space    = address[15:14] == 2'b10;
  assign register_space = address[15:5] == '0;
  assign full_strobe    = write_strobe == 4'hF;
  assign high_half      = address[2];
  assign needs_core     = table_space && (!is_write || (full_strobe && high_half));

  always_comb begin
    case (address[4:2])
      3'd0:    register_value = BLOCK_ID;
      3'd1:    register_value = {24'b0, 4'(LANES), 3'b0, running};
      3'd2:    register_value = {16'b0, seed_drop_count};
      3'd3:    register_value = {16'b0, own_drop_count};
      3'd4:    register_value = {16'b0, nbr_drop_count};
      3'd5:    register_value = {16'b0, crossings_count};
      3'd6:    register_value = {16'b0, tracks_count};
      default: register_value = '0;
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // A core request is raised only once the acknowledge of an earlier one has
  // fallen, so a completion that outlives an AXI reset answers nothing.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state          <= IDLE;
      request        <= 1'b0;
      response_valid <= 1'b0;
      response       <= RESP_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (write_accept || read_accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (needs_core) begin
            state <= CORE_WAIT_FREE;
          end else begin
            state          <= RESPOND;
            response_valid <= 1'b1;
            if (is_write) begin
              response <= (table_space && full_strobe) ? RESP_OKAY : RESP_SLVERR;
            end else begin
              response <= register_space ? RESP_OKAY : RESP_SLVERR;
            end
          end
        end
        CORE_WAIT_FREE: begin
          if (!tbl_ack) begin
            state   <= CORE_WAIT_ACK;
            request <= 1'b1;
          end
        end
        CORE_WAIT_ACK: begin
          if (tbl_ack) begin
            state          <= RESPOND;
            request        <= 1'b0;
            response_valid <= 1'b1;
            response       <= RESP_OKAY;
          end
        end
        RESPOND: begin
          if (response_done) begin
            state          <= IDLE;
            response_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Staging register and read data
  // ==========================================================================

  assign staging_load = (state == DECODE && is_write && table_space && full_strobe && !high_half)
                        || !axi_rst_n;

  clock_gate u_staging_gate (
    .clk         (axi_clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!axi_rst_n) begin
      staging <= '0;
    end else begin
      staging <= write_data;
    end
  end

  assign read_data_load = (state == DECODE && !is_write && !needs_core)
                          || (state == CORE_WAIT_ACK && tbl_ack && !is_write)
                          || !axi_rst_n;

  clock_gate u_read_data_gate (
    .clk         (axi_clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!axi_rst_n) begin
      read_data <= '0;
    end else if (state == CORE_WAIT_ACK) begin
      read_data <= high_half ? tbl_rdata[63:32] : tbl_rdata[31:0];
    end else begin
      read_data <= register_space ? register_value : '0;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign s_axi_bvalid = response_valid && is_write;
  assign s_axi_bresp  = response;
  assign s_axi_rvalid = response_valid && !is_write;
  assign s_axi_rresp  = response;
  assign s_axi_rdata  = read_data;

  assign tbl_req   = request;
  assign tbl_write = is_write;
  assign tbl_bank  = address[13:11];
  assign tbl_word  = address[10:3];
  assign tbl_wdata = {write_data, staging};

endmodule
