// ----------------------------------------------------------------------
// tb_pea_column.sv
// Unit testbench of the PE column against direct convolution
// ----------------------------------------------------------------------

module tb_pea_column;

  import pea_pkg::*;

  logic                clk;
  logic                rst_n;
  logic                cfg_kernel3;
  logic [3:0]          cfg_width_m1;
  logic                grp_start;
  logic                grp_loaded;
  logic                wt_wr_valid;
  logic [7:0]          wt_wr_addr;
  logic [63:0]         wt_wr_data;
  logic                tpl_valid;
  logic [63:0]         tpl_word;
  logic                tpl_end;
  logic                tpl_credit;
  logic [3:0]          row_valid;
  logic [127:0]        row_data;
  logic [15:0]         row_bitmap;
  logic [3:0]          row_first;
  logic [15:0]         row_y;
  logic [3:0]          row_null;
  logic [3:0]          row_credit;
  logic                res_valid;
  logic [31:0]         res_sum;
  logic [1:0]          res_lane;
  logic [7:0]          res_pos;
  logic                res_credit;
  logic [4*LANES-1:0]  perf_issue;
  logic [4*LANES-1:0]  perf_starve;
  logic                idle;
  logic [1:0]          scan_out;

  pea_column dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .cfg_kernel3  (cfg_kernel3),
    .cfg_width_m1 (cfg_width_m1),
    .grp_start    (grp_start),
    .grp_loaded   (grp_loaded),
    .wt_wr_valid  (wt_wr_valid),
    .wt_wr_addr   (wt_wr_addr),
    .wt_wr_data   (wt_wr_data),
    .tpl_valid    (tpl_valid),
    .tpl_word     (tpl_word),
    .tpl_end      (tpl_end),
    .tpl_credit   (tpl_credit),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_bitmap   (row_bitmap),
    .row_first    (row_first),
    .row_y        (row_y),
    .row_null     (row_null),
    .row_credit   (row_credit),
    .res_valid    (res_valid),
    .res_sum      (res_sum),
    .res_lane     (res_lane),
    .res_pos      (res_pos),
    .res_credit   (res_credit),
    .perf_issue   (perf_issue),
    .perf_starve  (perf_starve),
    .idle         (idle)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // Own xorshift generator, because $urandom in the initial process was
  // seen to return a run of zeros after the forked producers had run
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ------------------------------------------------------------------
  // Layer under test
  // ------------------------------------------------------------------

  int errors;
  int width;
  int height;
  int kernel3;
  int groups;
  int dealing_groups;
  int template_words;
  int act_percent;
  int weight_percent;
  int null_percent;

  logic signed [7:0] image   [16][16][16];
  logic signed [7:0] weights [16][LANES][144];
  logic [7:0]        taps    [144];
  int                deal    [4][4];

  function automatic logic signed [7:0] pixel(input int y, input int x, input int channel);
    if (y < 0 || y >= height || x < 0 || x >= width) begin
      return 8'sd0;
    end
    return image[y][x][channel];
  endfunction

  function automatic int convolve(input int g, input int lane, input int y, input int x);
    int sum;
    sum = 0;
    for (int i = 0; i < template_words * 8; i++) begin
      int tap;
      int position;
      int act;
      int weight;
      tap = int'(taps[i]);
      position = tap / 16;
      if (tap == 255 || position >= (kernel3 != 0 ? 9 : 1) || (tap % 8) != (i % 8)) begin
        continue;
      end
      if (kernel3 != 0) begin
        act = int'(pixel(y + position / 3 - 1, x + position % 3 - 1, tap % 16));
      end else begin
        act = int'(pixel(y, x, tap % 16));
      end
      weight = int'(weights[g][lane][tap]);
      sum = sum + act * weight;
    end
    return sum;
  endfunction

  // ------------------------------------------------------------------
  // Expected results in readout order
  // ------------------------------------------------------------------

  int expect_sum  [$];
  int expect_lane [$];
  int expect_pos  [$];

  task automatic build_expect();
    for (int g = 0; g < groups; g++) begin
      for (int d = 0; d < dealing_groups; d++) begin
        for (int x = 0; x < width; x++) begin
          for (int r = 0; r < 4; r++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (deal[d][r] >= 0) begin
                expect_sum.push_back(convolve(g, lane, deal[d][r], x));
                expect_lane.push_back(lane);
                expect_pos.push_back(deal[d][r] * width + x);
              end
            end
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Row buses, one producer for each PE row
  // ------------------------------------------------------------------

  int row_credits [4];
  int rows_done = 0;

  task automatic send_rows(input int r);
    for (int g = 0; g < groups; g++) begin
      for (int d = 0; d < dealing_groups; d++) begin
        int y;
        bit is_null;
        bit hold;
        int first_column;
        int last_column;
        y = (deal[d][r] >= 0) ? deal[d][r] : 0;
        is_null = (deal[d][r] < 0);
        first_column = 0;
        last_column  = width - 1;
        for (int cx = first_column; cx <= last_column; cx++) begin
          for (int p = 0; p < ((kernel3 != 0) ? 3 : 1); p++) begin
            int py;
            py = (kernel3 != 0) ? y + p - 1 : y;
            for (int b = 0; b < 4; b++) begin
              hold = (row_credits[r] == 0) || ((random_word() % 100) < 10);
              while (hold) begin
                @(negedge clk);
                row_valid[r] = 1'b0;
                hold = (row_credits[r] == 0) || ((random_word() % 100) < 10);
              end
              for (int i = 0; i < 4; i++) begin
                logic signed [7:0] value;
                value = is_null ? 8'sd0 : pixel(py, cx, 4 * b + i);
                row_data[32*r + 8*i +: 8] = value;
                row_bitmap[4*r + i]       = (value != 0);
              end
              row_first[r]       = (cx == first_column) && (p == 0) && (b == 0);
              row_y[4*r +: 4]    = 4'(y);
              row_null[r]        = is_null;
              row_valid[r]       = 1'b1;
              row_credits[r]     = row_credits[r] - 1;
              @(negedge clk);
              row_valid[r] = 1'b0;
            end
          end
        end
      end
    end
    rows_done = rows_done + 1;
  endtask

  always @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (row_credit[r]) begin
        row_credits[r] = row_credits[r] + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Weights, groups and template
  // ------------------------------------------------------------------

  int template_credits;

  always @(posedge clk) begin
    if (tpl_credit) begin
      template_credits = template_credits + 1;
    end
  end

  task automatic write_filters(input int g);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int beat = 0; beat < 2 * ((kernel3 != 0) ? 9 : 1); beat++) begin
        wt_wr_valid = 1'b1;
        wt_wr_addr  = 8'(lane * 32 + beat);
        for (int i = 0; i < 8; i++) begin
          wt_wr_data[8*i +: 8] = weights[g][lane][8 * beat + i];
        end
        @(negedge clk);
        wt_wr_valid = 1'b0;
      end
    end
  endtask

  task automatic run_groups();
    write_filters(0);
    for (int g = 0; g < groups; g++) begin
      grp_start = 1'b1;
      @(negedge clk);
      grp_start = 1'b0;
      // Next set goes into the free side while this group runs
      if (g + 1 < groups) begin
        write_filters(g + 1);
      end
      for (int pass = 0; pass < dealing_groups * width; pass++) begin
        for (int word = 0; word < template_words; word++) begin
          while (template_credits == 0) begin
            @(negedge clk);
          end
          tpl_valid = 1'b1;
          for (int j = 0; j < 8; j++) begin
            tpl_word[8*j +: 8] = taps[8 * word + j];
          end
          tpl_end = (word == template_words - 1);
          template_credits = template_credits - 1;
          @(negedge clk);
          tpl_valid = 1'b0;
        end
      end
      // The swap waits until every word of the group is inserted
      while (template_credits != TEMPLATE_FIFO) begin
        @(negedge clk);
      end
    end
  endtask

  int loaded_count;

  always @(posedge clk) begin
    if (grp_loaded) begin
      loaded_count = loaded_count + 1;
    end
  end

  // ------------------------------------------------------------------
  // Result sink with the drain's queue of four
  // ------------------------------------------------------------------

  int results;
  int credit_backlog;

  always @(posedge clk) begin
    if (res_valid) begin
      results = results + 1;
      credit_backlog = credit_backlog + 1;
      if (expect_sum.size() == 0) begin
        $display("ERROR result with none expected");
        errors = errors + 1;
      end else begin
        int want_sum;
        int want_lane;
        int want_pos;
        want_sum  = expect_sum.pop_front();
        want_lane = expect_lane.pop_front();
        want_pos  = expect_pos.pop_front();
        if (int'(res_sum) != want_sum || int'(res_lane) != want_lane || int'(res_pos) != want_pos) begin
          if (errors < 20) begin
            $display("ERROR result %0d: sum %0d lane %0d pos %0d, expected sum %0d lane %0d pos %0d",
                     results, int'(res_sum), res_lane, res_pos, want_sum, want_lane, want_pos);
          end
          errors = errors + 1;
        end
      end
    end
  end

  always @(negedge clk) begin
    res_credit = 1'b0;
    if (credit_backlog > 0 && (random_word() % 100) < 60) begin
      res_credit = 1'b1;
      credit_backlog = credit_backlog - 1;
    end
  end

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  task automatic make_case(input int seed_kernel3, input int w, input int h, input int g,
                           input bit sparse_template);
    int order [4];
    kernel3 = seed_kernel3;
    width   = w;
    height  = h;
    groups  = g;
    dealing_groups = (height + 3) / 4;
    template_words = 2 * ((kernel3 != 0) ? 9 : 1);

    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        for (int c = 0; c < 16; c++) begin
          image[y][x][c] = ((random_word() % 100) < act_percent) ? 8'(random_word()) : 8'sd0;
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int t = 0; t < 144; t++) begin
          weights[k][lane][t] = ((random_word() % 100) < weight_percent) ? 8'(random_word()) : 8'sd0;
        end
      end
    end

    // Standard template, some taps nulled or moved out of their slot
    for (int i = 0; i < 144; i++) begin
      taps[i] = 8'(i);
      if (sparse_template && (random_word() % 100) < null_percent) begin
        taps[i] = (random_word() % 2 == 0) ? 8'hFF : 8'(i ^ 1);
      end
    end

    // Each dealing group in a random order, null rows past the last
    for (int d = 0; d < dealing_groups; d++) begin
      for (int r = 0; r < 4; r++) begin
        order[r] = r;
      end
      order.shuffle();
      for (int r = 0; r < 4; r++) begin
        deal[d][r] = (4 * d + order[r] < height) ? 4 * d + order[r] : -1;
      end
    end

    cfg_kernel3  = (kernel3 != 0);
    cfg_width_m1 = 4'(width - 1);
    build_expect();
  endtask

  int case_cycles;
  int case_macs;
  int case_starved;

  always @(posedge clk) begin
    case_cycles  = case_cycles + 1;
    case_macs    = case_macs + $countones(perf_issue);
    case_starved = case_starved + $countones(perf_starve);
  end

  // Producers run as their own processes, one case per step of the serial
  int case_serial = 0;
  int groups_done = 0;

  for (genvar r = 0; r < 4; r++) begin : g_rows
    initial begin
      int seen;
      seen = 0;
      forever begin
        wait (case_serial > seen);
        seen = case_serial;
        send_rows(r);
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (case_serial > seen);
      seen = case_serial;
      run_groups();
      groups_done = groups_done + 1;
    end
  end

  task automatic run_case();
    int cycles;
    case_cycles  = 0;
    case_macs    = 0;
    case_starved = 0;
    case_serial  = case_serial + 1;
    wait ((rows_done == 4 * case_serial) && (groups_done == case_serial));
    cycles = 0;
    while ((expect_sum.size() != 0 || !idle) && cycles < 20000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    $display("lane busy %0d%% over %0d cycles (%0d MACs), starved lane cycles %0d",
             100 * case_macs / (case_cycles * 4 * LANES), case_cycles, case_macs, case_starved);
    if (expect_sum.size() != 0) begin
      $display("ERROR %0d results missing", expect_sum.size());
      errors = errors + 1;
      expect_sum.delete();
      expect_lane.delete();
      expect_pos.delete();
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state | 32'd1;
    end
    errors           = 0;
    results          = 0;
    credit_backlog   = 0;
    loaded_count     = 0;
    template_credits = TEMPLATE_FIFO;
    act_percent      = 50;
    weight_percent   = 35;
    null_percent     = 10;
    for (int r = 0; r < 4; r++) begin
      row_credits[r] = PIXEL_FIFO;
    end
    grp_start   = 1'b0;
    wt_wr_valid = 1'b0;
    wt_wr_addr  = '0;
    wt_wr_data  = '0;
    tpl_valid   = 1'b0;
    tpl_word    = '0;
    tpl_end     = 1'b0;
    row_valid   = '0;
    row_data    = '0;
    row_bitmap  = '0;
    row_first   = '0;
    row_y       = '0;
    row_null    = '0;
    res_credit  = 1'b0;
    cfg_kernel3  = 1'b1;
    cfg_width_m1 = 4'd3;

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    make_case(1, 5, 6, 2, 1'b0);
    run_case();
    $display("3x3 5x6, two groups: %0d results", results);

    make_case(0, 7, 4, 2, 1'b0);
    run_case();
    $display("1x1 7x4, two groups: %0d results", results);

    make_case(1, 1, 3, 1, 1'b1);
    run_case();
    $display("3x3 1x3 with null taps: %0d results", results);

    make_case(1, 4, 9, 1, 1'b1);
    run_case();
    $display("3x3 4x9 with null taps: %0d results", results);

    make_case(1, 16, 16, 2, 1'b0);
    run_case();
    $display("3x3 16x16 at the sustained densities: %0d results", results);

    act_percent    = 100;
    weight_percent = 100;
    make_case(0, 16, 2, 1, 1'b0);
    run_case();
    $display("1x1 16x2 dense: %0d results", results);

    if (loaded_count != 9) begin
      $display("ERROR %0d weight buffer loads, expected 9", loaded_count);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS tb_pea_column");
    end else begin
      $display("FAIL tb_pea_column with %0d errors", errors);
    end
    $finish;
  end

endmodule
