// ----------------------------------------------------------------------
// pea_tile_tb.sv
// Self-checking testbench of the tile
// ----------------------------------------------------------------------

module pea_tile_tb;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [7:0] ADDRESS_CTRL        = 8'h00;
  localparam logic [7:0] ADDRESS_LAYER       = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h08;
  localparam logic [7:0] ADDRESS_DROPS       = 8'h0C;
  localparam logic [7:0] ADDRESS_PERF_CYCLES = 8'h10;
  localparam logic [7:0] ADDRESS_PERF_MACS   = 8'h14;
  localparam logic [7:0] ADDRESS_PERF_STARVE = 8'h18;
  localparam logic [7:0] ADDRESS_PERF_OFFER  = 8'h1C;
  localparam logic [7:0] ADDRESS_PERF_QUAD   = 8'h20;
  localparam logic [7:0] ADDRESS_COUNT0      = 8'h24;
  localparam logic [7:0] ADDRESS_FMAP        = 8'h34;
  localparam logic [7:0] ADDRESS_DEAL0       = 8'h38;
  localparam logic [7:0] ADDRESS_ROWLAST0    = 8'h48;
  localparam logic [7:0] ADDRESS_LAYERS      = 8'h58;
  localparam logic [7:0] ADDRESS_ID          = 8'h7C;

  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] CLEAR  = 32'h2;
  localparam logic [31:0] RELU   = 32'h200;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int STATUS_LAYER_BUSY     = 0;
  localparam int STATUS_BANK0_FULL     = 1;
  localparam int STATUS_BANK1_FULL     = 2;
  localparam int STATUS_TEMPLATE_READY = 3;
  localparam int STATUS_TABLE_READY    = 4;
  localparam int STATUS_FILL_COMPLETE  = 5;
  localparam int STATUS_WEST_SKIP      = 6;
  localparam int STATUS_LOAD_SKIP      = 7;

  localparam int PASS_DEPTH   = 6;
  localparam int MAX_BEATS    = 4096;
  localparam int ERROR_PRINTS = 40;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  real  period_ns  = 0.8888;
  logic clk        = 1'b0;
  logic axil_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic axil_rst_n = 1'b1;

  // axil_clk toggles on every rising edge of clk, so it rises on every second one
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk      = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns * 0.5 * 1ns);
      clk      = 1'b0;
    end
  end

  // Inputs change a tenth of a period after the rising edge and are sampled
  // at the falling edge. Verilator may apply an assignment made at the edge
  // itself before the flops of that edge.
  task automatic wait_clk();
    @(posedge clk);
    #(period_ns * 0.1 * 1ns);
  endtask

  task automatic wait_axil();
    @(posedge axil_clk);
    #(period_ns * 0.1 * 1ns);
  endtask

  // ====================================================================
  // Device under test
  // ====================================================================

  logic [127:0] west_tdata       = '0;
  logic         west_tvalid      = 1'b0;
  logic         west_tready;
  logic         west_tlast       = 1'b0;
  logic         west_tuser       = 1'b0;
  logic [127:0] east_pass_tdata;
  logic         east_pass_tvalid;
  logic         east_pass_tready = 1'b0;
  logic         east_pass_tlast;
  logic         east_pass_tuser;
  logic [127:0] east_res_tdata;
  logic [15:0]  east_res_tuser;
  logic         east_res_tvalid;
  logic         east_res_tready  = 1'b0;
  logic         east_res_tlast;
  logic [63:0]  load_tdata       = '0;
  logic [1:0]   load_tdest       = '0;
  logic         load_tvalid      = 1'b0;
  logic         load_tready;
  logic         load_tlast       = 1'b0;
  logic         load_tuser       = 1'b0;
  logic [7:0]   s_axil_awaddr    = '0;
  logic         s_axil_awvalid   = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata     = '0;
  logic [3:0]   s_axil_wstrb     = '0;
  logic         s_axil_wvalid    = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready    = 1'b1;
  logic [7:0]   s_axil_araddr    = '0;
  logic         s_axil_arvalid   = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready    = 1'b1;
  logic         scan_en          = 1'b0;
  logic [11:0]  scan_in          = '0;
  logic [11:0]  scan_out;

  pea_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .west_tdata       (west_tdata),
    .west_tvalid      (west_tvalid),
    .west_tready      (west_tready),
    .west_tlast       (west_tlast),
    .west_tuser       (west_tuser),
    .east_pass_tdata  (east_pass_tdata),
    .east_pass_tvalid (east_pass_tvalid),
    .east_pass_tready (east_pass_tready),
    .east_pass_tlast  (east_pass_tlast),
    .east_pass_tuser  (east_pass_tuser),
    .east_res_tdata   (east_res_tdata),
    .east_res_tuser   (east_res_tuser),
    .east_res_tvalid  (east_res_tvalid),
    .east_res_tready  (east_res_tready),
    .east_res_tlast   (east_res_tlast),
    .load_tdata       (load_tdata),
    .load_tdest       (load_tdest),
    .load_tvalid      (load_tvalid),
    .load_tready      (load_tready),
    .load_tlast       (load_tlast),
    .load_tuser       (load_tuser),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Run settings
  // ====================================================================

  string  test_name              = "workload";
  string  case_root              = "tests/cases";
  string  expect_file            = "expect_base.hex";
  int     seed                   = 1;
  int     west_gap_percent       = 0;
  int     load_gap_percent       = 0;
  int     pass_stall_percent     = 0;
  int     result_stall_percent   = 0;
  int     response_stall_percent = 0;
  longint cycle_limit            = 400000;
  longint quiet_limit            = 20000;

  // ====================================================================
  // Reporting
  // ====================================================================

  int     error_count        = 0;
  longint edge_count         = 0;
  longint stream_active_edge = 0;
  longint axil_active_edge   = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_PRINTS) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE edge %0d: %s", edge_count, message);
  endfunction

  function automatic void finish_run();
    if (error_count > ERROR_PRINTS) begin
      $display("%0d further errors not printed", error_count - ERROR_PRINTS);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endfunction

  // xorshift32, one state for each process that draws numbers
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ====================================================================
  // Edge counter and watchdog
  // ====================================================================

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count >= cycle_limit) begin
      report_error($sformatf("watchdog: cycle limit of %0d reached", cycle_limit));
      finish_run();
    end
    if (edge_count - stream_active_edge > quiet_limit && edge_count - axil_active_edge > quiet_limit) begin
      report_error($sformatf("watchdog: no transfer on any port for %0d cycles", quiet_limit));
      finish_run();
    end
  end

  // ====================================================================
  // Ports in reset
  // ====================================================================

  // The handshake outputs of a domain must be low after the third rising
  // edge of its clock that follows the fall of its reset, and stay low until
  // the logic behind them runs again: west_tready, east_pass_tvalid and the
  // register port until the sixth edge after the rise, load_tready and
  // east_res_tvalid until the eighth, because they wait for the partitions.
  // Before the third edge a port may still transfer, and the stream checkers
  // take such transfers as usual.

  localparam int RESET_CLOSE_EDGES    = 3;
  localparam int RESET_OPEN_EDGES     = 6;
  localparam int PARTITION_OPEN_EDGES = 8;

  longint axil_edge_count   = 0;
  longint core_fall_edge    = 0;
  longint core_release_edge = 0;
  longint axil_fall_edge    = 0;
  longint axil_release_edge = 0;

  always @(posedge axil_clk) begin
    axil_edge_count <= axil_edge_count + 1;
  end

  always @(negedge rst_n) begin
    core_fall_edge = edge_count;
  end

  always @(posedge rst_n) begin
    core_release_edge = edge_count;
  end

  always @(negedge axil_rst_n) begin
    axil_fall_edge = axil_edge_count;
  end

  always @(posedge axil_rst_n) begin
    axil_release_edge = axil_edge_count;
  end

  function automatic bit ports_held(bit reset_n, longint edges, longint fall_edge, longint release_edge,
                                    int open_edges);
    if (!reset_n) begin
      return edges - fall_edge >= RESET_CLOSE_EDGES;
    end
    return release_edge - fall_edge >= RESET_CLOSE_EDGES && edges - release_edge < open_edges;
  endfunction

  always @(negedge clk) begin
    bit early_held;
    bit late_held;
    early_held = ports_held(rst_n, edge_count, core_fall_edge, core_release_edge, RESET_OPEN_EDGES);
    late_held  = ports_held(rst_n, edge_count, core_fall_edge, core_release_edge, PARTITION_OPEN_EDGES);
    if (early_held && (west_tready || east_pass_tvalid) || late_held && (load_tready || east_res_tvalid)) begin
      report_error($sformatf("core port active in reset, edge %0d after rst_n fell, %0d after it rose: west_tready %b load_tready %b east_pass_tvalid %b east_res_tvalid %b",
                             edge_count - core_fall_edge, rst_n ? edge_count - core_release_edge : 0,
                             west_tready, load_tready, east_pass_tvalid, east_res_tvalid));
    end
    if (early_held && (west_tvalid && west_tready || east_pass_tvalid && east_pass_tready) ||
        late_held && (load_tvalid && load_tready || east_res_tvalid && east_res_tready)) begin
      report_error("transfer on a core port held in reset");
    end
  end

  always @(negedge clk) begin
    if (ports_held(axil_rst_n, axil_edge_count, axil_fall_edge, axil_release_edge, RESET_OPEN_EDGES)) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        report_error($sformatf("register port active in reset, axil_clk edge %0d after axil_rst_n fell: awready %b wready %b arready %b bvalid %b rvalid %b",
                               axil_edge_count - axil_fall_edge, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      if (s_axil_awvalid && s_axil_awready || s_axil_wvalid && s_axil_wready || s_axil_arvalid && s_axil_arready ||
          s_axil_bvalid && s_axil_bready || s_axil_rvalid && s_axil_rready) begin
        report_error("transfer on the register port held in reset");
      end
    end
  end

  task automatic pulse_core_reset(int cycles);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    note($sformatf("rst_n asserted for %0d cycles", cycles));
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.35 * 1ns);
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  longint write_offer_edge     = 0;
  longint write_handshake_edge = 0;
  longint read_handshake_edge  = 0;
  event   write_taken;
  int     axil_writes_open     = 0;
  int     axil_reads_open      = 0;

  // Register port handshakes are sampled at the falling edge of clk that
  // comes before a rising edge of axil_clk.
  task automatic wait_axil_sample();
    do begin
      @(negedge clk);
    end while (axil_clk);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF, input bit immediate = 1'b0,
                            input logic [1:0] response = RESPONSE_OKAY);
    bit address_done  = 1'b0;
    bit data_done     = 1'b0;
    bit response_done = 1'b0;
    bit address_taken;
    bit data_taken;
    if (!immediate) begin
      wait_axil();
    end
    write_offer_edge = edge_count - 1;
    s_axil_awaddr    <= address;
    s_axil_awvalid   <= 1'b1;
    s_axil_wdata     <= data;
    s_axil_wstrb     <= strobe;
    s_axil_wvalid    <= 1'b1;
    axil_writes_open <= axil_writes_open + 1;
    while (!response_done) begin
      wait_axil_sample();
      address_taken = !address_done && s_axil_awvalid && s_axil_awready;
      data_taken    = !data_done && s_axil_wvalid && s_axil_wready;
      if (address_done && data_done && s_axil_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        if (s_axil_bresp != response) begin
          report_error($sformatf("write of 0x%08h to 0x%02h: bresp %0d, expected %0d", data, address, s_axil_bresp, response));
        end
      end
      if ((address_taken || data_taken) && (address_done || address_taken) && (data_done || data_taken)) begin
        write_handshake_edge = edge_count;
      end
      wait_clk();
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid <= 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
      if ((address_taken || data_taken) && address_done && data_done) begin
        -> write_taken;
      end
    end
    axil_writes_open <= axil_writes_open - 1;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data,
                           input bit immediate = 1'b0);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    bit address_taken;
    if (!immediate) begin
      wait_axil();
    end
    s_axil_araddr   <= address;
    s_axil_arvalid  <= 1'b1;
    axil_reads_open <= axil_reads_open + 1;
    while (!data_done) begin
      wait_axil_sample();
      address_taken = !address_done && s_axil_arvalid && s_axil_arready;
      if (address_done && s_axil_rvalid && s_axil_rready) begin
        data_done = 1'b1;
        data      = s_axil_rdata;
        if (s_axil_rresp != 2'b00) begin
          report_error($sformatf("read of 0x%02h: rresp %0d", address, s_axil_rresp));
        end
      end
      if (address_taken) begin
        read_handshake_edge = edge_count;
      end
      wait_clk();
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_arvalid <= 1'b0;
      end
    end
    axil_reads_open <= axil_reads_open - 1;
  endtask

  // Responses arriving with no request open
  always @(negedge clk) begin
    if (!axil_clk) begin
      if (s_axil_awvalid && s_axil_awready || s_axil_bvalid && s_axil_bready || s_axil_rvalid && s_axil_rready) begin
        axil_active_edge <= edge_count;
      end
      if (axil_rst_n && s_axil_bvalid && axil_writes_open == 0) begin
        report_error("bvalid with no write open");
      end
      if (axil_rst_n && s_axil_rvalid && axil_reads_open == 0) begin
        report_error("rvalid with no read open");
      end
    end
  end

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name, input bit immediate = 1'b0);
    logic [31:0] value;
    axil_read(address, value, immediate);
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             name, address, value, expected, mask));
    end
  endtask

  // The reads keep the quiet watchdog from firing, so the wait has a bound
  // of its own.
  task automatic wait_commit_taken();
    logic [31:0] value;
    longint      start_edge;
    start_edge = edge_count;
    do begin
      repeat (16) @(posedge clk);
      axil_read(ADDRESS_CTRL, value);
    end while (value[0] && edge_count - start_edge < quiet_limit);
    if (value[0]) begin
      report_error($sformatf("COMMIT not taken within %0d cycles", quiet_limit));
      finish_run();
    end
  endtask

  // ====================================================================
  // Case files
  // ====================================================================

  logic [31:0]  case_config [16];
  logic [131:0] case_west   [MAX_BEATS];
  logic [131:0] case_pass   [MAX_BEATS];
  logic [67:0]  case_load   [MAX_BEATS];
  logic [147:0] case_expect [MAX_BEATS];
  // regs.hex words 0 to 9 as in the case format, word 10 PERF_MACS of the last layer
  logic [31:0]  case_regs   [16];
  string        case_name       = "";
  int           west_count      = 0;
  int           load_count      = 0;
  int           expect_count    = 0;
  int           layer_count     = 1;
  bit           case_has_regs   = 1'b0;
  longint       case_start_edge = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    case_start_edge = edge_count;
    foreach (case_config[index]) case_config[index] = '0;
    foreach (case_regs[index]) case_regs[index] = '0;
    foreach (case_west[index]) case_west[index] = '0;
    foreach (case_pass[index]) case_pass[index] = '0;
    foreach (case_load[index]) case_load[index] = '0;
    foreach (case_expect[index]) case_expect[index] = '0;
    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "west.hex"}) ||
        !file_exists({folder, "load.hex"}) || !file_exists({folder, expect_file}) ||
        !file_exists({folder, "pass.hex"})) begin
      report_error({"case files missing in ", folder});
      return 1'b0;
    end
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "west.hex"}, case_west);
    $readmemh({folder, "pass.hex"}, case_pass);
    $readmemh({folder, "load.hex"}, case_load);
    $readmemh({folder, expect_file}, case_expect);
    case_has_regs = file_exists({folder, "regs.hex"});
    if (case_has_regs) begin
      $readmemh({folder, "regs.hex"}, case_regs);
    end
    west_count   = int'(case_config[1]);
    load_count   = int'(case_config[2]);
    expect_count = int'(case_config[3]);
    layer_count  = int'(case_config[4]);
    if (west_count > MAX_BEATS || load_count > MAX_BEATS || expect_count > MAX_BEATS || layer_count < 1 || layer_count > 2) begin
      report_error($sformatf("case %s: sizes out of range", name));
      return 1'b0;
    end
    note($sformatf("case %s: LAYER 0x%08h, %0d west beats, %0d load beats, %0d result lines, %0d layers, %s",
                   name, case_config[0], west_count, load_count, expect_count, layer_count, expect_file));
    return 1'b1;
  endfunction

  // ====================================================================
  // Stream drivers
  // ====================================================================

  logic [31:0]  driver_random       = 32'h2545_F491;
  logic [129:0] west_offer_expected = '0;
  int           west_offer_index    = -1;
  int           west_taken_index    = -1;
  longint       west_taken_edge     = 0;
  int           load_taken_index    = -1;
  longint       load_taken_edge     = 0;
  event         west_beat_taken;
  event         load_beat_taken;

  function automatic int driver_draw(int limit);
    driver_random = next_random(driver_random);
    return int'(driver_random % limit);
  endfunction

  task automatic offer_west(input logic [129:0] beat, input logic [129:0] expected, input int index);
    west_tvalid         <= 1'b1;
    west_offer_index    <= index;
    west_tdata          <= beat[127:0];
    west_tlast          <= beat[128];
    west_tuser          <= beat[129];
    west_offer_expected <= expected;
    do begin
      @(negedge clk);
    end while (!(west_tvalid && west_tready));
    west_taken_edge = edge_count;
    wait_clk();
    west_taken_index = index;
    -> west_beat_taken;
  endtask

  task automatic send_west(input int first, input int last, input int gap_percent, input bit immediate = 1'b0);
    if (!immediate) begin
      wait_clk();
    end
    for (int index = first; index <= last; index++) begin
      if (gap_percent > 0 && driver_draw(100) < gap_percent) begin
        west_tvalid <= 1'b0;
        repeat (1 + driver_draw(4)) wait_clk();
      end
      offer_west(case_west[index][129:0], case_pass[index][129:0], index);
    end
    west_tvalid <= 1'b0;
  endtask

  // Idle west pins
  // AXI4-Stream leaves TDATA, TLAST and TUSER free while TVALID is low, so
  // they take a new random value in every idle cycle. A test that needs the
  // last beat held on the pins sets west_idle_hold.
  logic [31:0] west_idle_random = 32'h5BE0_CD19;
  bit          west_idle_hold   = 1'b0;

  always @(posedge clk) begin
    #(period_ns * 0.2 * 1ns);
    if (!west_tvalid && !west_idle_hold) begin
      for (int word = 0; word < 4; word++) begin
        west_idle_random = next_random(west_idle_random);
        west_tdata[32 * word +: 32] = west_idle_random;
      end
      west_idle_random = next_random(west_idle_random);
      west_tlast = west_idle_random[0];
      west_tuser = west_idle_random[1];
    end
  end

  task automatic offer_load(input logic [67:0] beat, input int index);
    load_tvalid <= 1'b1;
    load_tdata  <= beat[63:0];
    load_tlast  <= beat[64];
    load_tdest  <= beat[66:65];
    load_tuser  <= beat[67];
    do begin
      @(negedge clk);
    end while (!(load_tvalid && load_tready));
    load_taken_edge = edge_count;
    wait_clk();
    load_taken_index = index;
    -> load_beat_taken;
  endtask

  task automatic send_load(input int first, input int last, input int gap_percent);
    wait_clk();
    for (int index = first; index <= last; index++) begin
      if (gap_percent > 0 && driver_draw(100) < gap_percent) begin
        load_tvalid <= 1'b0;
        repeat (1 + driver_draw(4)) wait_clk();
      end
      offer_load(case_load[index], index);
    end
    load_tvalid <= 1'b0;
  endtask

  // Ready of both east ports, random when stalls are asked for
  logic [31:0] pass_random   = 32'h8F1B_C3A5;
  logic [31:0] result_random = 32'h1D87_22E9;
  bit          pass_hold     = 1'b0;
  bit          result_hold   = 1'b0;

  always @(posedge clk) begin
    #(period_ns * 0.1 * 1ns);
    pass_random   = next_random(pass_random);
    result_random = next_random(result_random);
    east_pass_tready <= !pass_hold && (pass_stall_percent == 0 || int'(pass_random % 100) >= pass_stall_percent);
    east_res_tready  <= !result_hold && (result_stall_percent == 0 || int'(result_random % 100) >= result_stall_percent);
  end

  // Ready of the register port's responses
  logic [31:0] response_random = 32'h3C6E_F372;
  bit          response_hold   = 1'b0;

  always @(posedge axil_clk) begin
    #(period_ns * 0.1 * 1ns);
    response_random = next_random(response_random);
    s_axil_bready <= response_stall_percent == 0 || int'(response_random % 100) >= response_stall_percent;
    s_axil_rready <= !response_hold && (response_stall_percent == 0 || int'(response_random[15:0] % 100) >= response_stall_percent);
  end

  // ====================================================================
  // Stream checkers
  // ====================================================================

  // Pass-through: every accepted west beat is queued with its acceptance
  // edge n. A beat must be valid on east_pass after edge n + 2 plus one
  // edge for each refused east transfer. A refusal delays the beats
  // accepted in the next few cycles as well, because the skid buffers
  // drain only as the west port is held, so refusals from edge n - 5 on
  // are counted. The oldest beat is reported as soon as it is overdue,
  // because a beat held inside the tile may never leave.

  typedef struct packed {
    logic [129:0] expected;
    longint       accept_edge;
    longint       refusal_base;
  } pass_entry_t;

  pass_entry_t  pass_queue [$];
  longint       refusal_history [64];
  longint       refusal_total       = 0;
  bit           pass_presented      = 1'b0;
  longint       pass_latency_worst  = 0;
  longint       pass_forwarded      = 0;
  longint       pass_accepted       = 0;
  longint       pass_lost_total     = 0;
  bit           pass_waiting        = 1'b0;
  logic [129:0] pass_waiting_beat   = '0;
  bit           pass_overdue        = 1'b0;

  logic [147:0] result_queue [$];
  longint       result_checked      = 0;
  bit           result_waiting      = 1'b0;
  logic [147:0] result_waiting_line = '0;
  bit           core_reset_seen     = 1'b0;

  always @(negedge clk) begin
    pass_entry_t  entry;
    longint       presented_edge;
    longint       allowed;
    logic [129:0] east_beat;
    logic [147:0] east_line;

    refusal_history[6'(edge_count)] = refusal_total;
    east_beat = {east_pass_tuser, east_pass_tlast, east_pass_tdata};
    east_line = {3'b0, east_res_tlast, east_res_tuser, east_res_tdata};

    // Core reset drops the beats in flight once the ports are closed.
    // Nothing is judged before the first reset has closed them, because
    // gate-level runs start every flop at a random value.
    if (!rst_n && edge_count - core_fall_edge >= RESET_CLOSE_EDGES) begin
      core_reset_seen = 1'b1;
      if (pass_queue.size() > PASS_DEPTH) begin
        report_error($sformatf("%0d pass-through beats lost in reset, at most %0d allowed", pass_queue.size(), PASS_DEPTH));
      end
      if (pass_queue.size() > 0) begin
        note($sformatf("%0d pass-through beats lost in reset", pass_queue.size()));
        pass_lost_total += longint'(pass_queue.size());
      end
      pass_queue.delete();
      pass_presented  = 1'b0;
      pass_waiting    = 1'b0;
      pass_overdue    = 1'b0;
      result_waiting  = 1'b0;
    end else if (core_reset_seen) begin

      // East pass-through, whose beat a reset may withdraw
      if (pass_waiting && rst_n && !(east_pass_tvalid && east_beat == pass_waiting_beat)) begin
        report_error("east_pass beat changed or withdrawn before it was taken");
      end
      pass_waiting = 1'b0;
      if (east_pass_tvalid) begin
        if (pass_queue.size() == 0) begin
          report_error($sformatf("east_pass beat 0x%033h with no accepted west beat", {2'b0, east_beat}));
        end else if (!pass_presented) begin
          pass_presented = 1'b1;
          entry          = pass_queue[0];
          presented_edge = edge_count - 1;
          allowed        = 2 + refusal_total - entry.refusal_base;
          if (presented_edge - entry.accept_edge > pass_latency_worst) begin
            pass_latency_worst = presented_edge - entry.accept_edge;
          end
          latency : assert (presented_edge - entry.accept_edge <= allowed) else begin
            report_error($sformatf("pass-through latency: beat accepted at edge %0d valid after edge %0d, allowed %0d",
                                   entry.accept_edge, presented_edge, entry.accept_edge + allowed));
          end
        end
        if (east_pass_tready) begin
          if (pass_queue.size() > 0) begin
            entry        = pass_queue.pop_front();
            pass_overdue = 1'b0;
            if (east_beat !== entry.expected) begin
              report_error($sformatf("east_pass beat %0d is 0x%033h, expected 0x%033h", pass_forwarded, {2'b0, east_beat}, {2'b0, entry.expected}));
            end
          end
          pass_forwarded++;
          pass_presented     = 1'b0;
          stream_active_edge <= edge_count;
        end else begin
          refusal_total++;
          pass_waiting      = 1'b1;
          pass_waiting_beat = east_beat;
        end
      end else if (pass_queue.size() > 0 && !pass_overdue) begin
        entry   = pass_queue[0];
        allowed = 2 + refusal_total - entry.refusal_base;
        if (edge_count - 1 - entry.accept_edge >= allowed) begin
          pass_overdue = 1'b1;
          report_error($sformatf("pass-through latency: beat accepted at edge %0d not valid after edge %0d, allowed %0d, east_pass_tvalid %b west_tready %b",
                                 entry.accept_edge, edge_count - 1, entry.accept_edge + allowed, east_pass_tvalid, west_tready));
        end
      end

      // West input
      if (west_tvalid && west_tready) begin
        entry.expected     = west_offer_expected;
        entry.accept_edge  = edge_count;
        entry.refusal_base = (edge_count >= 5) ? refusal_history[6'(edge_count - 5)] : 0;
        pass_queue.push_back(entry);
        pass_accepted++;
        stream_active_edge <= edge_count;
      end

      // East results
      if (result_waiting && rst_n && !(east_res_tvalid && east_line == result_waiting_line)) begin
        report_error("east_res line changed or withdrawn before it was taken");
      end
      result_waiting = 1'b0;
      if (east_res_tvalid && east_res_tready) begin
        if (result_queue.size() == 0) begin
          report_error($sformatf("unexpected east_res line 0x%037h", east_line));
        end else begin
          if (east_line !== result_queue[0]) begin
            report_error($sformatf("east_res line %0d of %s: tlast %b tuser %04h tdata %032h, expected tlast %b tuser %04h tdata %032h",
                                   result_checked, case_name, east_res_tlast, east_res_tuser, east_res_tdata,
                                   result_queue[0][144], result_queue[0][143:128], result_queue[0][127:0]));
          end
          void'(result_queue.pop_front());
        end
        result_checked++;
        stream_active_edge <= edge_count;
      end else if (east_res_tvalid) begin
        result_waiting      = 1'b1;
        result_waiting_line = east_line;
      end

      // Load port
      if (load_tvalid && load_tready) begin
        stream_active_edge <= edge_count;
      end
    end
  end

  task automatic expect_results(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      result_queue.push_back(case_expect[index]);
    end
  endtask

  // All expected lines and beats out, then a quiet spell for stray lines
  task automatic wait_outputs(input string label);
    while (result_queue.size() != 0 || pass_queue.size() != 0) begin
      @(posedge clk);
    end
    note($sformatf("%s: %0d result lines and %0d pass-through beats checked", label, result_checked, pass_forwarded));
    repeat (200) @(posedge clk);
  endtask

  // ====================================================================
  // Layer programming
  // ====================================================================

  task automatic check_case_registers();
    logic [31:0] fmap_mask;
    if (!case_has_regs) begin
      note({"case ", case_name, " has no regs.hex"});
      return;
    end
    fmap_mask = (pea_pkg::LANES == 4) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
    expect_register(ADDRESS_FMAP, case_regs[0], fmap_mask, "FMAP");
    for (int index = 0; index < 4; index++) begin
      expect_register(ADDRESS_DEAL0 + 8'(4 * index), case_regs[1 + index], 32'h000F_FFFF, $sformatf("DEAL%0d", index));
    end
    for (int index = 0; index < 4; index++) begin
      expect_register(ADDRESS_COUNT0 + 8'(4 * index), case_regs[5 + index], 32'h0000_FFFF, $sformatf("COUNT%0d", index));
    end
    expect_register(ADDRESS_DROPS, case_regs[9], 32'h0000_FFFF, "DROPS");
    expect_register(ADDRESS_PERF_MACS, case_regs[10], 32'hFFFF_FFFF, "PERF_MACS");
    check_window();
    check_idle_status();
  endtask

  // Window figures within what the case allows
  task automatic check_window();
    logic [31:0] value;
    longint      cycles;
    longint      lane_cycles;
    longint      rowlast_high;
    axil_read(ADDRESS_PERF_CYCLES, value);
    cycles      = longint'(value);
    lane_cycles = cycles * 16 * longint'(pea_pkg::LANES);
    if (cycles == 0 || cycles > edge_count - case_start_edge) begin
      report_error($sformatf("PERF_CYCLES is %0d, expected 1 to %0d (edges since the case began)",
                             cycles, edge_count - case_start_edge));
    end
    if (longint'(case_regs[10]) > lane_cycles) begin
      report_error($sformatf("PERF_MACS %0d needs more than %0d lane cycles", case_regs[10], lane_cycles));
    end

    // Every layer starts with empty windows while words remain
    axil_read(ADDRESS_PERF_STARVE, value);
    if (value == 0 || longint'(value) > lane_cycles) begin
      report_error($sformatf("PERF_STARVE is %0d, expected 1 to %0d", value, lane_cycles));
    end

    rowlast_high = 0;
    for (int row = 0; row < 4; row++) begin
      axil_read(ADDRESS_ROWLAST0 + 8'(4 * row), value);
      if (longint'(value) > cycles) begin
        report_error($sformatf("ROWLAST%0d is %0d, past PERF_CYCLES %0d", row, value, cycles));
      end
      if (longint'(value) > rowlast_high) begin
        rowlast_high = longint'(value);
      end
    end
    if ((case_regs[10] != 0) != (rowlast_high != 0)) begin
      report_error($sformatf("highest ROWLAST is %0d with PERF_MACS %0d", rowlast_high, case_regs[10]));
    end
  endtask

  // No layer left running, and the template and table still marked loaded
  task automatic check_idle_status();
    logic [31:0] value;
    axil_read(ADDRESS_STATUS, value);
    if (value[STATUS_LAYER_BUSY] || !value[STATUS_TEMPLATE_READY] || !value[STATUS_TABLE_READY]) begin
      report_error($sformatf("STATUS 0x%02h after the case, expected LAYER_BUSY clear and both loads ready", value[7:0]));
    end
  endtask

  // Index of the beat that ends the first frame
  function automatic int first_frame_end();
    return frame_end(0);
  endfunction

  // Index of the beat that ends frame number `frame`, counted from 0
  function automatic int frame_end(int frame);
    int seen;
    seen = 0;
    for (int index = 0; index < west_count; index++) begin
      if (case_west[index][128]) begin
        if (seen == frame) begin
          return index;
        end
        seen++;
      end
    end
    return west_count - 1;
  endfunction

  // Index of the first template or table beat behind a filter, where the
  // loads of the second layer begin
  function automatic int second_layer_load();
    bit filter_seen;
    filter_seen = 1'b0;
    for (int index = 0; index < load_count; index++) begin
      if (case_load[index][66:65] == 2'd1) begin
        filter_seen = 1'b1;
      end else if (filter_seen && case_load[index][66:65] != 2'd3) begin
        return index;
      end
    end
    return load_count;
  endfunction

  // Settings, commit, then loads and frame side by side. With two layers the
  // second LAYER value is written once the first layer has taken its commit,
  // and before the second frame, whose first beat samples W and H.
  task automatic run_case(input string name);
    int          frame_end;
    logic [31:0] layers_before;
    if (!load_case(name)) begin
      return;
    end
    axil_read(ADDRESS_LAYERS, layers_before);
    expect_results(0, expect_count);
    axil_write(ADDRESS_LAYER, case_config[0]);
    axil_write(ADDRESS_CTRL, COMMIT);
    if (layer_count == 1) begin
      fork
        send_load(0, load_count - 1, load_gap_percent);
        send_west(0, west_count - 1, west_gap_percent);
      join
    end else begin
      frame_end = first_frame_end();
      fork
        send_load(0, load_count - 1, load_gap_percent);
        begin
          send_west(0, frame_end, west_gap_percent);
          wait_commit_taken();
          note("first layer started");
          axil_write(ADDRESS_LAYER, case_config[6]);
          axil_write(ADDRESS_CTRL, COMMIT);
          send_west(frame_end + 1, west_count - 1, west_gap_percent);
        end
      join
    end
    wait_outputs({"case ", name});
    check_case_registers();
    expect_layers(int'(layers_before[15:0]) + layer_count, {"after case ", name});
  endtask

  // Performance registers of the last window
  longint perf_cycles = 0;
  longint perf_macs   = 0;
  longint perf_starve = 0;
  longint perf_offer  = 0;
  longint perf_quad   = 0;
  int     lanes       = pea_pkg::LANES;

  task automatic read_performance();
    logic [31:0] value;
    axil_read(ADDRESS_ID, value);
    lanes = int'(value[7:0]);
    axil_read(ADDRESS_PERF_CYCLES, value);
    perf_cycles = longint'(value);
    axil_read(ADDRESS_PERF_MACS, value);
    perf_macs = longint'(value);
    axil_read(ADDRESS_PERF_STARVE, value);
    perf_starve = longint'(value);
    axil_read(ADDRESS_PERF_OFFER, value);
    perf_offer = longint'(value);
    axil_read(ADDRESS_PERF_QUAD, value);
    perf_quad = longint'(value);
    $display("PERF_CYCLES %0d PERF_MACS %0d PERF_STARVE %0d PERF_OFFER %0d PERF_QUAD %0d LANES %0d",
             perf_cycles, perf_macs, perf_starve, perf_offer, perf_quad, lanes);
    if (perf_cycles == 0 || perf_macs == 0) begin
      report_error("performance window empty");
    end
  endtask

  function automatic real lane_share(longint count);
    if (perf_cycles == 0 || lanes == 0) begin
      return 0.0;
    end
    return 100.0 * real'(count) / (real'(perf_cycles) * 16.0 * real'(lanes));
  endfunction

  // Filters of each column in FMAP
  task automatic check_filters_per_column();
    logic [31:0] fmap;
    int          filters [4];
    axil_read(ADDRESS_FMAP, fmap);
    filters = '{0, 0, 0, 0};
    for (int index = 0; index < 4 * lanes; index++) begin
      filters[fmap[2 * index +: 2]]++;
    end
    $display("FMAP 0x%08h: filters per column %0d %0d %0d %0d", fmap, filters[0], filters[1], filters[2], filters[3]);
    for (int column = 0; column < 4; column++) begin
      if (filters[column] != lanes) begin
        report_error($sformatf("column %0d holds %0d filters of the set, expected %0d", column, filters[column], lanes));
      end
    end
  endtask

  // ====================================================================
  // Power-on
  // ====================================================================

  // Power-on resets both domains together, and the ports then stay idle.
  // The first frame and item of every test carry TUSER, so they are stored
  // without any framing beat ahead of them.
  task automatic power_on();
    logic [31:0] status;
    #(period_ns * 0.1 * 1ns);
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.35 * 1ns);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    axil_read(ADDRESS_STATUS, status);
    note($sformatf("after power-on: STATUS 0x%02h", status[7:0]));
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  // --------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------

  task automatic test_workload(input string name);
    run_case(name);
    read_performance();
    $display("FIGURE lane_busy_pct %0.1f", lane_share(perf_macs));
    $display("FIGURE cycles %0d", perf_cycles);
    $display("starved_pct %0.1f", lane_share(perf_starve));
  endtask

  // --------------------------------------------------------------------
  // smoke
  // --------------------------------------------------------------------

  task automatic test_smoke(input string name);
    logic [31:0] value;
    logic [31:0] read_value;
    longint      write_edge;
    longint      read_edge;

    // Identification and reset values
    expect_register(ADDRESS_ID, 32'h5045_4100 + pea_pkg::LANES, 32'hFFFF_FFFF, "ID");
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    expect_register(ADDRESS_LAYER, 32'h0, 32'hFFFF_FFFF, "LAYER");
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_003F, "STATUS");
    for (logic [7:0] address = ADDRESS_DROPS; address <= ADDRESS_LAYERS; address += 4) begin
      expect_register(address, 32'h0, 32'hFFFF_FFFF, $sformatf("register 0x%02h after reset", address));
    end

    // Unused addresses read 0 and ignore writes
    for (int address = 'h5C; address < 'h100; address += 4) begin
      if (address != int'(ADDRESS_ID)) begin
        axil_write(8'(address), 32'hFFFF_FFFF);
        expect_register(8'(address), 32'h0, 32'hFFFF_FFFF, "unused address");
      end
    end

    // Read-only registers ignore writes
    axil_write(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, 32'h5045_4100 + pea_pkg::LANES, 32'hFFFF_FFFF, "ID after a write");
    axil_write(ADDRESS_DROPS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after a write");
    axil_write(ADDRESS_COUNT0, 32'hFFFF_FFFF);
    expect_register(ADDRESS_COUNT0, 32'h0, 32'hFFFF_FFFF, "COUNT0 after a write");

    // LAYER read-back and byte strobes
    axil_write(ADDRESS_LAYER, 32'h0007_FFFF);
    expect_register(ADDRESS_LAYER, 32'h0007_FFFF, 32'hFFFF_FFFF, "LAYER all fields");
    axil_write(ADDRESS_LAYER, 32'h0001_2345);
    expect_register(ADDRESS_LAYER, 32'h0001_2345, 32'hFFFF_FFFF, "LAYER");
    axil_write(ADDRESS_LAYER, 32'h0006_BA98, 4'b0010);
    expect_register(ADDRESS_LAYER, 32'h0001_BA45, 32'hFFFF_FFFF, "LAYER after byte 1");
    axil_write(ADDRESS_LAYER, 32'h0006_BA98, 4'b0100);
    expect_register(ADDRESS_LAYER, 32'h0006_BA45, 32'hFFFF_FFFF, "LAYER after byte 2");
    axil_write(ADDRESS_LAYER, 32'h0006_BA98, 4'b0001);
    expect_register(ADDRESS_LAYER, 32'h0006_BA98, 32'hFFFF_FFFF, "LAYER after byte 0");
    axil_write(ADDRESS_LAYER, 32'h0000_0000, 4'b0000);
    expect_register(ADDRESS_LAYER, 32'h0006_BA98, 32'hFFFF_FFFF, "LAYER after no strobe");

    // COMMIT is not set by a write whose strobe leaves out byte 0
    axil_write(ADDRESS_CTRL, COMMIT, 4'b0000);
    axil_write(ADDRESS_CTRL, 32'h0000_0101, 4'b0010);
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writes without byte 0");
    axil_write(ADDRESS_CTRL, CLEAR);
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after CLEAR");

    // Write and read of one register in the same cycle
    axil_write(ADDRESS_LAYER, 32'h0001_1111);
    write_handshake_edge = -1;
    fork
      axil_write(ADDRESS_LAYER, 32'h0002_2222);
      axil_read(ADDRESS_LAYER, read_value);
    join
    write_edge = write_handshake_edge;
    read_edge  = read_handshake_edge;
    if (write_edge != read_edge) begin
      report_error($sformatf("same-cycle write and read were taken at edges %0d and %0d", write_edge, read_edge));
    end
    if (read_value !== 32'h0001_1111) begin
      report_error($sformatf("read in the cycle of a write returned 0x%08h, expected the old value 0x00011111", read_value));
    end
    expect_register(ADDRESS_LAYER, 32'h0002_2222, 32'hFFFF_FFFF, "LAYER after same-cycle write");
    axil_write(ADDRESS_LAYER, 32'h0);

    // One small layer
    run_case(name);
    expect_register(ADDRESS_LAYERS, 32'h1, 32'h0000_FFFF, "LAYERS");
    axil_read(ADDRESS_STATUS, value);
    if (!value[STATUS_TEMPLATE_READY] || !value[STATUS_TABLE_READY] || value[STATUS_LAYER_BUSY]) begin
      report_error($sformatf("STATUS 0x%02h after the layer, expected TEMPLATE_READY and TABLE_READY set and LAYER_BUSY clear", value[7:0]));
    end
  endtask

  // --------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------

  task automatic check_front_end_stored_nothing(input string label);
    logic [31:0] value;
    axil_read(ADDRESS_STATUS, value);
    if (value[STATUS_BANK0_FULL] || value[STATUS_BANK1_FULL]) begin
      report_error($sformatf("%s: STATUS 0x%02h shows a full bank", label, value[7:0]));
    end
    note($sformatf("%s: STATUS 0x%02h", label, value[7:0]));
    expect_register(ADDRESS_DROPS, 32'h0, 32'h0000_FFFF, {label, ": DROPS"});
  endtask

  // First and last load beat of the third filter of the case
  task automatic find_third_filter(output int first, output int last);
    int filter_index;
    filter_index = 0;
    first        = -1;
    last         = -1;
    for (int index = 0; index < load_count; index++) begin
      if (case_load[index][66:65] == 2'd1) begin
        if (filter_index == 2 && first < 0) begin
          first = index;
        end
        if (case_load[index][64]) begin
          if (filter_index == 2) begin
            last = index;
          end
          filter_index++;
        end
      end
    end
  endtask

  // Index of the first beat with TUSER set
  function automatic int first_marked_west();
    for (int index = 0; index < west_count; index++) begin
      if (case_west[index][129]) begin
        return index;
      end
    end
    return west_count;
  endfunction

  function automatic int first_marked_load();
    for (int index = 0; index < load_count; index++) begin
      if (case_load[index][67]) begin
        return index;
      end
    end
    return load_count;
  endfunction

  task automatic test_reset_core(input string name);
    int          cut_first;
    int          cut_last;
    int          cut_index;
    int          remainder_nonzero;
    logic [31:0] value;

    if (!load_case(name)) begin
      return;
    end
    if (west_count < 120) begin
      report_error("reset_core needs a frame of at least 120 beats");
      return;
    end

    // COMMIT refuses a LAYER write while it is set
    axil_write(ADDRESS_LAYER, case_config[0]);
    axil_write(ADDRESS_CTRL, COMMIT);
    axil_write(ADDRESS_LAYER, case_config[0] ^ RELU, 4'hF, 1'b0, RESPONSE_SLVERR);
    expect_register(ADDRESS_LAYER, case_config[0], 32'hFFFF_FFFF, "LAYER after a write while COMMIT was set");
    expect_register(ADDRESS_CTRL, COMMIT, 32'hFFFF_FFFF, "CTRL before the core resets");

    // Reset at west beat 100 with the east port ready
    fork
      send_west(0, west_count - 1, 0);
      begin
        do @(west_beat_taken); while (west_taken_index != 100);
        pulse_core_reset(10);
      end
    join
    while (pass_queue.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    check_front_end_stored_nothing("after reset at beat 100");
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a core reset");
    expect_register(ADDRESS_LAYER, case_config[0], 32'hFFFF_FFFF, "LAYER after a core reset");

    // Reset at west beat 100 with the east port held off
    fork
      send_west(0, west_count - 1, 0);
      begin
        do @(west_beat_taken); while (west_taken_index != 100);
        pass_hold = 1'b1;
        repeat (12) @(posedge clk);
        pulse_core_reset(10);
        repeat (4) @(posedge clk);
        pass_hold = 1'b0;
      end
    join
    while (pass_queue.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    check_front_end_stored_nothing("after reset with east_pass_tready low");

    // Reset in the middle of the third filter
    find_third_filter(cut_first, cut_last);
    if (cut_first < 0 || cut_last - cut_first < 4) begin
      report_error("case has no third filter of at least five beats");
      return;
    end
    cut_index = (cut_first + cut_last) / 2;
    remainder_nonzero = 0;
    for (int index = cut_index + 2; index <= cut_last; index++) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (case_load[index][8 * byte_index +: 8] != 8'h0) begin
          remainder_nonzero++;
        end
      end
    end
    note($sformatf("load reset after beat %0d, filter beats %0d to %0d, %0d nonzero weights after the first beat offered",
                   cut_index, cut_first, cut_last, remainder_nonzero));
    fork
      send_load(0, cut_index + 1, 0);
      begin
        do @(load_beat_taken); while (load_taken_index != cut_index);
        pulse_core_reset(10);
      end
    join
    send_load(cut_index + 2, cut_last, load_gap_percent);
    repeat (20) @(posedge clk);
    axil_read(ADDRESS_STATUS, value);
    note($sformatf("after the cut filter: STATUS 0x%02h", value[7:0]));
    if (value[STATUS_TEMPLATE_READY] || value[STATUS_TABLE_READY]) begin
      report_error($sformatf("STATUS 0x%02h after a core reset, TEMPLATE_READY and TABLE_READY must be clear", value[7:0]));
    end
    for (int column = 0; column < 4; column++) begin
      expect_register(ADDRESS_COUNT0 + 8'(4 * column), 32'h0, 32'h0000_FFFF, $sformatf("COUNT%0d after the cut filter", column));
    end
    if (remainder_nonzero == 0) begin
      note("the rest of the cut filter is all zero, so COUNT cannot show it taken");
    end
    while (pass_queue.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    check_front_end_stored_nothing("after the cut filter");

    test_recovery("recovery");

    // A complete layer after the resets
    if (!load_case(name)) begin
      return;
    end
    prepare_layer();
    expect_results(0, expect_count);
    axil_write(ADDRESS_CTRL, COMMIT);
    fork
      send_load(0, load_count - 1, load_gap_percent);
      send_west(0, west_count - 1, west_gap_percent);
    join
    wait_outputs("layer after the core resets");
    check_case_registers();
    $display("pass-through beats lost in the resets: %0d", pass_lost_total);
  endtask

  // Settings are committed, and a core reset then cuts a frame and the
  // third filter. The case streams begin with the rest of a cut frame and
  // filter, without TLAST or TUSER, which must be dropped up to the first
  // marked beat. The layer must then wait for a COMMIT of its own.
  task automatic test_recovery(input string name);
    int          frame_first;
    int          load_first;
    int          cut_first;
    int          cut_last;
    int          polls;
    logic [31:0] value;
    logic [31:0] ready_mask;

    if (!load_case(name)) begin
      return;
    end
    frame_first = first_marked_west();
    load_first  = first_marked_load();
    find_third_filter(cut_first, cut_last);
    if (frame_first + 8 > west_count || cut_first < 0 || cut_last - cut_first < 2) begin
      report_error($sformatf("case %s has no marked frame of eight beats or no third filter", name));
      return;
    end

    // Other settings committed ahead of the cut
    axil_write(ADDRESS_LAYER, case_config[0] ^ RELU);
    axil_write(ADDRESS_CTRL, COMMIT);
    fork
      send_west(frame_first, frame_first + 7, 0);
      send_load(load_first, (cut_first + cut_last) / 2, 0);
    join
    repeat (4) @(posedge clk);
    pulse_core_reset(10);
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a core reset with COMMIT set");

    // The whole streams, unmarked beats first
    fork
      send_west(0, west_count - 1, west_gap_percent);
      send_load(0, load_count - 1, load_gap_percent);
    join
    while (pass_queue.size() != 0) @(posedge clk);
    ready_mask = (32'h1 << STATUS_TEMPLATE_READY) | (32'h1 << STATUS_TABLE_READY) | (32'h1 << STATUS_FILL_COMPLETE);
    polls = 0;
    do begin
      repeat (50) @(posedge clk);
      axil_read(ADDRESS_STATUS, value);
      polls++;
    end while (polls < 40 && !((value & ready_mask) == ready_mask && (value[STATUS_BANK0_FULL] || value[STATUS_BANK1_FULL])));
    note($sformatf("recovery streams sent: STATUS 0x%02h", value[7:0]));
    if ((value & ready_mask) != ready_mask || !(value[STATUS_BANK0_FULL] || value[STATUS_BANK1_FULL])) begin
      report_error($sformatf("STATUS 0x%02h after the recovery streams, expected a full bank, both loads ready and a complete set",
                             value[7:0]));
    end

    // No start on the settings committed before the reset
    repeat (200) @(posedge clk);
    expect_layers(0, "before the layer's own COMMIT");
    expect_register(ADDRESS_DROPS, 32'h0, 32'h0000_FFFF, "DROPS after the recovery streams");
    for (int column = 0; column < 4; column++) begin
      expect_register(ADDRESS_COUNT0 + 8'(4 * column), case_regs[5 + column], 32'h0000_FFFF,
                      $sformatf("COUNT%0d after the recovery streams", column));
    end

    axil_write(ADDRESS_LAYER, case_config[0]);
    expect_results(0, expect_count);
    axil_write(ADDRESS_CTRL, COMMIT);
    wait_outputs("recovery layer");
    check_case_registers();
    expect_layers(1, "after the recovery layer");
  endtask

  // --------------------------------------------------------------------
  // reset_axil
  // --------------------------------------------------------------------

  task automatic prepare_layer();
    axil_write(ADDRESS_CTRL, CLEAR);
    axil_write(ADDRESS_LAYER, case_config[0]);
  endtask

  task automatic expect_layers(input int count, input string label);
    expect_register(ADDRESS_LAYERS, 32'(count), 32'h0000_FFFF, {"LAYERS ", label});
  endtask

  task automatic test_reset_axil(input string name);
    logic [31:0] value;
    longint      commit_edge;
    longint      last_beat_edge;
    longint      write_latency;

    if (!load_case(name)) begin
      return;
    end
    if (layer_count != 1) begin
      report_error("reset_axil needs a one-layer case");
      return;
    end

    // Complete bank and loads without COMMIT
    prepare_layer();
    fork
      send_load(0, load_count - 1, load_gap_percent);
      send_west(0, west_count - 1, west_gap_percent);
    join
    repeat (400) @(posedge clk);
    expect_layers(0, "without COMMIT");
    axil_read(ADDRESS_STATUS, value);
    if (value[STATUS_LAYER_BUSY] || !(value[STATUS_BANK0_FULL] || value[STATUS_BANK1_FULL]) ||
        !value[STATUS_TEMPLATE_READY] || !value[STATUS_TABLE_READY] || !value[STATUS_FILL_COMPLETE]) begin
      report_error($sformatf("STATUS 0x%02h without COMMIT, expected every start condition met and no layer", value[7:0]));
    end
    expect_results(0, expect_count);
    axil_write(ADDRESS_CTRL, COMMIT);
    wait_outputs("layer 1, COMMIT after the bank");
    check_case_registers();
    expect_layers(1, "after layer 1");

    // COMMIT lands one cycle before the last beat
    prepare_layer();
    fork
      send_load(0, load_count - 1, load_gap_percent);
      send_west(0, west_count - 2, west_gap_percent);
    join
    expect_results(0, expect_count);
    write_handshake_edge = -1;
    fork
      axil_write(ADDRESS_CTRL, COMMIT);
      begin
        @(write_taken);
        send_west(west_count - 1, west_count - 1, 0, 1'b1);
      end
    join
    commit_edge    = write_handshake_edge;
    last_beat_edge = west_taken_edge;
    write_latency  = write_handshake_edge - write_offer_edge;
    note($sformatf("layer 2: COMMIT taken at edge %0d, %0d edges after it was offered, last west beat at edge %0d",
                   commit_edge, write_latency, last_beat_edge));
    if (last_beat_edge - commit_edge != 1) begin
      note("layer 2 missed its alignment, so it tests another order");
    end
    wait_outputs("layer 2, COMMIT one cycle before the last beat");
    check_case_registers();

    // COMMIT lands one cycle after the last beat. The beat is offered later
    // than the write by the write latency measured in layer 2.
    prepare_layer();
    fork
      send_load(0, load_count - 1, load_gap_percent);
      send_west(0, west_count - 2, west_gap_percent);
    join
    expect_results(0, expect_count);
    write_handshake_edge = -1;
    wait_axil();
    fork
      axil_write(ADDRESS_CTRL, COMMIT, 4'hF, 1'b1);
      begin
        repeat (int'(write_latency) - 2) wait_clk();
        send_west(west_count - 1, west_count - 1, 0, 1'b1);
      end
    join
    note($sformatf("layer 3: COMMIT taken at edge %0d, last west beat at edge %0d", write_handshake_edge, west_taken_edge));
    if (write_handshake_edge - west_taken_edge != 1) begin
      note("layer 3 missed its alignment, so it tests another order");
    end
    wait_outputs("layer 3, COMMIT one cycle after the last beat");
    check_case_registers();
    expect_layers(3, "after layer 3");

    // Layer 4 runs while the next bank fills, and axil_rst_n is pulsed
    prepare_layer();
    axil_write(ADDRESS_CTRL, COMMIT);
    expect_results(0, expect_count);
    fork
      send_load(0, load_count - 1, load_gap_percent);
      send_west(0, west_count - 1, west_gap_percent);
    join
    wait_commit_taken();
    note("layer 4 started");
    axil_write(ADDRESS_CTRL, CLEAR);
    axil_write(ADDRESS_CTRL, COMMIT);
    axil_write(ADDRESS_CTRL, 32'h0);
    expect_register(ADDRESS_CTRL, COMMIT, 32'hFFFF_FFFF, "CTRL after writing 0 over COMMIT");
    fork
      send_load(0, load_count - 1, load_gap_percent);
      send_west(0, west_count - 1, 70);
      begin
        do @(west_beat_taken); while (west_taken_index != west_count / 2);
        #(period_ns * 0.25 * 1ns);
        axil_rst_n = 1'b0;
        note("axil_rst_n asserted");
        repeat (4) @(posedge axil_clk);
        #(period_ns * 0.35 * 1ns);
        axil_rst_n = 1'b1;
        note("axil_rst_n released, LAYER write offered at once");
        axil_write(ADDRESS_LAYER, case_config[0], 4'hF, 1'b1);
        expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after axil_rst_n");
        expect_register(ADDRESS_LAYER, case_config[0], 32'hFFFF_FFFF, "LAYER written in the first cycle after axil_rst_n");
      end
    join
    wait_outputs("layer 4, axil_rst_n while it ran");
    repeat (400) @(posedge clk);
    expect_layers(4, "before COMMIT of layer 5");
    axil_read(ADDRESS_STATUS, value);
    if (!(value[STATUS_BANK0_FULL] || value[STATUS_BANK1_FULL])) begin
      report_error($sformatf("STATUS 0x%02h, expected a full bank waiting for COMMIT", value[7:0]));
    end
    expect_results(0, expect_count);
    axil_write(ADDRESS_CTRL, COMMIT);
    wait_outputs("layer 5, COMMIT after axil_rst_n");
    check_case_registers();
    expect_layers(5, "at the end");

    reset_axil_with_response_waiting();
  endtask

  // A read response is held waiting while axil_rst_n falls, so that rvalid
  // is high when its bound starts. A read in the first cycle after the
  // reset ends must then be served.
  task automatic reset_axil_with_response_waiting();
    response_hold = 1'b1;
    wait_axil();
    s_axil_araddr   <= ADDRESS_ID;
    s_axil_arvalid  <= 1'b1;
    axil_reads_open <= axil_reads_open + 1;
    do begin
      wait_axil_sample();
    end while (!s_axil_arready);
    wait_clk();
    s_axil_arvalid <= 1'b0;
    do begin
      wait_axil_sample();
    end while (!s_axil_rvalid);
    repeat (2) wait_axil();
    #(period_ns * 0.15 * 1ns);
    axil_rst_n = 1'b0;
    note("axil_rst_n asserted with a read response waiting");
    repeat (4) @(posedge axil_clk);
    #(period_ns * 0.35 * 1ns);
    axil_rst_n      = 1'b1;
    axil_reads_open = axil_reads_open - 1;
    response_hold   = 1'b0;
    note("axil_rst_n released, ID read at once");
    expect_register(ADDRESS_ID, 32'h5045_4100 + pea_pkg::LANES, 32'hFFFF_FFFF, "ID read in the first cycle after axil_rst_n", 1'b1);
  endtask

  // --------------------------------------------------------------------
  // passthrough
  // --------------------------------------------------------------------

  task automatic test_passthrough(input string name);
    int          lengths [3] = '{700, 300, 500};
    int          index;
    logic [31:0] pattern;
    logic [31:0] value;

    // Three long frames of random bytes, about one in four zero
    index   = 0;
    pattern = 32'h6A09_E667 ^ 32'(seed);
    foreach (lengths[frame]) begin
      for (int beat = 0; beat < lengths[frame]; beat++) begin
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
          pattern = next_random(pattern);
          case_west[index][8 * byte_index +: 8] = (pattern[31:30] == 2'b00) ? 8'h0 : pattern[7:0];
        end
        case_west[index][131:128] = {2'b0, beat == 0, beat == lengths[frame] - 1};
        case_pass[index]          = case_west[index];
        index++;
      end
    end
    send_west(0, index - 1, west_gap_percent);
    while (pass_queue.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    $display("pass-through: %0d beats, worst latency %0d edges, %0d refused east cycles", pass_forwarded, pass_latency_worst, refusal_total);

    // Frames of the wrong length are dropped
    expect_register(ADDRESS_DROPS, 32'd3, 32'h0000_FFFF, "DROPS after three long frames");
    axil_read(ADDRESS_STATUS, value);
    if (value[STATUS_BANK0_FULL] || value[STATUS_BANK1_FULL]) begin
      report_error($sformatf("STATUS 0x%02h shows a full bank after dropped frames", value[7:0]));
    end

    axil_write(ADDRESS_CTRL, CLEAR);
    expect_register(ADDRESS_DROPS, 32'd0, 32'h0000_FFFF, "DROPS after CLEAR");
    run_case(name);
    test_banks_full("banks_full");
  endtask

  // Two frames fill both banks and a third follows them, before any
  // COMMIT. After the edge that takes the beat filling the second bank,
  // west_tready must stay low until the first layer frees its bank, so
  // exactly two frames are taken while both banks are full. The beat that
  // fills the second bank comes after one idle cycle, so that it can enter
  // an empty west stage, and the third frame follows it with no gap. The first
  // round keeps east_pass_tready high, so the pass-through never holds a
  // beat back and west_tready must be high in every cycle until the second
  // bank is filled. That round also leaves the first frame's last beat on
  // the pins for two idle cycles. The later rounds refuse one east cycle in
  // ten and hold the east port off for eight cycles from one of the last
  // eight beats of the second frame, so that those beats wait in the
  // pass-through while the bank fills. The third frame is one beat short
  // and is dropped once it is stored.
  localparam int BANKS_FULL_WAIT   = 200;
  localparam int BANKS_FULL_HOLD   = 8;
  localparam int BANKS_FULL_ROUNDS = 8;

  task automatic test_banks_full(input string name);
    int saved_stall;
    saved_stall = pass_stall_percent;

    pass_stall_percent = 0;
    run_banks_full(name, -1);

    pass_stall_percent = 10;
    for (int round = 0; round < BANKS_FULL_ROUNDS; round++) begin
      run_banks_full(name, round);
    end
    pass_stall_percent = saved_stall;
  endtask

  // The east port is held from the beat `hold_back` beats ahead of the one
  // that fills the second bank, or not at all when hold_back is negative.
  task automatic run_banks_full(input string name, input int hold_back);
    int          full_index;
    int          hold_beat;
    longint      full_edge;
    longint      accepted_before;
    longint      accepted;
    logic [31:0] layers_before;
    bit          open_seen;
    if (!load_case(name)) begin
      return;
    end
    full_index = frame_end(1);
    hold_beat  = (hold_back < 0) ? -1 : full_index - hold_back;
    if (hold_beat >= 0) begin
      note($sformatf("both banks full: east port held from beat %0d, %0d%% of east cycles refused", hold_beat, pass_stall_percent));
    end else begin
      note("both banks full: east port ready");
    end
    axil_write(ADDRESS_CTRL, CLEAR);
    axil_read(ADDRESS_LAYERS, layers_before);
    axil_write(ADDRESS_LAYER, case_config[0]);
    accepted_before = pass_accepted;
    fork
      send_load(0, load_count - 1, 0);
      begin
        if (hold_beat < 0) begin
          west_idle_hold = 1'b1;
          send_west(0, frame_end(0), 0);
          repeat (2) wait_clk();
          west_idle_hold = 1'b0;
          send_west(frame_end(0) + 1, full_index - 1, 0, 1'b1);
        end else begin
          send_west(0, full_index - 1, 0);
        end
        send_west(full_index, west_count - 1, 0);
      end
      begin
        if (hold_beat < 0) begin
          check_west_open(full_index);
        end
      end
      begin
        if (hold_beat >= 0) begin
          do @(west_beat_taken); while (west_taken_index != hold_beat);
          pass_hold = 1'b1;
          repeat (BANKS_FULL_HOLD) @(posedge clk);
          pass_hold = 1'b0;
        end
      end
      begin
        do @(west_beat_taken); while (west_taken_index != full_index);
        full_edge = west_taken_edge;
        open_seen = 1'b0;
        repeat (BANKS_FULL_WAIT) begin
          @(negedge clk);
          if (west_tready && !open_seen) begin
            open_seen = 1'b1;
            report_error($sformatf("both banks full: west_tready high in cycle %0d after edge %0d, which took beat %0d into the last free bank (west_tvalid %b)",
                                   edge_count - full_edge, full_edge, full_index, west_tvalid));
          end
        end
        accepted = pass_accepted - accepted_before;
        if (accepted != longint'(full_index + 1)) begin
          report_error($sformatf("both banks full: %0d west beats taken before any bank was freed, expected %0d",
                                 accepted, full_index + 1));
        end
        expect_results(0, expect_count);
        axil_write(ADDRESS_CTRL, COMMIT);
        wait_commit_taken();
        axil_write(ADDRESS_LAYER, case_config[6]);
        axil_write(ADDRESS_CTRL, COMMIT);
      end
    join
    wait_outputs({"case ", name});
    check_case_registers();
    expect_layers(int'(layers_before[15:0]) + 2, {"after case ", name});
  endtask

  // A bank is free and the east port is ready until the beat `last_index`
  // is taken, so every cycle up to that one must offer west_tready.
  task automatic check_west_open(input int last_index);
    int closed;
    closed = 0;
    do begin
      @(negedge clk);
      if (!west_tready) begin
        closed++;
        if (closed == 1) begin
          report_error($sformatf("west_tready low with a bank free and east_pass_tready high, last beat offered %0d (west_tvalid %b west_tlast %b west_tuser %b)",
                                 west_offer_index, west_tvalid, west_tlast, west_tuser));
        end
      end
    end while (!(west_tvalid && west_tready && west_offer_index == last_index));
    if (closed > 1) begin
      report_error($sformatf("west_tready low in %0d cycles with a bank free and east_pass_tready high", closed));
    end
  endtask

  // --------------------------------------------------------------------
  // r2_skew
  // --------------------------------------------------------------------

  task automatic test_r2_skew(input string name);
    logic [31:0] value;
    longint      rowlast [4];
    real         mean;
    run_case(name);
    read_performance();
    mean = 0.0;
    for (int row = 0; row < 4; row++) begin
      axil_read(ADDRESS_ROWLAST0 + 8'(4 * row), value);
      rowlast[row] = longint'(value);
      mean += real'(value) / 4.0;
    end
    $display("lane_busy_pct %0.1f ROWLAST %0d %0d %0d %0d", lane_share(perf_macs), rowlast[0], rowlast[1], rowlast[2], rowlast[3]);
    for (int row = 0; row < 4; row++) begin
      if (real'(rowlast[row]) > mean * 1.05 || real'(rowlast[row]) < mean * 0.95) begin
        report_error($sformatf("ROWLAST%0d is %0d, more than 5%% from the mean %0.1f", row, rowlast[row], mean));
      end
    end
  endtask

  // --------------------------------------------------------------------
  // r3_counts, r9_zero
  // --------------------------------------------------------------------

  task automatic test_r3_counts(input string name);
    run_case(name);
    check_filters_per_column();
  endtask

  task automatic test_r9_zero(input string name);
    logic [31:0] value;
    int          height;
    run_case(name);
    check_filters_per_column();
    height = int'(case_config[layer_count == 2 ? 6 : 0][7:4]) + 1;
    for (int group = 0; group < (height + 3) / 4 && group < 4; group++) begin
      axil_read(ADDRESS_DEAL0 + 8'(4 * group), value);
      if (value[19:16] != 4'hF) begin
        report_error($sformatf("DEAL%0d is 0x%05h, every PE row must get a row", group, value[19:0]));
      end
    end
    read_performance();
    $display("r9_zero PERF_CYCLES %0d lane_busy_pct %0.1f", perf_cycles, lane_share(perf_macs));
  endtask

  // --------------------------------------------------------------------
  // r5_dense1x1
  // --------------------------------------------------------------------

  task automatic test_r5_dense1x1(input string name);
    real quad_share;
    run_case(name);
    read_performance();
    quad_share = (perf_offer == 0) ? 0.0 : 100.0 * real'(perf_quad) / real'(perf_offer);
    $display("lane_busy_pct %0.1f quad_pct %0.1f", lane_share(perf_macs), quad_share);
    if (quad_share < 95.0) begin
      report_error($sformatf("four results taken in %0.1f%% of the cycles that offered four, at least 95%% required", quad_share));
    end
    axil_write(ADDRESS_CTRL, CLEAR);
    run_case("quick_groups");
  endtask

  // --------------------------------------------------------------------
  // sat
  // --------------------------------------------------------------------

  // quick_shifts gives every column each shift from 0 to 31, with its
  // outputs inside the byte range. halves gives every requantizer lane
  // exact halves and three quarters at odd and even shifts, where the two
  // revisions round apart.
  task automatic test_sat(input string name);
    run_case(name);
    axil_write(ADDRESS_CTRL, CLEAR);
    run_case("limits");
    axil_write(ADDRESS_CTRL, CLEAR);
    run_case("quick_shifts");
    axil_write(ADDRESS_CTRL, CLEAR);
    run_case("halves");
  endtask

  // --------------------------------------------------------------------
  // frames
  // --------------------------------------------------------------------

  // word_order ends every pass on the taps of its left column, so the last
  // word is looked up in the cycle in which a PE can begin to refill that
  // column with the next pixels.
  task automatic test_frames();
    run_case("bad_frame");
    axil_write(ADDRESS_CTRL, CLEAR);
    run_case("two_layers");
    axil_write(ADDRESS_CTRL, CLEAR);
    run_case("word_order");
    test_geometry_drop("small");
    test_template_wait("template_wait");
    axil_write(ADDRESS_CTRL, CLEAR);
    run_case("overlap_width");
    axil_write(ADDRESS_CTRL, CLEAR);
    run_case("overlap_kernel");
  endtask

  // The first layer is committed with its template, table and filters
  // loaded, and its frame arrives one beat in four cycles. Four cycles
  // after the frame begins, the next layer's template and table are
  // offered. The tile may take them at once or hold them until the first
  // layer has started, so the test judges only the results of both layers
  // and the time they take.
  localparam longint TEMPLATE_WAIT_LIMIT = 20000;

  task automatic test_template_wait(input string name);
    int          frame_end_index;
    int          second_load;
    logic [31:0] layers_before;
    longint      start_edge;
    bit          done;
    if (!load_case(name)) begin
      return;
    end
    frame_end_index = first_frame_end();
    second_load     = second_layer_load();
    axil_write(ADDRESS_CTRL, CLEAR);
    axil_read(ADDRESS_LAYERS, layers_before);
    expect_results(0, expect_count);
    axil_write(ADDRESS_LAYER, case_config[0]);
    axil_write(ADDRESS_CTRL, COMMIT);
    send_load(0, second_load - 1, 0);

    start_edge = edge_count;
    done       = 1'b0;
    fork
      begin
        fork
          begin
            for (int index = 0; index <= frame_end_index; index++) begin
              west_tvalid <= 1'b0;
              repeat (3) wait_clk();
              offer_west(case_west[index][129:0], case_pass[index][129:0], index);
            end
            west_tvalid <= 1'b0;
          end
          begin
            do @(west_beat_taken); while (west_taken_index != 0);
            repeat (3) wait_clk();
            send_load(second_load, load_count - 1, 0);
          end
          begin
            wait_commit_taken();
            note("first layer started");
            axil_write(ADDRESS_LAYER, case_config[6]);
            axil_write(ADDRESS_CTRL, COMMIT);
            send_west(frame_end_index + 1, west_count - 1, 0);
          end
        join
        wait_outputs({"case ", name});
        done = 1'b1;
      end
    join_none
    while (!done && edge_count - start_edge < TEMPLATE_WAIT_LIMIT) begin
      @(posedge clk);
    end
    if (!done) begin
      report_error($sformatf("case %s not done within %0d cycles: load beat %0d of %0d taken, west beat %0d of %0d taken, %0d result lines left",
                             name, TEMPLATE_WAIT_LIMIT, load_taken_index + 1, load_count, west_taken_index + 1, west_count, result_queue.size()));
      finish_run();
    end
    check_case_registers();
    expect_layers(int'(layers_before[15:0]) + 2, {"after case ", name});
  endtask

  // A full bank sampled as 8 x 2 meets a layer committed as 4 x 4 of the
  // same size. It is dropped at the layer start, and the layer takes the
  // next bank.
  task automatic test_geometry_drop(input string name);
    logic [31:0] layers_before;
    logic [31:0] other;
    if (!load_case(name)) begin
      return;
    end
    if (case_config[0][7:0] != 8'h33) begin
      report_error({"the geometry drop needs a 4 x 4 case, not ", name});
      return;
    end
    axil_write(ADDRESS_CTRL, CLEAR);
    axil_read(ADDRESS_LAYERS, layers_before);
    other = {case_config[0][31:8], 8'h17};
    axil_write(ADDRESS_LAYER, other);
    send_west(0, west_count - 1, west_gap_percent);
    axil_write(ADDRESS_LAYER, case_config[0]);
    expect_results(0, expect_count);
    axil_write(ADDRESS_CTRL, COMMIT);
    send_load(0, load_count - 1, load_gap_percent);
    repeat (300) @(posedge clk);
    expect_register(ADDRESS_DROPS, 32'h1, 32'h0000_FFFF, "DROPS after a bank of other geometry met the layer start");
    expect_layers(int'(layers_before[15:0]), "after the bank of other geometry");
    send_west(0, west_count - 1, west_gap_percent);
    wait_outputs("layer on the bank after the dropped one");
    case_regs[9] = 32'h1;
    check_case_registers();
    expect_layers(int'(layers_before[15:0]) + 1, "after the geometry drop");
  endtask

  // --------------------------------------------------------------------
  // stall
  // --------------------------------------------------------------------

  // The east result port is held off until the load port has taken no
  // beat for STALL_QUIET cycles. By then both staging banks and the drain's
  // descriptors are full, the columns have stopped and the next filters
  // wait on the load port. On the wider map of stall_rows a group has more
  // passes than a partial-sum buffer holds, so the buffers fill as well.
  localparam longint STALL_QUIET = 3000;

  task automatic test_stall();
    run_stalled("stall");
    axil_write(ADDRESS_CTRL, CLEAR);
    run_stalled("stall_rows");
  endtask

  task automatic run_stalled(input string name);
    logic [31:0] layers_before;
    logic [31:0] value;
    if (!load_case(name)) begin
      return;
    end
    axil_read(ADDRESS_LAYERS, layers_before);
    expect_results(0, expect_count);
    axil_write(ADDRESS_LAYER, case_config[0]);
    axil_write(ADDRESS_CTRL, COMMIT);
    result_hold = 1'b1;
    fork
      begin
        fork
          send_load(0, load_count - 1, load_gap_percent);
          send_west(0, west_count - 1, west_gap_percent);
        join
      end
      begin
        do begin
          @(posedge clk);
        end while (edge_count - load_taken_edge < STALL_QUIET || edge_count - case_start_edge < STALL_QUIET);
        axil_read(ADDRESS_STATUS, value);
        note($sformatf("%s: stalled with %0d of %0d load beats taken, STATUS 0x%02h, east_res_tvalid %b",
                       name, load_taken_index + 1, load_count, value[7:0], east_res_tvalid));
        if (!value[STATUS_LAYER_BUSY] || !east_res_tvalid || load_taken_index + 1 >= load_count) begin
          report_error("the stall did not hold the layer with a result line waiting and filters still to load");
        end
        result_hold = 1'b0;
      end
    join
    wait_outputs({"case ", name, " after the stall"});
    check_case_registers();
    expect_layers(int'(layers_before[15:0]) + 1, {"after case ", name});
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin
    string  chosen_case;
    int     rounding;
    longint limit;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    rounding = 0;
    void'($value$plusargs("rounding=%d", rounding));
    if (rounding != 0) begin
      expect_file = "expect_eco.hex";
    end

    // Stalls and gaps of each test
    case (test_name)
      "reset_core":  begin load_gap_percent = 20; end
      "reset_axil":  begin load_gap_percent = 10; end
      "passthrough": begin west_gap_percent = 30; pass_stall_percent = 40; result_stall_percent = 30; end
      "r3_counts":   begin west_gap_percent = 20; load_gap_percent = 30; result_stall_percent = 20; end
      "r9_zero":     begin west_gap_percent = 20; load_gap_percent = 20; end
      "sat":         begin result_stall_percent = 30; pass_stall_percent = 20; end
      "frames":      begin west_gap_percent = 10; load_gap_percent = 10; result_stall_percent = 10; pass_stall_percent = 10; end
      "stall":       begin west_gap_percent = 10; load_gap_percent = 10; result_stall_percent = 30; end
      "smoke":       begin response_stall_percent = 30; end
      default:       begin end
    endcase
    void'($value$plusargs("west_gap=%d", west_gap_percent));
    void'($value$plusargs("load_gap=%d", load_gap_percent));
    void'($value$plusargs("pass_stall=%d", pass_stall_percent));
    void'($value$plusargs("res_stall=%d", result_stall_percent));
    void'($value$plusargs("response_stall=%d", response_stall_percent));
    if ($value$plusargs("max_cycles=%d", limit)) begin
      cycle_limit = limit;
    end
    driver_random    = driver_random ^ 32'(seed * 32'h9E37_79B9);
    west_idle_random = west_idle_random ^ 32'(seed * 32'h27D4_EB2F);
    pass_random      = pass_random ^ 32'(seed * 32'h85EB_CA6B);
    result_random    = result_random ^ 32'(seed * 32'hC2B2_AE35);

    case (test_name)
      "workload":    chosen_case = "sustained";
      "reset_core":  chosen_case = "r2_skew";
      "r2_skew":     chosen_case = "r2_skew";
      "r3_counts":   chosen_case = "r3_counts";
      "r5_dense1x1": chosen_case = "r5_dense1x1";
      "r9_zero":     chosen_case = "r9_zero";
      "sat":         chosen_case = "sat";
      "frames":      chosen_case = "bad_frame, two_layers, word_order, small, template_wait, overlap_width, overlap_kernel";
      "stall":       chosen_case = "stall, stall_rows";
      default:       chosen_case = "small";
    endcase
    void'($value$plusargs("case=%s", chosen_case));
    $display("test %s, case %s, seed %0d, period %0.4f ns, gaps west %0d%% load %0d%%, stalls pass %0d%% results %0d%%",
             test_name, chosen_case, seed, period_ns, west_gap_percent, load_gap_percent, pass_stall_percent, result_stall_percent);

    power_on();
    case (test_name)
      "workload":    test_workload(chosen_case);
      "smoke":       test_smoke(chosen_case);
      "reset_core":  test_reset_core(chosen_case);
      "reset_axil":  test_reset_axil(chosen_case);
      "passthrough": test_passthrough(chosen_case);
      "r2_skew":     test_r2_skew(chosen_case);
      "r3_counts":   test_r3_counts(chosen_case);
      "r5_dense1x1": test_r5_dense1x1(chosen_case);
      "r9_zero":     test_r9_zero(chosen_case);
      "sat":         test_sat(chosen_case);
      "frames":      test_frames();
      "stall":       test_stall();
      default:       report_error({"unknown test ", test_name});
    endcase

    if (pass_queue.size() != 0) begin
      report_error($sformatf("%0d accepted west beats never left on east_pass", pass_queue.size()));
    end
    if (result_queue.size() != 0) begin
      report_error($sformatf("%0d expected result lines never arrived", result_queue.size()));
    end
    $display("%0d edges, %0d west beats accepted, %0d forwarded, %0d result lines", edge_count, pass_accepted, pass_forwarded, result_checked);
    finish_run();
  end

endmodule
