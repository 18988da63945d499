// ============================================================================
// mtf_refit_tb.sv: self-checking testbench of mtf_refit
// ============================================================================

module mtf_refit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES     = 1 << 18;
  localparam int MAX_EVENTS     = 1 << 17;
  localparam int MAX_OPERATIONS = 1 << 14;
  localparam int RESET_CYCLES   = 8;
  localparam int RESPONSE_LIMIT = 2000;
  localparam int REPORT_LIMIT   = 10;
  localparam int SCAN_CHAINS    = 24;

  localparam logic [95:0] END_OF_LIST = '1;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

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
  logic                   s_axi_bready = 1'b0;
  logic [15:0]            s_axi_araddr = '0;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mtf_refit dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .stub_valid     (stub_valid),
    .stub_data      (stub_data),
    .stub_xing      (stub_xing),
    .xchg_in_valid  (xchg_in_valid),
    .xchg_in_data   (xchg_in_data),
    .xchg_in_xing   (xchg_in_xing),
    .xchg_out_valid (xchg_out_valid),
    .xchg_out_data  (xchg_out_data),
    .xchg_out_xing  (xchg_out_xing),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .vtx_valid      (vtx_valid),
    .vtx_data       (vtx_data),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [267:0] stimulus   [MAX_CYCLES];
  logic [127:0] operations [MAX_OPERATIONS];
  logic [95:0]  trk_expect [MAX_EVENTS];
  logic [95:0]  vtx_expect [MAX_EVENTS];
  logic [95:0]  xchg_expect [MAX_EVENTS];
  logic [31:0]  meta [8];

  string case_name;
  string case_dir;
  real   period_ns = 1.0;
  int    seed = 0;
  bit    seeded = 1'b0;
  int    cycle_count = 0;
  int    window_first = 0;
  int    window_end = 0;
  int    preload_deadline = 0;
  int    case_number = 0;
  int    trk_total = 0;
  int    vtx_total = 0;
  int    xchg_total = 0;
  int    operation_total = 0;
  bit    loaded = 1'b0;

  int errors = 0;
  int mismatches = 0;

  event never;

  // Stop this process as well, so that nothing prints after the verdict.
  task automatic fail_now(string message);
    $display("BENCH FAIL: %s", message);
    $finish;
    @(never);
  endtask

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // An event list ends with a line of all F. One without it was cut short,
  // and one out of time order is unreadable as well.
  function automatic int count_events(ref logic [95:0] list [MAX_EVENTS]);
    for (int i = 0; i < MAX_EVENTS; i++) begin
      if (list[i] === END_OF_LIST)
        return i;
      if (i > 0 && list[i][95:64] <= list[i-1][95:64])
        return -1;
    end
    return -1;
  endfunction

  task automatic load_case();
    string path;
    string names [6];

    if (!$value$plusargs("case=%s", case_name))
      fail_now("no +case=NAME given");
    void'($value$plusargs("period_ns=%f", period_ns));
    seeded = $value$plusargs("seed=%d", seed);
    case_dir = {"tests/cases/", case_name};

    names = '{"stim.hex", "axi.hex", "trk.hex", "vtx.hex", "xchg.hex", "meta.hex"};
    foreach (names[i]) begin
      path = {case_dir, "/", names[i]};
      if (!file_exists(path))
        fail_now({"missing case file ", path});
    end

    // Fill with all ones first, so lines that the files do not hold are seen.
    foreach (stimulus[i]) stimulus[i] = '1;
    foreach (operations[i]) operations[i] = '1;
    foreach (trk_expect[i]) trk_expect[i] = '0;
    foreach (vtx_expect[i]) vtx_expect[i] = '0;
    foreach (xchg_expect[i]) xchg_expect[i] = '0;
    foreach (meta[i]) meta[i] = '1;

    $readmemh({case_dir, "/stim.hex"}, stimulus);
    $readmemh({case_dir, "/axi.hex"}, operations);
    $readmemh({case_dir, "/trk.hex"}, trk_expect);
    $readmemh({case_dir, "/vtx.hex"}, vtx_expect);
    $readmemh({case_dir, "/xchg.hex"}, xchg_expect);
    $readmemh({case_dir, "/meta.hex"}, meta);

    for (int i = 0; i < 5; i++)
      if (meta[i] === '1)
        fail_now("meta.hex is short or unreadable");
    cycle_count = int'(meta[0]);
    window_first = int'(meta[1]);
    window_end = int'(meta[2]);
    preload_deadline = int'(meta[3]);
    case_number = int'(meta[4]);
    if (cycle_count <= 2 || cycle_count > MAX_CYCLES)
      fail_now($sformatf("meta.hex gives %0d cycles", cycle_count));
    if (window_end < window_first || window_end > cycle_count)
      fail_now("meta.hex gives a throughput window outside the run");

    for (int c = 0; c < cycle_count; c++)
      if (stimulus[c] === '1)
        fail_now($sformatf("stim.hex has no line for cycle %0d", c));

    trk_total = count_events(trk_expect);
    vtx_total = count_events(vtx_expect);
    xchg_total = count_events(xchg_expect);
    if (trk_total < 0)
      fail_now("trk.hex is unreadable, out of time order or has no end line");
    if (vtx_total < 0)
      fail_now("vtx.hex is unreadable, out of time order or has no end line");
    if (xchg_total < 0)
      fail_now("xchg.hex is unreadable, out of time order or has no end line");

    operation_total = -1;
    for (int i = 0; i < MAX_OPERATIONS; i++) begin
      if (operations[i][127:120] == 8'd0) begin
        operation_total = i;
        break;
      end
      if (operations[i][127:120] > 8'd5)
        fail_now($sformatf("axi.hex line %0d is unreadable (kind %0d)", i, operations[i][127:120]));
    end
    if (operation_total < 0)
      fail_now("axi.hex has no end line");

    $display("case %s (number %0d): %0d cycles, %0d tracks, %0d vertices, %0d exchange events, %0d AXI operations",
             case_name, case_number, cycle_count, trk_total, vtx_total, xchg_total, operation_total);
    if (seeded)
      $display("AXI delays and back-pressure from seed %0d", seed);
    loaded = 1'b1;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one assignment, so every axi_clk rising edge is
  // exactly a clk rising edge and no register sees the other clock first.
  initial begin
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      {clk, axi_clk} = {1'b1, ~axi_clk};
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (loaded);
    #(period_ns * real'(RESET_CYCLES + cycle_count + 4 * RESPONSE_LIMIT + 100));
    fail_now("watchdog: the run did not end");
  end

  // ==========================================================================
  // Seeded random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h1;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // ==========================================================================
  // Stream checks
  // ==========================================================================

  int trk_next = 0;
  int vtx_next = 0;
  int xchg_next = 0;
  int trk_compared = 0;
  int vtx_compared = 0;
  int xchg_compared = 0;
  int xchg_data_compared = 0;
  int window_tracks = 0;
  int quiet_cycles = 0;

  task automatic report(string message);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH %s", message);
  endtask

  task automatic check_streams(int c);
    logic        expect_valid;
    logic [63:0] expect_trk;
    logic [47:0] expect_vtx;
    logic [3:0]  expect_xchg_valid;
    logic        expect_xchg_xing;
    logic [127:0] expect_xchg_data;

    // tracks
    expect_valid = 1'b0;
    expect_trk = '0;
    if (trk_next < trk_total && int'(trk_expect[trk_next][95:64]) == c) begin
      expect_valid = 1'b1;
      expect_trk = trk_expect[trk_next][63:0];
      trk_next++;
      trk_compared++;
    end
    if (trk_valid !== expect_valid || trk_data !== expect_trk)
      report($sformatf("trk cycle %0d: expected %b %h, got %b %h", c, expect_valid, expect_trk, trk_valid, trk_data));
    if (!expect_valid)
      quiet_cycles++;
    if (trk_valid === 1'b1 && c >= window_first && c < window_end)
      window_tracks++;

    // vertices
    expect_valid = 1'b0;
    expect_vtx = '0;
    if (vtx_next < vtx_total && int'(vtx_expect[vtx_next][95:64]) == c) begin
      expect_valid = 1'b1;
      expect_vtx = vtx_expect[vtx_next][47:0];
      vtx_next++;
      vtx_compared++;
    end
    if (vtx_valid !== expect_valid || vtx_data !== expect_vtx)
      report($sformatf("vtx cycle %0d: expected %b %h, got %b %h", c, expect_valid, expect_vtx, vtx_valid, vtx_data));

    // exchange output
    expect_xchg_valid = '0;
    expect_xchg_xing = 1'b0;
    if (xchg_next < xchg_total && int'(xchg_expect[xchg_next][95:64]) == c) begin
      expect_xchg_xing = xchg_expect[xchg_next][4];
      expect_xchg_valid = xchg_expect[xchg_next][3:0];
      xchg_next++;
      xchg_compared++;
    end
    if (xchg_out_valid !== expect_xchg_valid || xchg_out_xing !== expect_xchg_xing)
      report($sformatf("xchg cycle %0d: expected valid %b xing %b, got %b %b",
                       c, expect_xchg_valid, expect_xchg_xing, xchg_out_valid, xchg_out_xing));
    if (c >= 2) begin
      expect_xchg_data = stimulus[c-2][260:133];
      xchg_data_compared++;
      if (xchg_out_data !== expect_xchg_data)
        report($sformatf("xchg cycle %0d: expected data %h, got %h", c, expect_xchg_data, xchg_out_data));
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam logic [7:0] KIND_WRITE          = 8'd1;
  localparam logic [7:0] KIND_READ           = 8'd2;
  localparam logic [7:0] KIND_READ_RESPONSE  = 8'd3;
  localparam logic [7:0] KIND_WRITE_ABANDON  = 8'd4;
  localparam logic [7:0] KIND_READ_ABANDON   = 8'd5;

  int          operation_index = 0;
  bit          operation_active = 1'b0;
  int          operation_start = 0;
  logic [7:0]  kind = '0;
  logic [31:0] expect_data = '0;
  logic [1:0]  expect_response = '0;
  bit          address_pending = 1'b0;
  bit          data_pending = 1'b0;
  int          address_delay = 0;
  int          data_delay = 0;
  int          responses_compared = 0;
  int          operations_abandoned = 0;
  int          preload_last = -1;
  int          last_completion = -1;

  // handshakes seen before the next axi_clk edge
  bit          aw_fire = 1'b0;
  bit          w_fire = 1'b0;
  bit          b_fire = 1'b0;
  bit          ar_fire = 1'b0;
  bit          r_fire = 1'b0;
  logic [1:0]  seen_response = '0;
  logic [31:0] seen_data = '0;

  function automatic bit is_write(logic [7:0] k);
    return k == KIND_WRITE || k == KIND_WRITE_ABANDON;
  endfunction

  function automatic bit awaits_response(logic [7:0] k);
    return k == KIND_WRITE || k == KIND_READ || k == KIND_READ_RESPONSE;
  endfunction

  bit preloading = 1'b0;

  // The preload runs at full speed even with a seed, because the case
  // expects the tables loaded by its deadline.
  function automatic int unsigned valid_delay();
    return (seeded && !preloading) ? random_below(3) : 0;
  endfunction

  function automatic logic ready_draw();
    return (seeded && !preloading) ? (random_below(4) != 0) : 1'b1;
  endfunction

  task automatic idle_master();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic finish_operation(int c);
    logic [127:0] op;
    op = operations[operation_index];
    if (awaits_response(kind)) begin
      responses_compared++;
      if (seen_response !== expect_response)
        report($sformatf("axi operation %0d (kind %0d, address %h) cycle %0d: expected response %0d, got %0d",
                         operation_index, kind, op[95:80], c, expect_response, seen_response));
      if (kind == KIND_READ && seen_data !== expect_data)
        report($sformatf("axi operation %0d (read %h) cycle %0d: expected data %h, got %h",
                         operation_index, op[95:80], c, expect_data, seen_data));
      if (op[119:96] == 24'd0 && (kind == KIND_WRITE || kind == KIND_READ))
        preload_last = c;
    end
    last_completion = c;
    operation_active = 1'b0;
    operation_index++;
    idle_master();
  endtask

  // Sample the handshakes in the second half of an axi_clk cycle, just ahead
  // of the edge that takes them.
  task automatic sample_master(int c, logic reset_applied);
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    b_fire = s_axi_bvalid && s_axi_bready;
    r_fire = s_axi_rvalid && s_axi_rready;
    seen_response = b_fire ? s_axi_bresp : s_axi_rresp;
    seen_data = s_axi_rdata;
    if (reset_applied)
      return;
    if (s_axi_bvalid === 1'b1 && !(operation_active && is_write(kind) && !address_pending && !data_pending))
      report($sformatf("axi cycle %0d: BVALID with no write outstanding", c));
    if (s_axi_rvalid === 1'b1 && !(operation_active && !is_write(kind) && !address_pending))
      report($sformatf("axi cycle %0d: RVALID with no read outstanding", c));
  endtask

  // Act on the edge's handshakes and drive the next axi_clk cycle.
  task automatic drive_master(int c, logic reset_applied);
    logic [127:0] op;

    if (operation_active) begin
      if (aw_fire || ar_fire)
        address_pending = 1'b0;
      if (w_fire)
        data_pending = 1'b0;
      if ((b_fire && is_write(kind)) || (r_fire && !is_write(kind)))
        finish_operation(c);
    end

    if (reset_applied && operation_active) begin
      if (awaits_response(kind)) begin
        errors++;
        $display("ERROR: axi operation %0d (kind %0d) cut off by the AXI reset in cycle %0d", operation_index, kind, c);
      end
      operations_abandoned++;
      operation_active = 1'b0;
      operation_index++;
      idle_master();
    end

    // An operation to be abandoned may meet the falling reset in its first
    // cycle; every other one waits for the reset to end.
    if (!operation_active && operation_index < operation_total) begin
      op = operations[operation_index];
      if (c >= int'(op[119:96]) && (!reset_applied || !awaits_response(op[127:120]))) begin
        operation_active = 1'b1;
        operation_start = c;
        kind = op[127:120];
        preloading = op[119:96] == 24'd0 && (kind == KIND_WRITE || kind == KIND_READ);
        expect_data = op[79:48];
        expect_response = op[41:40];
        address_pending = 1'b1;
        data_pending = is_write(kind);
        address_delay = valid_delay();
        data_delay = valid_delay();
        s_axi_awaddr = op[95:80];
        s_axi_araddr = op[95:80];
        s_axi_wdata = op[79:48];
        s_axi_wstrb = op[47:44];
      end
    end

    if (!operation_active)
      return;
    if (c - operation_start > RESPONSE_LIMIT) begin
      if (awaits_response(kind))
        fail_now($sformatf("axi operation %0d (kind %0d, address %h) has no response after %0d cycles",
                           operation_index, kind, s_axi_awaddr, RESPONSE_LIMIT));
      else
        fail_now($sformatf("axi operation %0d (kind %0d) was never abandoned by an AXI reset", operation_index, kind));
    end

    if (is_write(kind)) begin
      s_axi_awvalid = address_pending && address_delay == 0;
      s_axi_wvalid = data_pending && data_delay == 0;
      s_axi_bready = kind == KIND_WRITE && ready_draw();
    end
    else begin
      s_axi_arvalid = address_pending && address_delay == 0;
      s_axi_rready = kind != KIND_READ_ABANDON && ready_draw();
    end
    if (address_delay > 0)
      address_delay--;
    if (data_delay > 0)
      data_delay--;
  endtask

  // ==========================================================================
  // Table write windows under core reset
  // ==========================================================================

  // A window class is a table bank and the slot phase p = (n - R - 1) mod 4
  // of the first cycle that holds the high half, R being the first cycle
  // with rst_n high after the last core reset. Windows and reset offsets
  // count from that cycle.
  localparam int WINDOW_CLASSES = 32;
  localparam int OFFSET_LIMIT   = 64;
  localparam int SETTLE_CYCLES  = 4;

  logic                    rst_n_before = 1'b1;
  logic                    awvalid_before = 1'b0;
  int                      reset_first = -1000;
  int                      reset_end = 0;
  int                      last_reset_cycle = -1000;
  int                      presented = 0;

  bit                      table_write_held = 1'b0;
  bit                      held_high = 1'b0;
  bit                      held_disturbed = 1'b0;
  int                      held_accepted = 0;
  int                      held_class = 0;
  logic [10:0]             held_word = '0;

  bit                      low_staged = 1'b0;
  int                      low_response = 0;
  logic [10:0]             low_word = '0;
  int                      resets_between_halves = 0;

  int                      window_count [WINDOW_CLASSES];
  int                      window_shortest [WINDOW_CLASSES];
  int                      window_longest [WINDOW_CLASSES];
  logic [OFFSET_LIMIT-1:0] offsets_hit [WINDOW_CLASSES];

  initial begin
    foreach (window_count[i]) begin
      window_count[i] = 0;
      window_shortest[i] = OFFSET_LIMIT;
      window_longest[i] = -1;
      offsets_hit[i] = '0;
    end
  end

  // Called once a cycle, after the inputs of cycle c are applied, so the
  // ports show what the next clk edge takes.
  task automatic watch_table_writes(int c);
    logic [15:0] address;
    bit          table_write;

    // core reset at the port
    if (rst_n === 1'b0 && rst_n_before === 1'b1) begin
      reset_first = c;
      if (table_write_held && held_high) begin
        held_disturbed = 1'b1;
        if (c - held_accepted < OFFSET_LIMIT)
          offsets_hit[held_class][c - held_accepted] = 1'b1;
      end
    end
    if (rst_n === 1'b1 && rst_n_before === 1'b0)
      reset_end = c;
    if (rst_n !== 1'b1) begin
      last_reset_cycle = c;
      if (table_write_held)
        held_disturbed = 1'b1;
    end
    rst_n_before = rst_n;

    // an AXI reset abandons the access
    if (axi_rst_n !== 1'b1) begin
      table_write_held = 1'b0;
      low_staged = 1'b0;
    end

    if (s_axi_awvalid === 1'b1 && awvalid_before !== 1'b1)
      presented = c;
    awvalid_before = s_axi_awvalid;

    // response of the held write
    if (table_write_held && s_axi_bvalid === 1'b1 && c > held_accepted) begin
      table_write_held = 1'b0;
      if (!held_high) begin
        low_staged = 1'b1;
        low_response = c;
        low_word = held_word;
      end
      else if (!held_disturbed) begin
        window_count[held_class]++;
        if (c - held_accepted < window_shortest[held_class])
          window_shortest[held_class] = c - held_accepted;
        if (c - held_accepted > window_longest[held_class])
          window_longest[held_class] = c - held_accepted;
      end
    end

    // acceptance, at the axi_clk edge that closes an odd cycle
    address = s_axi_awaddr & 16'hFFFC;
    table_write = address >= 16'h8000 && address <= 16'hBFFC && s_axi_wstrb == 4'hF;
    if (c[0] == 1'b1 && table_write && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1
        && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      table_write_held = 1'b1;
      held_high = address[2];
      held_word = address[13:3];
      held_accepted = c + 1;
      held_class = 4 * int'(address[13:11]) + (c - reset_end) % 4;
      held_disturbed = last_reset_cycle >= c + 1 - SETTLE_CYCLES;
      if (held_high && low_staged && low_word == held_word && reset_first > low_response
          && reset_end > reset_first && reset_end <= presented)
        resets_between_halves++;
      if (held_high)
        low_staged = 1'b0;
    end
  endtask

  // The case gives the number of window classes that it sweeps and of core
  // resets that it places between the two halves of a word.
  task automatic check_table_windows();
    int classes_swept;
    int classes_complete;
    int resets_wanted;
    string offsets;
    string missing;

    classes_swept = (meta[5] === '1) ? 0 : int'(meta[5]);
    resets_wanted = (meta[6] === '1) ? 0 : int'(meta[6]);
    if (classes_swept == 0 && resets_wanted == 0)
      return;

    classes_complete = 0;
    for (int i = 0; i < WINDOW_CLASSES; i++) begin
      if (offsets_hit[i] == '0)
        continue;
      offsets = "";
      for (int k = 0; k < OFFSET_LIMIT; k++)
        if (offsets_hit[i][k])
          offsets = $sformatf("%s %0d", offsets, k);
      if (window_count[i] == 0) begin
        errors++;
        $display("ERROR: table bank %0d phase %0d: core resets at offsets%s, but no undisturbed write measured the window",
                 i / 4, i % 4, offsets);
        continue;
      end
      if (window_longest[i] >= OFFSET_LIMIT) begin
        errors++;
        $display("ERROR: table bank %0d phase %0d: window of %0d cycles", i / 4, i % 4, window_longest[i]);
        continue;
      end
      missing = "";
      for (int k = 0; k <= window_longest[i]; k++)
        if (!offsets_hit[i][k])
          missing = $sformatf("%s %0d", missing, k);
      $display("table bank %0d phase %0d: acceptance to response %0d to %0d cycles over %0d undisturbed writes, core reset offsets%s",
               i / 4, i % 4, window_shortest[i], window_longest[i], window_count[i], offsets);
      if (missing != "") begin
        errors++;
        $display("ERROR: table bank %0d phase %0d: no core reset at offsets%s of the window", i / 4, i % 4, missing);
      end
      else begin
        classes_complete++;
      end
    end
    $display("table write windows: %0d of %0d swept classes complete, %0d core resets between the halves of a word",
             classes_complete, classes_swept, resets_between_halves);
    if (classes_complete < classes_swept) begin
      errors++;
      $display("ERROR: %0d table write windows swept, %0d expected", classes_complete, classes_swept);
    end
    if (resets_between_halves < resets_wanted) begin
      errors++;
      $display("ERROR: %0d core resets between the halves of a word, %0d expected", resets_between_halves, resets_wanted);
    end
  endtask

  // ==========================================================================
  // Stream drive
  // ==========================================================================

  task automatic apply_stimulus(int c);
    logic [267:0] line;
    if (c < cycle_count) begin
      line = stimulus[c];
    end
    else begin
      line = '0;
      line[267:266] = stimulus[cycle_count-1][267:266];
    end
    axi_rst_n = line[267];
    rst_n = line[266];
    stub_xing = line[265];
    stub_valid = line[264:261];
    stub_data = line[260:133];
    xchg_in_xing = line[132];
    xchg_in_valid = line[131:128];
    xchg_in_data = line[127:0];
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int cycle = 0;
  int extra_cycles = 0;

  initial begin
    load_case();
    if (seeded)
      random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    if (random_state == 0)
      random_state = 32'h1;
    preload_last = -1;
    last_completion = -1;

    // reset, inputs for cycle c applied at the falling edge of cycle c
    repeat (RESET_CYCLES) @(posedge clk);
    for (cycle = 0; cycle < cycle_count || operation_index < operation_total; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle < cycle_count)
        check_streams(cycle);
      if (cycle[0] == 1'b0)
        drive_master(cycle, cycle < cycle_count ? !stimulus[cycle][267] : !stimulus[cycle_count-1][267]);
      apply_stimulus(cycle);
      if (cycle[0] == 1'b1)
        sample_master(cycle, !axi_rst_n);
      watch_table_writes(cycle);
      if (cycle >= cycle_count)
        extra_cycles++;
    end
    finish_run();
  end

  task automatic finish_run();
    int preload_operations;
    bit failed;

    // preload deadline
    preload_operations = 0;
    for (int i = 0; i < operation_total; i++)
      if (operations[i][119:96] == 24'd0 && (operations[i][127:120] == KIND_WRITE || operations[i][127:120] == KIND_READ))
        preload_operations++;
    if (preload_operations > 0) begin
      if (preload_deadline <= 0) begin
        errors++;
        $display("ERROR: meta.hex has no preload deadline for %0d preload operations", preload_operations);
      end
      else if (preload_last > preload_deadline) begin
        errors++;
        $display("ERROR: preload finished in cycle %0d, after the deadline %0d", preload_last, preload_deadline);
      end
    end

    check_table_windows();

    // every expected event inside the run
    if (trk_next != trk_total) begin
      errors++;
      $display("ERROR: %0d expected tracks were never compared", trk_total - trk_next);
    end
    if (vtx_next != vtx_total) begin
      errors++;
      $display("ERROR: %0d expected vertices were never compared", vtx_total - vtx_next);
    end
    if (xchg_next != xchg_total) begin
      errors++;
      $display("ERROR: %0d expected exchange events were never compared", xchg_total - xchg_next);
    end
    if (trk_total > 0 && trk_compared == 0) begin
      errors++;
      $display("ERROR: tracks were expected but none was compared");
    end

    $display("compared: %0d track words, %0d empty track cycles, %0d vertex words, %0d exchange events, %0d exchange data words, %0d AXI responses (%0d abandoned)",
             trk_compared, quiet_cycles, vtx_compared, xchg_compared, xchg_data_compared, responses_compared, operations_abandoned);
    if (preload_operations > 0)
      $display("preload: %0d operations done in cycle %0d, deadline %0d", preload_operations, preload_last, preload_deadline);
    if (last_completion >= 0)
      $display("last AXI operation ended in cycle %0d", last_completion);
    if (extra_cycles > 0)
      $display("AXI operations ran %0d cycles past the stream", extra_cycles);
    if (window_end > window_first)
      $display("FIGURE refits_per_kcycle %0.1f", real'(window_tracks) * 1000.0 / real'(window_end - window_first));
    $display("FIGURE cycles %0d", cycle_count);

    failed = errors > 0 || mismatches > 0;
    if (failed)
      $display("BENCH FAIL: %0d mismatches and %0d other errors", mismatches, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
