// ----------------------------------------------------------------------
// pea_pe.sv
// Processing element with its window and lanes
// ----------------------------------------------------------------------

module pea_pe
  import pea_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             kernel3,
  input  logic [3:0]                       width_m1,
  input  logic                             beat_valid,
  input  logic [31:0]                      beat_data,
  input  logic [3:0]                       beat_bitmap,
  input  logic                             beat_first,
  input  logic [3:0]                       beat_y,
  input  logic                             beat_null,
  output logic                             beat_taken,
  output logic                             pixel_ready,
  output logic                             room,
  input  logic [$clog2(DEPTH)-3:0]         insert_word,
  input  logic                             pass_start,
  input  logic [1:0]                       need_columns,
  input  logic [1:0]                       free_columns,
  input  logic                             insert_valid,
  input  logic [$clog2(DEPTH)-4:0]         insert_slot,
  input  logic                             insert_end,
  input  logic [7:0]                       tap_valid,
  input  logic [15:0]                      tap_column,
  input  logic [15:0]                      tap_row,
  input  logic [7:0]                       tap_high,
  input  logic [8*LANES-1:0]               weight_nonzero,
  input  logic [3:0]                       pass_x,
  input  logic [2:0]                       tag_index,
  input  logic [DEPTH*LANES*8-1:0]         ring,
  output logic [LANES*(6-LANE_BITS)-1:0]   write_count,
  input  logic                             read_valid,
  input  logic [5:0]                       read_address,
  output logic [63:0]                      read_data,
  output logic [63:0]                      occupied,
  output logic [LANES-1:0]                 perf_issue,
  output logic [LANES-1:0]                 perf_starve,
  output logic                             idle
);

  localparam int SEQS       = 64 / LANES;
  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam int SLOT_BITS  = ENTRY_BITS - 3;

  // ------------------------------------------------------------------
  // Pixel buffer
  // ------------------------------------------------------------------

  logic [63:0] act;
  logic [7:0]  act_nonzero;
  logic        pass_null;
  logic [7:0]  pass_base;

  pea_pixel_buffer u_pixels (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .kernel3      (kernel3),
    .width_m1     (width_m1),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_bitmap  (beat_bitmap),
    .beat_first   (beat_first),
    .beat_y       (beat_y),
    .beat_null    (beat_null),
    .beat_taken   (beat_taken),
    .ready        (pixel_ready),
    .pass_start   (pass_start),
    .need_columns (need_columns),
    .free_columns (free_columns),
    .tap_column   (tap_column),
    .tap_row      (tap_row),
    .tap_high     (tap_high),
    .act          (act),
    .act_nonzero  (act_nonzero),
    .pass_null    (pass_null),
    .pass_base    (pass_base)
  );

  // ------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------

  logic [DEPTH*8-1:0]  window_act;
  logic [DEPTH-1:0]    window_flags [LANES];
  logic [DEPTH-1:0]    window_ends;
  logic [LANES-1:0]    entry_flags [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry_flags[j][lane] = tap_valid[j] && act_nonzero[j] && weight_nonzero[j*LANES + lane];
      end
    end
  end

  for (genvar slot = 0; slot < DEPTH / 8; slot++) begin : g_window
    logic             slot_clk;
    logic [63:0]      slot_act;
    logic [LANES-1:0] slot_flags [8];
    logic             slot_end;

    pea_clock_gate u_gate (
      .clk     (clk),
      .enable  (insert_valid && (insert_slot == SLOT_BITS'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_act   <= act;
      slot_flags <= entry_flags;
      slot_end   <= insert_end;
    end

    assign window_act[slot*64 +: 64] = slot_act;

    // Only the last slot of a word carries the end mark
    for (genvar j = 0; j < 8; j++) begin : g_entry
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign window_flags[lane][slot*8 + j] = slot_flags[j][lane];
      end
      assign window_ends[slot*8 + j] = (j == 7) ? slot_end : 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Window occupancy
  // ------------------------------------------------------------------

  logic [ENTRY_BITS:0] program_counter [LANES];
  logic [SLOT_BITS:0]  tail;
  logic [SLOT_BITS:0]  occupancy;
  logic [LANES-1:0]    lane_leaving;
  logic [LANES-1:0]    lane_past;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_past[lane] = (program_counter[lane][ENTRY_BITS:3] != tail) || lane_leaving[lane];
    end
  end

  // A word is free in the cycle in which its last lane leaves it. Its slot is
  // written two cycles later, after that lane's last operand read.
  assign occupancy = insert_word - tail;
  assign room      = !occupancy[SLOT_BITS] || (&lane_past);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
    end else if ((occupancy != '0) && (&lane_past)) begin
      tail <= tail + (SLOT_BITS+1)'(1);
    end
  end

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  logic [LANES-1:0]    result_valid;
  logic [LANES*32-1:0] result_sum;
  logic [LANES-1:0]    written;
  logic [LANES-1:0]    lane_idle;
  logic                psum_empty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [DEPTH*8-1:0] lane_weight;
    logic [SEQS-1:0]    lane_occupied;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      assign lane_weight[entry*8 +: 8] = ring[(entry*LANES + lane)*8 +: 8];
    end

    for (genvar seq = 0; seq < SEQS; seq++) begin : g_seq
      assign lane_occupied[seq] = occupied[seq*LANES + lane];
    end

    pea_lane u_lane (
      .clk             (clk),
      .reset           (reset),
      .flags           (window_flags[lane]),
      .ends            (window_ends),
      .inserted        (insert_valid),
      .window_act      (window_act),
      .window_weight   (lane_weight),
      .occupied        (lane_occupied),
      .written         (written[lane]),
      .program_counter (program_counter[lane]),
      .leaving         (lane_leaving[lane]),
      .result_valid    (result_valid[lane]),
      .result_sum      (result_sum[lane*32 +: 32]),
      .issue_q         (perf_issue[lane]),
      .starve_q        (perf_starve[lane]),
      .idle            (lane_idle[lane])
    );
  end

  // ------------------------------------------------------------------
  // Partial sums
  // ------------------------------------------------------------------

  pea_psum_arbiter u_psum (
    .clk          (clk),
    .reset        (reset),
    .result_valid (result_valid),
    .result_sum   (result_sum),
    .tag_write    (insert_valid && insert_end),
    .tag_index    (tag_index),
    .tag_data     ({pass_null, pass_base + {4'b0000, pass_x}}),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data    (read_data),
    .written      (written),
    .write_count  (write_count),
    .occupied     (occupied),
    .empty        (psum_empty)
  );

  assign idle = (occupancy == '0) && (&lane_idle) && psum_empty;

endmodule
