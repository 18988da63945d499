// ============================================================================
// stub_bank.sv: stub macro wrapper with word-valid bits
// ============================================================================

module stub_bank (
  input  logic        clk,
  input  logic        core_resetn,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic        wr_high,
  // Bits 31:26 of the stub word are replaced by the stored-stub marks.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] wr_stub,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        clear_en,
  input  logic [3:0]  clear_slot,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [31:0]  stored_stub;
  logic [63:0]  write_data;
  logic [63:0]  write_mask;
  logic [63:0]  macro_data;
  logic [127:0] word_valid;
  logic         read_valid;

  // write port, present bit set
  assign stored_stub = {1'b1, 5'b0, wr_stub[25:0]};
  assign write_data  = wr_high ? {stored_stub, 32'b0} : {32'b0, stored_stub};
  assign write_mask  = wr_high ? {{32{1'b1}}, 32'b0} : {64{1'b1}};

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_data)
  );

  // word-valid bits
  always_ff @(posedge clk) begin
    for (int word = 0; word < 128; word++) begin
      if (!core_resetn) begin
        word_valid[word] <= 1'b0;
      end else if (wr_en && wr_addr == 7'(word)) begin
        word_valid[word] <= 1'b1;
      end else if (clear_en && clear_slot == 4'(word >> 3)) begin
        word_valid[word] <= 1'b0;
      end
    end
  end

  // The bit is sampled at the macro's read edge, so a read at the edge of a
  // write returns the old bit with the old word.
  always_ff @(posedge clk) begin
    if (!core_resetn) begin
      read_valid <= 1'b0;
    end else if (rd_en) begin
      read_valid <= word_valid[rd_addr];
    end
  end

  assign rd_data = macro_data & {64{read_valid}};

endmodule
