// ----------------------------------------------------------------------
// tb_pea_input.sv
// Unit testbench of the tile input side
// ----------------------------------------------------------------------

module tb_pea_input;

  logic         clk;
  logic         rst_n;
  logic [127:0] west_tdata;
  logic         west_tvalid;
  logic         west_tready;
  logic         west_tlast;
  logic         west_tuser;
  logic [127:0] east_pass_tdata;
  logic         east_pass_tvalid;
  logic         east_pass_tready;
  logic         east_pass_tlast;
  logic         east_pass_tuser;
  logic [31:0]  layer_reg;
  logic [3:0]   shadow_width_m1;
  logic [3:0]   shadow_height_m1;
  logic         shadow_kernel3;
  logic [3:0]   shadow_groups_m1;
  logic         bank_ready;
  logic [3:0]   bank_width_m1;
  logic [3:0]   bank_height_m1;
  logic         bank_drop;
  logic         layer_start;
  logic         bank_released;
  logic [3:0]   row_valid;
  logic [127:0] row_data;
  logic [15:0]  row_bitmap;
  logic [3:0]   row_first;
  logic [15:0]  row_y;
  logic [3:0]   row_null;
  logic [15:0]  row_credit;
  logic [63:0]  deal;
  logic [15:0]  deal_present;
  logic [1:0]   bank_full;
  logic         west_skip;
  logic         drop_pulse;

  // West input and east output stages as the top builds them
  logic         west_valid;
  logic         west_ready;
  logic [129:0] west_beat;
  logic         west_open_next;
  logic         west_next_valid;
  logic [129:0] west_next_beat;
  logic         west_next_last;
  logic         west_next_user;
  logic         east_pass_valid;
  logic         east_pass_ready;
  logic [129:0] east_pass_beat;

  pea_skid #(
    .WIDTH (130)
  ) u_west_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (rst_n),
    .valid_rst_n (rst_n),
    .in_open     (west_open_next),
    .in_valid    (west_tvalid),
    .in_ready    (west_tready),
    .in_data     ({west_tuser, west_tlast, west_tdata}),
    .out_valid   (west_valid),
    .out_ready   (west_ready),
    .out_data    (west_beat),
    .next_valid  (west_next_valid),
    .next_data   (west_next_beat)
  );

  assign west_next_last = west_next_beat[128];
  assign west_next_user = west_next_beat[129];

  pea_input dut (.*);

  pea_skid #(
    .WIDTH (130)
  ) u_east_pass_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (rst_n),
    .valid_rst_n (rst_n),
    .in_open     (1'b1),
    .in_valid    (east_pass_valid),
    .in_ready    (east_pass_ready),
    .in_data     (east_pass_beat),
    .out_valid   (east_pass_tvalid),
    .out_ready   (east_pass_tready),
    .out_data    ({east_pass_tuser, east_pass_tlast, east_pass_tdata}),
    .next_valid  (),
    .next_data   ()
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors;
  int corrupt;
  int drops;
  int releases;
  int consume_percent;

  // ------------------------------------------------------------------
  // West source and east sink
  // ------------------------------------------------------------------

  logic [129:0] west_queue [$];
  logic [129:0] pass_queue [$];
  bit           west_taken;

  // A west beat stays until it is taken
  always @(negedge clk) begin
    if (rst_n && (!west_tvalid || west_taken)) begin
      if (west_queue.size() > 0 && ($urandom % 100) < 80) begin
        {west_tuser, west_tlast, west_tdata} <= west_queue.pop_front();
        west_tvalid                          <= 1'b1;
      end else begin
        west_tvalid <= 1'b0;
      end
    end
    east_pass_tready <= ($urandom % 100) < 85;
  end

  always @(posedge clk) begin
    west_taken = west_tvalid && west_tready;
    if (rst_n) begin
      if (west_tvalid && west_tready) begin
        pass_queue.push_back({west_tuser, west_tlast, west_tdata});
      end
      if (east_pass_tvalid && east_pass_tready) begin
        if (pass_queue.size() == 0 || pass_queue.pop_front() !== {east_pass_tuser, east_pass_tlast, east_pass_tdata}) begin
          $display("ERROR pass-through beat wrong");
          errors = errors + 1;
        end
      end
      if (drop_pulse) begin
        drops = drops + 1;
      end
      if (bank_released) begin
        releases = releases + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // PE queues with credits
  // ------------------------------------------------------------------

  int queued [4][4];

  always @(posedge clk) begin
    if (!rst_n) begin
      row_credit <= '0;
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          queued[c][r] = 0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          if (row_valid[r]) begin
            queued[c][r] = queued[c][r] + 1;
          end
          if (queued[c][r] > 8) begin
            $display("ERROR PE queue %0d,%0d overflows", c, r);
            errors = errors + 1;
          end
          row_credit[4 * c + r] <= 1'b0;
          if (queued[c][r] > 0 && ($urandom % 100) < consume_percent) begin
            queued[c][r]          = queued[c][r] - 1;
            row_credit[4 * c + r] <= 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Row bus checks
  // ------------------------------------------------------------------

  logic [127:0] frame [256];
  int           first_beat_edge;
  int           last_beat_edge;
  int           edge_count;
  int           beats_row0;
  logic [41:0]  expect_beats [4][$];
  int           received [4];

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (row_valid[0]) begin
      if (beats_row0 == 0) begin
        first_beat_edge = edge_count;
      end
      last_beat_edge = edge_count;
      beats_row0     = beats_row0 + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < 4; r++) begin
        if (row_valid[r]) begin
          logic [41:0] got;
          got = {row_first[r], row_first[r] ? row_null[r] : 1'b0, row_first[r] ? row_y[4 * r +: 4] : 4'd0,
                 row_bitmap[4 * r +: 4], row_data[32 * r +: 32]};
          if (expect_beats[r].size() == 0) begin
            $display("ERROR PE row %0d got an extra beat", r);
            errors = errors + 1;
          end else begin
            logic [41:0] want;
            want = expect_beats[r].pop_front();
            if (got !== want) begin
              $display("ERROR PE row %0d beat %0d: got %h, expected %h", r, received[r], got, want);
              errors = errors + 1;
            end
          end
          received[r] = received[r] + 1;
        end
      end
    end
  end

  // Beats a PE row must see, from the frame and the deal
  task automatic build_expected(input int width, input int height, input bit kernel3, input int groups);
    int slots;
    slots = (height + 3) / 4;
    for (int g = 0; g < groups; g++) begin
      for (int j = 0; j < slots; j++) begin
        for (int r = 0; r < 4; r++) begin
          int  y;
          bit  null_row;
          int  first_column;
          int  last_column;
          int  taps;
          y        = int'(deal[16 * j + 4 * r +: 4]);
          null_row = !deal_present[4 * j + r];
          first_column = 0;
          last_column  = width - 1;
          taps         = kernel3 ? 3 : 1;
          for (int x = first_column; x <= last_column; x++) begin
            for (int t = 0; t < taps; t++) begin
              int           py;
              logic [127:0] pixel;
              logic [15:0]  bits;
              py = kernel3 ? y + t - 1 : y;
              if (!null_row && py >= 0 && py < height && x >= 0 && x < width) begin
                pixel = frame[py * width + x];
                pixel[0] = pixel[0] ^ (corrupt != 0);
              end else begin
                pixel = '0;
              end
              for (int i = 0; i < 16; i++) begin
                bits[i] = |pixel[8 * i +: 8];
              end
              for (int b = 0; b < 4; b++) begin
                bit first;
                first = (x == first_column) && (t == 0) && (b == 0);
                expect_beats[r].push_back({first, first ? null_row : 1'b0, first ? 4'(y) : 4'd0,
                                           bits[4 * b +: 4], pixel[32 * b +: 32]});
              end
            end
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------

  // The sender marks the first beat of every frame. A second mark inside
  // the frame, at beat extra_mark, must be ignored. A frame sent in part
  // has no last beat.
  task automatic send_frame(input int beats, input int density, input int extra_mark = -1,
                            input bit in_part = 1'b0);
    for (int n = 0; n < beats; n++) begin
      logic [127:0] pixel;
      for (int i = 0; i < 16; i++) begin
        pixel[8 * i +: 8] = (($urandom % 100) < density) ? 8'($urandom | 1) : 8'd0;
      end
      if (n < 256) begin
        frame[n] = pixel;
      end
      west_queue.push_back({n == 0 || n == extra_mark, !in_part && n == beats - 1, pixel});
    end
  endtask

  // Beats without a first-beat mark, such as the rest of a frame cut by a
  // reset
  task automatic send_unmarked(input int beats, input bit last_at_end);
    for (int n = 0; n < beats; n++) begin
      logic [127:0] pixel;
      for (int i = 0; i < 16; i++) begin
        pixel[8 * i +: 8] = 8'($urandom);
      end
      west_queue.push_back({1'b0, last_at_end && n == beats - 1, pixel});
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((west_queue.size() > 0 || west_tvalid) && guard < 20000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic set_layer(input int width, input int height, input bit kernel3, input int groups);
    layer_reg        = {18'd0, 4'(groups - 1), 1'b0, kernel3, 4'(height - 1), 4'(width - 1)};
    shadow_width_m1  = 4'(width - 1);
    shadow_height_m1 = 4'(height - 1);
    shadow_kernel3   = kernel3;
    shadow_groups_m1 = 4'(groups - 1);
  endtask

  task automatic run_layer(input int width, input int height, input bit kernel3, input int groups);
    int guard;
    int releases_before;
    guard = 0;
    while (!bank_ready && guard < 1000) begin
      @(negedge clk);
      guard = guard + 1;
    end
    if (!bank_ready) begin
      $display("ERROR no bank ready for W %0d H %0d", width, height);
      errors = errors + 1;
      return;
    end
    if (bank_width_m1 != 4'(width - 1) || bank_height_m1 != 4'(height - 1)) begin
      $display("ERROR bank geometry %0d x %0d", bank_width_m1 + 1, bank_height_m1 + 1);
      errors = errors + 1;
    end
    releases_before = releases;
    beats_row0      = 0;
    layer_start     = 1'b1;
    @(negedge clk);
    layer_start = 1'b0;
    repeat (14) @(negedge clk);
    build_expected(width, height, kernel3, groups);
    guard = 0;
    while ((releases == releases_before || expect_beats[0].size() + expect_beats[1].size()
            + expect_beats[2].size() + expect_beats[3].size() > 0) && guard < 200000) begin
      @(negedge clk);
      guard = guard + 1;
    end
    if (consume_percent == 100 && last_beat_edge - first_beat_edge + 1 != beats_row0) begin
      $display("ERROR PE row 0 sent %0d beats in %0d cycles", beats_row0,
               last_beat_edge - first_beat_edge + 1);
      errors = errors + 1;
    end
    if (releases != releases_before + 1) begin
      $display("ERROR bank not released once for W %0d H %0d", width, height);
      errors = errors + 1;
    end
    for (int r = 0; r < 4; r++) begin
      if (expect_beats[r].size() != 0) begin
        $display("ERROR PE row %0d missing %0d beats", r, expect_beats[r].size());
        errors = errors + 1;
        expect_beats[r].delete();
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------

  initial begin
    logic [127:0] second_pixel;
    logic [127:0] third_pixel;
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    errors           = 0;
    edge_count       = 0;
    beats_row0       = 0;
    drops            = 0;
    releases         = 0;
    consume_percent  = 100;
    rst_n            = 1'b0;
    west_tvalid      = 1'b0;
    west_tdata       = '0;
    west_tlast       = 1'b0;
    west_tuser       = 1'b0;
    west_taken       = 1'b0;
    east_pass_tready = 1'b0;
    bank_drop        = 1'b0;
    layer_start      = 1'b0;
    for (int r = 0; r < 4; r++) begin
      received[r] = 0;
    end
    set_layer(7, 5, 1'b1, 2);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (!west_skip) begin
      $display("ERROR west_skip low after reset");
      errors = errors + 1;
    end

    // The rest of a frame cut by the reset is forwarded and not stored,
    // and its last beat does not end the skip
    send_unmarked(9, 1'b1);
    wait_idle();
    if (!west_skip || bank_full != 2'b00) begin
      $display("ERROR skip ended without a mark or cut frame stored");
      errors = errors + 1;
    end

    // 3 x 3, two groups, partial last dealing group, from the first mark
    send_frame(35, 50);
    wait_idle();
    if (west_skip) begin
      $display("ERROR skip not ended by the first mark");
      errors = errors + 1;
    end
    run_layer(7, 5, 1'b1, 2);

    // Wrong frame length is dropped
    send_frame(34, 50);
    wait_idle();
    if (drops != 1 || bank_full != 2'b00) begin
      $display("ERROR short frame not dropped, drops %0d", drops);
      errors = errors + 1;
    end

    // 1 x 1 on the full input with slow PEs, and a stray mark that is ignored
    consume_percent = 30;
    set_layer(16, 16, 1'b0, 1);
    send_frame(256, 40, 100);
    wait_idle();
    run_layer(16, 16, 1'b0, 1);

    // A frame longer than 256 beats is dropped
    send_frame(300, 40);
    wait_idle();
    repeat (10) @(posedge clk);
    if (drops != 2 || bank_full != 2'b00) begin
      $display("ERROR long frame not dropped, drops %0d", drops);
      errors = errors + 1;
    end

    // Both banks full, then a third frame waits for a release
    consume_percent = 100;
    set_layer(3, 4, 1'b1, 3);
    send_frame(12, 60);
    wait_idle();
    set_layer(1, 1, 1'b1, 1);
    send_frame(1, 60);
    wait_idle();
    second_pixel = frame[0];
    send_frame(1, 60);
    repeat (20) @(posedge clk);
    if (bank_full != 2'b11 || west_tready) begin
      $display("ERROR both banks full should hold the west port");
      errors = errors + 1;
    end

    // Geometry drop of the oldest bank, then the next layer runs
    @(negedge clk);
    bank_drop = 1'b1;
    @(negedge clk);
    bank_drop = 1'b0;
    wait_idle();
    if (drops != 3) begin
      $display("ERROR geometry drop not counted");
      errors = errors + 1;
    end
    third_pixel = frame[0];
    frame[0]    = second_pixel;
    run_layer(1, 1, 1'b1, 1);

    // The third frame was stored once a bank was free
    wait_idle();
    frame[0] = third_pixel;
    run_layer(1, 1, 1'b1, 1);

    // Core reset with one bank full and the next frame half stored: both
    // banks are freed, and nothing is stored until the next mark, however
    // the cut frame ends
    set_layer(4, 4, 1'b1, 1);
    send_frame(16, 60);
    send_frame(8, 60, -1, 1'b1);
    wait_idle();
    repeat (10) @(posedge clk);
    if ((bank_full != 2'b01 && bank_full != 2'b10) || drops != 3) begin
      $display("ERROR one bank should be full before the reset");
      errors = errors + 1;
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (!west_skip || bank_full != 2'b00) begin
      $display("ERROR reset did not free the banks or start the skip");
      errors = errors + 1;
    end
    send_unmarked(8, 1'b1);
    send_unmarked(5, 1'b0);
    wait_idle();
    if (!west_skip || bank_full != 2'b00) begin
      $display("ERROR beats stored before the first mark after the reset");
      errors = errors + 1;
    end
    send_frame(16, 60);
    wait_idle();
    if (west_skip) begin
      $display("ERROR skip not ended by the mark after the reset");
      errors = errors + 1;
    end
    run_layer(4, 4, 1'b1, 1);
    if (drops != 3) begin
      $display("ERROR %0d drops, expected 3", drops);
      errors = errors + 1;
    end

    repeat (50) @(posedge clk);
    if (pass_queue.size() != 0) begin
      $display("ERROR %0d beats not passed east", pass_queue.size());
      errors = errors + 1;
    end
    $display("beats on row buses %0d %0d %0d %0d, drops %0d, releases %0d", received[0],
             received[1], received[2], received[3], drops, releases);
    if (errors == 0) begin
      $display("PASS tb_pea_input");
    end else begin
      $display("FAIL tb_pea_input with %0d errors", errors);
    end
    $finish;
  end

endmodule
