// ----------------------------------------------------------------------
// pea_axil_regs_tb.sv
// Unit testbench of the AXI4-Lite register file
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pea_axil_regs_tb;

  import pea_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [7:0]   araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         core_running = 1'b1;
  logic         ack_toggle = 1'b0;
  logic         commit;
  logic [18:0]  layer;
  logic         clear;

  logic [7:0]   status = 8'hA5;
  logic [15:0]  drops = 16'h1234;
  logic [31:0]  perf_cycles = 32'h1000_0001;
  logic [31:0]  perf_macs = 32'h2000_0002;
  logic [31:0]  perf_starve = 32'h3000_0003;
  logic [31:0]  perf_offer = 32'h4000_0004;
  logic [31:0]  perf_quad = 32'h5000_0005;
  logic [63:0]  counts = 64'h4444_3333_2222_1111;
  logic [2*GROUP-1:0] fmap = '1;
  logic [63:0]  deal = 64'hFEDC_BA98_7654_3210;
  logic [15:0]  deal_present = 16'h9C6F;
  logic [127:0] rowlast = {32'hD, 32'hC, 32'hB, 32'hA};
  logic [15:0]  layers = 16'h0042;

  int passed = 0;
  int failed = 0;
  bit mutate = 1'b0;

  always #1 clk = ~clk;

  pea_axil_regs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .core_running   (core_running),
    .ack_toggle     (ack_toggle),
    .commit         (commit),
    .layer          (layer),
    .clear          (clear),
    .status         (status),
    .drops          (drops),
    .perf_cycles    (perf_cycles),
    .perf_macs      (perf_macs),
    .perf_starve    (perf_starve),
    .perf_offer     (perf_offer),
    .perf_quad      (perf_quad),
    .counts         (counts),
    .fmap           (fmap),
    .deal           (deal),
    .deal_present   (deal_present),
    .rowlast        (rowlast),
    .layers         (layers)
  );

  // ==================================================================
  // Checks and bus tasks
  // ==================================================================

  // With +mutate every expected value is corrupted, so each check is seen
  // to fail.
  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    logic [31:0] wanted;
    wanted = mutate ? expected ^ 32'h1 : expected;
    if (got === wanted) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, got, wanted);
    end
  endtask

  // Inputs change at the falling edge and outputs are sampled there, so a
  // handshake takes place at the next rising edge.
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(negedge clk);
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    while (!(awready && wready)) @(negedge clk);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (!bvalid) @(negedge clk);
    check("bresp", 32'(bresp), 32'h0);
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    while (!arready) @(negedge clk);
    @(negedge clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk);
    data = rdata;
    check("rresp", 32'(rresp), 32'h0);
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic expect_register(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(name, value, expected);
  endtask

  // ==================================================================
  // Sequence
  // ==================================================================

  logic [31:0] value;
  int          clear_cycles;

  initial begin
    mutate = $test$plusargs("mutate") != 0;

    // Reset holds every handshake low
    repeat (3) @(negedge clk);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    repeat (3) @(negedge clk);
    check("awready in reset", 32'(awready), 32'h0);
    check("arready in reset", 32'(arready), 32'h0);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    rst_n   = 1'b1;

    // Read-only map
    expect_register("ID", REG_ID, TILE_ID);
    expect_register("STATUS", REG_STATUS, 32'h0000_00A5);
    expect_register("DROPS", REG_DROPS, 32'h0000_1234);
    expect_register("PERF_CYCLES", REG_PERF_CYCLES, 32'h1000_0001);
    expect_register("PERF_MACS", REG_PERF_MACS, 32'h2000_0002);
    expect_register("PERF_STARVE", REG_PERF_STARVE, 32'h3000_0003);
    expect_register("PERF_OFFER", REG_PERF_OFFER, 32'h4000_0004);
    expect_register("PERF_QUAD", REG_PERF_QUAD, 32'h5000_0005);
    expect_register("COUNT0", REG_COUNT0, 32'h0000_1111);
    expect_register("COUNT3", REG_COUNT0 + 8'h0C, 32'h0000_4444);
    expect_register("FMAP", REG_FMAP, 32'(fmap));
    expect_register("DEAL0", REG_DEAL0, 32'h000F_3210);
    expect_register("DEAL2", REG_DEAL0 + 8'h08, 32'h000C_BA98);
    expect_register("DEAL3", REG_DEAL0 + 8'h0C, 32'h0009_FEDC);
    expect_register("ROWLAST1", REG_ROWLAST0 + 8'h04, 32'hB);
    expect_register("LAYERS", REG_LAYERS, 32'h42);
    expect_register("unused 0x5C", 8'h5C, 32'h0);
    expect_register("unused 0x80", 8'h80, 32'h0);

    // LAYER read-back and strobes
    write_register(REG_LAYER, 32'hFFFF_FFFF, 4'hF);
    expect_register("LAYER fields", REG_LAYER, 32'h0007_FFFF);
    write_register(REG_LAYER, 32'h0000_0000, 4'hF);
    write_register(REG_LAYER, 32'h0005_A5C3, 4'b0010);
    expect_register("LAYER byte 1", REG_LAYER, 32'h0000_A500);
    write_register(REG_LAYER, 32'h0005_A5C3, 4'b0101);
    expect_register("LAYER bytes 0 and 2", REG_LAYER, 32'h0005_A5C3);
    check("layer output", 32'(layer), 32'h0005_A5C3);
    write_register(8'h5C, 32'hFFFF_FFFF, 4'hF);
    expect_register("write to unused", 8'h5C, 32'h0);

    // Write and read of one register in the same cycle
    fork
      write_register(REG_LAYER, 32'h0001_2345, 4'hF);
      read_register(REG_LAYER, value);
    join
    check("same-cycle read is old", value, 32'h0005_A5C3);
    expect_register("same-cycle write landed", REG_LAYER, 32'h0001_2345);

    // COMMIT set and acknowledged
    write_register(REG_CTRL, 32'h1, 4'h1);
    check("commit set", 32'(commit), 32'h1);
    expect_register("CTRL commit", REG_CTRL, 32'h1);
    @(negedge clk);
    ack_toggle = ~ack_toggle;
    repeat (2) @(negedge clk);
    check("commit acknowledged", 32'(commit), 32'h0);
    expect_register("CTRL after ack", REG_CTRL, 32'h0);

    // COMMIT without strobe, and write of 0, do not set it
    write_register(REG_CTRL, 32'h1, 4'h0);
    check("commit without strobe", 32'(commit), 32'h0);

    // A toggle while the core is in reset is no acknowledge
    write_register(REG_CTRL, 32'h1, 4'h1);
    @(negedge clk);
    core_running = 1'b0;
    ack_toggle   = ~ack_toggle;
    repeat (3) @(negedge clk);
    core_running = 1'b1;
    repeat (3) @(negedge clk);
    check("commit kept over core reset", 32'(commit), 32'h1);
    write_register(REG_CTRL, 32'h0, 4'h1);
    check("write 0 keeps commit", 32'(commit), 32'h1);

    // CLEAR is a single-cycle pulse and reads 0
    clear_cycles = 0;
    fork
      write_register(REG_CTRL, 32'h2, 4'h1);
      repeat (8) begin
        @(negedge clk);
        if (clear) begin
          clear_cycles++;
        end
      end
    join
    check("clear pulse length", 32'(clear_cycles), 32'h1);
    expect_register("CTRL clear reads 0", REG_CTRL, 32'h1);

    // Register reset clears COMMIT and LAYER, and holds the port
    @(negedge clk);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    @(negedge clk);
    check("awready raised", 32'(awready), 32'h1);
    rst_n = 1'b0;
    #0.1;
    check("awready dropped at reset", 32'(awready), 32'h0);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    repeat (3) @(negedge clk);
    check("commit cleared by reset", 32'(commit), 32'h0);
    check("layer cleared by reset", 32'(layer), 32'h0);
    rst_n = 1'b1;

    // Access in the first cycle after the reset
    write_register(REG_LAYER, 32'h0000_0F0F, 4'hF);
    expect_register("LAYER after reset", REG_LAYER, 32'h0000_0F0F);
    expect_register("CTRL after reset", REG_CTRL, 32'h0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
