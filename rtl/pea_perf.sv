// ----------------------------------------------------------------------
// pea_perf.sv
// Performance window and counters
// ----------------------------------------------------------------------

module pea_perf
  import pea_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Layer events
  input  logic                           layer_start,
  input  logic                           word_sent,
  input  logic                           layer_done,
  input  logic                           columns_done,

  // Column and drain reports
  input  logic [COLUMNS*ROW_LANES-1:0]   issue,
  input  logic [COLUMNS*ROW_LANES-1:0]   starve,
  input  logic                           offer,
  input  logic                           quad,

  // Counters
  output logic [31:0]                    perf_cycles,
  output logic [31:0]                    perf_macs,
  output logic [31:0]                    perf_starve,
  output logic [31:0]                    perf_offer,
  output logic [31:0]                    perf_quad,
  output logic [4*32-1:0]                rowlast
);

  localparam int COUNT_BITS = $clog2(ROW_LANES + 1);
  localparam int SUM_BITS   = $clog2(COLUMNS * ROW_LANES + 1);

  logic                  window;
  logic                  opening;
  logic                  closing;
  logic                  words_left;
  logic [COUNT_BITS-1:0] issue_count [COLUMNS];
  logic [COUNT_BITS-1:0] starve_count [COLUMNS];
  logic [COUNT_BITS-1:0] issue_count_next [COLUMNS];
  logic [COUNT_BITS-1:0] starve_count_next [COLUMNS];
  logic [PE_ROWS-1:0]    row_active;
  logic [PE_ROWS-1:0]    row_active_next;
  logic                  window_1;
  logic                  starve_window_1;
  logic [SUM_BITS-1:0]   issue_sum;
  logic [SUM_BITS-1:0]   starve_sum;
  logic [SUM_BITS-1:0]   issue_sum_next;
  logic [SUM_BITS-1:0]   starve_sum_next;
  logic                  window_2;
  logic                  starve_window_2;

  // ==================================================================
  // Window
  // ==================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window     <= 1'b0;
      opening    <= 1'b0;
      closing    <= 1'b0;
      words_left <= 1'b0;
    end else if (layer_start) begin
      window     <= 1'b0;
      opening    <= 1'b1;
      closing    <= 1'b0;
      words_left <= 1'b1;
    end else begin
      if (opening & word_sent) begin
        window  <= 1'b1;
        opening <= 1'b0;
      end
      if (layer_done) begin
        words_left <= 1'b0;
        closing    <= 1'b1;
      end
      if (closing & window & columns_done) begin
        window  <= 1'b0;
        closing <= 1'b0;
      end
    end
  end

  // ==================================================================
  // Adder tree
  // ==================================================================

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      issue_count_next[c]  = '0;
      starve_count_next[c] = '0;
      for (int i = 0; i < ROW_LANES; i++) begin
        issue_count_next[c]  = issue_count_next[c] + COUNT_BITS'(issue[c*ROW_LANES + i]);
        starve_count_next[c] = starve_count_next[c] + COUNT_BITS'(starve[c*ROW_LANES + i]);
      end
    end
    for (int r = 0; r < PE_ROWS; r++) begin
      row_active_next[r] = 1'b0;
      for (int c = 0; c < COLUMNS; c++) begin
        row_active_next[r] = row_active_next[r] | (|issue[c*ROW_LANES + r*LANES +: LANES]);
      end
    end
  end

  always_comb begin
    issue_sum_next  = '0;
    starve_sum_next = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      issue_sum_next  = issue_sum_next + SUM_BITS'(issue_count[c]);
      starve_sum_next = starve_sum_next + SUM_BITS'(starve_count[c]);
    end
  end

  // A layer start drops the sums still in the tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_1        <= 1'b0;
      starve_window_1 <= 1'b0;
      window_2        <= 1'b0;
      starve_window_2 <= 1'b0;
    end else begin
      window_1        <= window & ~layer_start;
      starve_window_1 <= window & words_left & ~layer_start;
      window_2        <= window_1 & ~layer_start;
      starve_window_2 <= starve_window_1 & ~layer_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      issue_count[c]  <= issue_count_next[c];
      starve_count[c] <= starve_count_next[c];
    end
    row_active <= row_active_next;
    issue_sum  <= issue_sum_next;
    starve_sum <= starve_sum_next;
  end

  // ==================================================================
  // Counters
  // ==================================================================

  pea_accumulator #(
    .STEP_BITS (SUM_BITS)
  ) u_macs (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (layer_start),
    .enable (window_2),
    .step   (issue_sum),
    .total  (perf_macs)
  );

  pea_accumulator #(
    .STEP_BITS (SUM_BITS)
  ) u_starve (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (layer_start),
    .enable (starve_window_2),
    .step   (starve_sum),
    .total  (perf_starve)
  );

  pea_accumulator #(
    .STEP_BITS (1)
  ) u_cycles (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (layer_start),
    .enable (window),
    .step   (1'b1),
    .total  (perf_cycles)
  );

  pea_accumulator #(
    .STEP_BITS (1)
  ) u_offer (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (layer_start),
    .enable (window),
    .step   (offer),
    .total  (perf_offer)
  );

  pea_accumulator #(
    .STEP_BITS (1)
  ) u_quad (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (layer_start),
    .enable (window),
    .step   (quad),
    .total  (perf_quad)
  );

  // The cycle counter already includes the cycle of the issue here.
  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      rowlast <= '0;
    end else begin
      for (int r = 0; r < PE_ROWS; r++) begin
        if (window_1 & row_active[r]) begin
          rowlast[32*r +: 32] <= perf_cycles;
        end
      end
    end
  end

endmodule
