// ============================================================================
// lookup_xbar.sv: rotating-slot lookup crossbar and table access
// ============================================================================

module lookup_xbar #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   core_resetn,
  input  logic                   axi_reset_seen_n,
  input  logic                   scan_en,
  output logic [1:0]             phase,

  input  logic [LANES-1:0]       req_valid,
  input  logic [LANES-1:0][7:0]  req_coef_addr,
  input  logic [LANES-1:0][7:0]  req_gain_addr,
  input  logic [LANES-1:0][6:0]  req_own_addr,
  input  logic [LANES-1:0][6:0]  req_nbr_addr,

  output logic [LANES-1:0][3:0]  ret_valid,
  output logic [LANES-1:0][63:0] ret_coef,
  output logic [LANES-1:0][63:0] ret_gain,
  output logic [LANES-1:0][63:0] ret_own,
  output logic [LANES-1:0][63:0] ret_nbr,

  output logic [3:0]             coef_ce,
  output logic [3:0]             coef_we,
  output logic [3:0][7:0]        coef_addr,
  output logic [3:0][63:0]       coef_wdata,
  input  logic [3:0][63:0]       coef_rdata,
  output logic [3:0]             gain_ce,
  output logic [3:0]             gain_we,
  output logic [3:0][7:0]        gain_addr,
  output logic [3:0][63:0]       gain_wdata,
  input  logic [3:0][63:0]       gain_rdata,

  output logic [2:0]             own_rd_en,
  output logic [2:0][6:0]        own_rd_addr,
  input  logic [2:0][63:0]       own_rd_data,
  output logic [2:0]             nbr_rd_en,
  output logic [2:0][6:0]        nbr_rd_addr,
  input  logic [2:0][63:0]       nbr_rd_data,

  input  logic                   tbl_req,
  input  logic                   tbl_write,
  input  logic [2:0]             tbl_bank,
  input  logic [7:0]             tbl_word,
  input  logic [63:0]            tbl_wdata,
  output logic                   tbl_ack,
  output logic [63:0]            tbl_rdata
);

  function automatic logic [1:0] lane_offset(input int lane);
    return (LANES == 2) ? 2'(2 * lane) : 2'(lane);
  endfunction

  // ==========================================================================
  // Phase and slot owners
  // ==========================================================================

  // request_owner[s][L] is set when lane L's request register feeds the banks
  // of step s + 1 in this cycle, and return_step[L][s] when lane L takes their
  // returns. Both are decoded a cycle early from the next phase.
  logic [1:0]                  next_phase;
  logic [3:0][LANES-1:0]       request_owner;
  logic [LANES-1:0][3:0]       return_step;

  assign next_phase = core_resetn ? phase + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    phase <= next_phase;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < 4; s++) begin
        request_owner[s][lane] <= 2'(next_phase + lane_offset(lane) + 2'd3) == 2'(s);
        return_step[lane][s]   <= 2'(next_phase + lane_offset(lane)) == 2'(s);
      end
    end
  end

  // ==========================================================================
  // Table access for the AXI4-Lite slave
  // ==========================================================================

  logic       axi_reset_sample;
  logic       request_sample;
  logic       access_write;
  logic [2:0] access_bank;
  logic [7:0] access_word;
  logic       drop;
  logic       bank_free;
  logic       issue;
  logic       access_busy;
  logic       write_stage;
  logic       read_stage2;
  logic       read_stage3;
  logic       read_stage4;
  logic       ack_set;
  logic [7:0] table_issue;
  logic [7:0] table_axi_read;

  // The AXI reset comes from a register of the slave on axi_clk.
  always_ff @(posedge clk) begin
    axi_reset_sample <= axi_reset_seen_n;
  end

  assign drop      = !core_resetn || !axi_reset_sample;
  assign bank_free = !(|request_owner[access_bank[1:0]]);
  assign issue     = request_sample && !access_busy && !tbl_ack && bank_free && !drop;
  assign ack_set   = write_stage || read_stage4;

  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      request_sample <= 1'b0;
    end else begin
      request_sample <= tbl_req;
    end
  end

  // The access fields are stable while the request is high, so a copy taken
  // with request_sample matches it and keeps the slave's wires off the issue.
  always_ff @(posedge clk) begin
    access_write <= tbl_write;
    access_bank  <= tbl_bank;
    access_word  <= tbl_word;
  end

  // A dropped access leaves the request high through a core reset, so it is
  // issued again once both resets are over.
  always_ff @(posedge clk) begin
    if (drop) begin
      access_busy <= 1'b0;
      write_stage <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
      read_stage4 <= 1'b0;
      tbl_ack     <= 1'b0;
    end else begin
      access_busy <= (access_busy || issue) && !ack_set;
      write_stage <= issue && access_write;
      read_stage2 <= issue && !access_write;
      read_stage3 <= read_stage2;
      read_stage4 <= read_stage3;
      if (ack_set) begin
        tbl_ack <= 1'b1;
      end else if (!request_sample) begin
        tbl_ack <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      table_issue[bank]    = issue && access_bank == 3'(bank);
      table_axi_read[bank] = read_stage3 && access_bank == 3'(bank);
    end
  end

  // ==========================================================================
  // Table banks: coefficient steps 1 to 4, then gain steps 1 to 4
  // ==========================================================================

  logic [7:0]                  table_ce;
  logic [7:0]                  table_we;
  logic [7:0][7:0]             table_addr;
  logic [7:0][63:0]            table_rdata;
  logic [7:0][63:0]            table_return_data;
  logic [7:0][LANES-1:0]       table_return_valid;

  assign table_rdata = {gain_rdata, coef_rdata};
  assign coef_ce     = table_ce[3:0];
  assign gain_ce     = table_ce[7:4];
  assign coef_we     = table_we[3:0];
  assign gain_we     = table_we[7:4];
  assign coef_addr   = table_addr[3:0];
  assign gain_addr   = table_addr[7:4];

  // The write data comes straight from the slave's word register, which is
  // stable while the request is high, so no bank holds a copy.
  assign coef_wdata = {4{tbl_wdata}};
  assign gain_wdata = {4{tbl_wdata}};

  for (genvar bank = 0; bank < 8; bank++) begin : gen_table
    localparam int STEP = bank % 4;

    logic [LANES-1:0] lane_hit;
    logic [7:0]       lane_addr;
    logic [LANES-1:0] request_valid;
    logic [LANES-1:0] macro_valid;
    logic [LANES-1:0] return_valid;
    logic [63:0]      return_data;
    logic             return_clk;

    assign lane_hit = request_owner[STEP] & req_valid;

    always_comb begin
      lane_addr = 8'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (request_owner[STEP][lane]) begin
          lane_addr = (bank < 4) ? req_coef_addr[lane] : req_gain_addr[lane];
        end
      end
    end

    // bank-side request register, edge 2, and macro inputs
    always_ff @(posedge clk) begin
      if (!core_resetn) begin
        request_valid   <= '0;
        table_ce[bank]  <= 1'b0;
        table_we[bank]  <= 1'b0;
      end else begin
        request_valid   <= lane_hit;
        table_ce[bank]  <= |lane_hit || table_issue[bank];
        table_we[bank]  <= table_issue[bank] && access_write;
      end
    end

    always_ff @(posedge clk) begin
      if (table_issue[bank]) begin
        table_addr[bank] <= access_word;
      end else if (|lane_hit) begin
        table_addr[bank] <= lane_addr;
      end
    end

    // macro capture, edge 3
    always_ff @(posedge clk) begin
      if (!core_resetn) begin
        macro_valid <= '0;
      end else begin
        macro_valid <= request_valid;
      end
    end

    // bank-side return register, edge 4
    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (|macro_valid || table_axi_read[bank] || !core_resetn),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge clk) begin
      if (!core_resetn) begin
        return_valid <= '0;
      end else begin
        return_valid <= macro_valid;
      end
    end

    always_ff @(posedge return_clk) begin
      return_data <= table_rdata[bank];
    end

    assign table_return_data[bank]  = return_data;
    assign table_return_valid[bank] = return_valid;
  end

  // ==========================================================================
  // Stub banks: own stations 1 to 3, then neighbor stations 1 to 3
  // ==========================================================================

  logic [5:0]                  stub_rd_en;
  logic [5:0][6:0]             stub_rd_addr;
  logic [5:0][63:0]            stub_rd_data;
  logic [5:0][63:0]            stub_return_data;
  logic [5:0][LANES-1:0]       stub_return_valid;

  assign stub_rd_data = {nbr_rd_data, own_rd_data};
  assign own_rd_en    = stub_rd_en[2:0];
  assign nbr_rd_en    = stub_rd_en[5:3];
  assign own_rd_addr  = stub_rd_addr[2:0];
  assign nbr_rd_addr  = stub_rd_addr[5:3];

  // Station n is the target of step 4 - n.
  for (genvar bank = 0; bank < 6; bank++) begin : gen_stub
    localparam int STEP = 2 - (bank % 3);

    logic [LANES-1:0] lane_hit;
    logic [6:0]       lane_addr;
    logic [LANES-1:0] request_valid;
    logic [LANES-1:0] macro_valid;
    logic [LANES-1:0] return_valid;
    logic [63:0]      return_data;
    logic             return_clk;

    assign lane_hit = request_owner[STEP] & req_valid;

    always_comb begin
      lane_addr = 7'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (request_owner[STEP][lane]) begin
          lane_addr = (bank < 3) ? req_own_addr[lane] : req_nbr_addr[lane];
        end
      end
    end

    // bank-side request register, edge 2
    always_ff @(posedge clk) begin
      if (!core_resetn) begin
        request_valid    <= '0;
        stub_rd_en[bank] <= 1'b0;
      end else begin
        request_valid    <= lane_hit;
        stub_rd_en[bank] <= |lane_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (|lane_hit) begin
        stub_rd_addr[bank] <= lane_addr;
      end
    end

    // macro capture, edge 3
    always_ff @(posedge clk) begin
      if (!core_resetn) begin
        macro_valid <= '0;
      end else begin
        macro_valid <= request_valid;
      end
    end

    // bank-side return register, edge 4
    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (|macro_valid || !core_resetn),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge clk) begin
      if (!core_resetn) begin
        return_valid <= '0;
      end else begin
        return_valid <= macro_valid;
      end
    end

    always_ff @(posedge return_clk) begin
      return_data <= stub_rd_data[bank];
    end

    assign stub_return_data[bank]  = return_data;
    assign stub_return_valid[bank] = return_valid;
  end

  // ==========================================================================
  // Crossbar to the lane return registers
  // ==========================================================================

  // valid bits per lane: coefficient, gain, own stubs, neighbor stubs
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ret_valid[lane] = 4'b0000;
      ret_coef[lane]  = 64'd0;
      ret_gain[lane]  = 64'd0;
      ret_own[lane]   = 64'd0;
      ret_nbr[lane]   = 64'd0;
      for (int s = 0; s < 4; s++) begin
        ret_valid[lane][0] = ret_valid[lane][0] || (return_step[lane][s] && table_return_valid[s][lane]);
        ret_valid[lane][1] = ret_valid[lane][1] || (return_step[lane][s] && table_return_valid[4 + s][lane]);
        ret_coef[lane]     = ret_coef[lane] | ({64{return_step[lane][s]}} & table_return_data[s]);
        ret_gain[lane]     = ret_gain[lane] | ({64{return_step[lane][s]}} & table_return_data[4 + s]);
      end
      for (int s = 0; s < 3; s++) begin
        ret_valid[lane][2] = ret_valid[lane][2] || (return_step[lane][s] && stub_return_valid[2 - s][lane]);
        ret_valid[lane][3] = ret_valid[lane][3] || (return_step[lane][s] && stub_return_valid[5 - s][lane]);
        ret_own[lane]      = ret_own[lane] | ({64{return_step[lane][s]}} & stub_return_data[2 - s]);
        ret_nbr[lane]      = ret_nbr[lane] | ({64{return_step[lane][s]}} & stub_return_data[5 - s]);
      end
    end
  end

  // ==========================================================================
  // Table read data for the slave
  // ==========================================================================

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_stage4 || !core_resetn),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tbl_rdata <= table_return_data[access_bank];
  end

endmodule
