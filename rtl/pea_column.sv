// ----------------------------------------------------------------------
// pea_column.sv
// PE column partition
// ----------------------------------------------------------------------

module pea_column
  import pea_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  input  logic                    cfg_kernel3,
  input  logic [3:0]              cfg_width_m1,
  input  logic                    grp_start,
  output logic                    grp_loaded,
  input  logic                    wt_wr_valid,
  input  logic [7:0]              wt_wr_addr,
  input  logic [63:0]             wt_wr_data,
  input  logic                    tpl_valid,
  input  logic [63:0]             tpl_word,
  input  logic                    tpl_end,
  output logic                    tpl_credit,
  input  logic [3:0]              row_valid,
  input  logic [127:0]            row_data,
  input  logic [15:0]             row_bitmap,
  input  logic [3:0]              row_first,
  input  logic [15:0]             row_y,
  input  logic [3:0]              row_null,
  output logic [3:0]              row_credit,
  output logic                    res_valid,
  output logic [31:0]             res_sum,
  output logic [1:0]              res_lane,
  output logic [7:0]              res_pos,
  input  logic                    res_credit,
  output logic [4*LANES-1:0]      perf_issue,
  output logic [4*LANES-1:0]      perf_starve,
  output logic                    idle
);

  localparam int SEQ_BITS  = 6 - LANE_BITS;
  localparam int SLOT_BITS = $clog2(DEPTH) - 3;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic         reset_n_q;
  logic         reset;
  logic         kernel3;
  logic [3:0]   width_m1;
  logic         group_start;
  logic         weight_valid;
  logic [7:0]   weight_address;
  logic [63:0]  weight_data;
  logic         template_valid;
  logic [63:0]  template_word;
  logic         template_end;
  logic [3:0]   beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_bitmap;
  logic [3:0]   beat_first;
  logic [15:0]  beat_y;
  logic [3:0]   beat_null;
  logic         result_credit;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_start    <= 1'b0;
      weight_valid   <= 1'b0;
      template_valid <= 1'b0;
      beat_valid     <= '0;
      result_credit  <= 1'b0;
    end else begin
      group_start    <= grp_start;
      weight_valid   <= wt_wr_valid;
      template_valid <= tpl_valid;
      beat_valid     <= row_valid;
      result_credit  <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    kernel3        <= cfg_kernel3;
    width_m1       <= cfg_width_m1;
    weight_address <= wt_wr_addr;
    weight_data    <= wt_wr_data;
    template_word  <= tpl_word;
    template_end   <= tpl_end;
    beat_data      <= row_data;
    beat_bitmap    <= row_bitmap;
    beat_first     <= row_first;
    beat_y         <= row_y;
    beat_null      <= row_null;
  end

  // The flow stitches the chains
  assign scan_out = 2'b00;

  // ------------------------------------------------------------------
  // Template queue
  // ------------------------------------------------------------------

  logic        head_valid;
  logic [63:0] head_word;
  logic        head_end;
  logic        insert;

  pea_template_queue u_template (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (template_valid),
    .push_word  (template_word),
    .push_end   (template_end),
    .pop        (insert),
    .head_valid (head_valid),
    .head_word  (head_word),
    .head_end   (head_end)
  );

  // ------------------------------------------------------------------
  // Tap decode
  // ------------------------------------------------------------------

  logic [3:0]  pass_x;
  logic        row_end;
  logic        left_edge;
  logic        right_edge;
  logic [7:0]  tap_valid;
  logic [15:0] tap_column;
  logic [15:0] tap_row;
  logic [7:0]  tap_high;
  logic [39:0] tap_word;

  assign row_end    = (pass_x == width_m1);
  assign left_edge  = kernel3 && (pass_x == 4'd0);
  assign right_edge = kernel3 && row_end;

  // A tap outside its own slot is taken as the null tap. The padding
  // columns are never held, so their taps are null too, and at the left
  // edge the ring starts at column 0 rather than -1.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] tap;
      logic [3:0] position;
      logic [1:0] offset;
      tap      = head_word[8*j +: 8];
      position = tap[7:4];
      tap_row[2*j +: 2]    = (position >= 4'd6) ? 2'd2 : (position >= 4'd3) ? 2'd1 : 2'd0;
      offset               = 2'(position - 4'd3 * {2'b00, tap_row[2*j +: 2]});
      tap_valid[j]         = (kernel3 ? (position < 4'd9) : (position == 4'd0)) && (tap[2:0] == 3'(j))
                           && !(left_edge && (offset == 2'd0)) && !(right_edge && (offset == 2'd2));
      tap_high[j]          = tap[3];
      tap_word[5*j +: 5]   = tap[7:3];
      tap_column[2*j +: 2] = left_edge ? offset - 2'd1 : offset;
      if (!tap_valid[j]) begin
        tap_row[2*j +: 2]    = 2'd0;
        tap_column[2*j +: 2] = 2'd0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Insertion
  // ------------------------------------------------------------------

  logic [PE_ROWS-1:0]                  room;
  logic [PE_ROWS-1:0]                  pixel_ready;
  logic [PE_ROWS*LANES*SEQ_BITS-1:0]   write_count;
  logic                                weight_busy;
  logic                                tag_free;
  logic [SLOT_BITS:0]                  insert_word;
  logic [SEQ_BITS-1:0]                 insert_pass;
  logic [1:0]                          free_columns;
  logic [1:0]                          need_columns;

  // A pass tag is reused only after every lane has queued that slot's result
  always_comb begin
    tag_free = 1'b1;
    for (int i = 0; i < PE_ROWS * LANES; i++) begin
      logic [SEQ_BITS-1:0] in_flight;
      in_flight = insert_pass - write_count[i*SEQ_BITS +: SEQ_BITS];
      if (in_flight >= SEQ_BITS'(8)) begin
        tag_free = 1'b0;
      end
    end
  end

  assign insert = head_valid && !weight_busy && (&room) && (&pixel_ready) && tag_free;

  // Columns a pass reads, and those freed at its end
  always_comb begin
    if (!kernel3) begin
      need_columns = 2'd1;
    end else if (left_edge) begin
      need_columns = row_end ? 2'd1 : 2'd2;
    end else begin
      need_columns = row_end ? 2'd2 : 2'd3;
    end
  end

  always_comb begin
    if (!head_end) begin
      free_columns = 2'd0;
    end else if (right_edge) begin
      free_columns = need_columns;
    end else if (left_edge) begin
      free_columns = 2'd0;
    end else begin
      free_columns = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_word <= '0;
      insert_pass <= '0;
      pass_x      <= '0;
    end else if (insert) begin
      insert_word <= insert_word + (SLOT_BITS+1)'(1);
      if (head_end) begin
        insert_pass <= insert_pass + SEQ_BITS'(1);
        pass_x      <= row_end ? 4'd0 : pass_x + 4'd1;
      end
    end
  end

  // Lookup stage
  logic                 lookup_valid;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic                 lookup_end;
  logic [7:0]           lookup_tap_valid;
  logic [15:0]          lookup_tap_column;
  logic [15:0]          lookup_tap_row;
  logic [7:0]           lookup_tap_high;
  logic [39:0]          lookup_tap_word;
  logic [3:0]           lookup_x;
  logic [2:0]           lookup_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      tpl_credit   <= 1'b0;
    end else begin
      lookup_valid <= insert;
      tpl_credit   <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      lookup_slot       <= insert_word[SLOT_BITS-1:0];
      lookup_end        <= head_end;
      lookup_tap_valid  <= tap_valid;
      lookup_tap_column <= tap_column;
      lookup_tap_row    <= tap_row;
      lookup_tap_high   <= tap_high;
      lookup_tap_word   <= tap_word;
      lookup_x          <= pass_x;
      lookup_tag        <= insert_pass[2:0];
    end
  end

  // ------------------------------------------------------------------
  // Weights
  // ------------------------------------------------------------------

  logic [8*LANES-1:0]       weight_nonzero;
  logic [DEPTH*LANES*8-1:0] ring;

  pea_weight_distributor u_weights (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .kernel3        (kernel3),
    .group_start    (group_start),
    .insert_busy    (lookup_valid),
    .write_valid    (weight_valid),
    .write_address  (weight_address),
    .write_data     (weight_data),
    .busy           (weight_busy),
    .group_loaded   (grp_loaded),
    .tap_word       (lookup_tap_word),
    .weight_nonzero (weight_nonzero),
    .ring_write     (lookup_valid),
    .ring_slot      (lookup_slot),
    .ring           (ring)
  );

  // ------------------------------------------------------------------
  // Processing elements
  // ------------------------------------------------------------------

  logic [PE_ROWS-1:0]    read_valid;
  logic [5:0]            read_address;
  logic [PE_ROWS*64-1:0] read_data;
  logic [PE_ROWS*64-1:0] occupied;
  logic [PE_ROWS-1:0]    beat_taken;
  logic [PE_ROWS-1:0]    pe_idle;

  for (genvar r = 0; r < PE_ROWS; r++) begin : g_pe
    pea_pe u_pe (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .kernel3        (kernel3),
      .width_m1       (width_m1),
      .beat_valid     (beat_valid[r]),
      .beat_data      (beat_data[32*r +: 32]),
      .beat_bitmap    (beat_bitmap[4*r +: 4]),
      .beat_first     (beat_first[r]),
      .beat_y         (beat_y[4*r +: 4]),
      .beat_null      (beat_null[r]),
      .beat_taken     (beat_taken[r]),
      .pixel_ready    (pixel_ready[r]),
      .room           (room[r]),
      .insert_word    (insert_word),
      .pass_start     (insert),
      .need_columns   (need_columns),
      .free_columns   (free_columns),
      .insert_valid   (lookup_valid),
      .insert_slot    (lookup_slot),
      .insert_end     (lookup_end),
      .tap_valid      (lookup_tap_valid),
      .tap_column     (lookup_tap_column),
      .tap_row        (lookup_tap_row),
      .tap_high       (lookup_tap_high),
      .weight_nonzero (weight_nonzero),
      .pass_x         (lookup_x),
      .tag_index      (lookup_tag),
      .ring           (ring),
      .write_count    (write_count[r*LANES*SEQ_BITS +: LANES*SEQ_BITS]),
      .read_valid     (read_valid[r]),
      .read_address   (read_address),
      .read_data      (read_data[64*r +: 64]),
      .occupied       (occupied[64*r +: 64]),
      .perf_issue     (perf_issue[r*LANES +: LANES]),
      .perf_starve    (perf_starve[r*LANES +: LANES]),
      .idle           (pe_idle[r])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_credit <= '0;
    end else begin
      row_credit <= beat_taken;
    end
  end

  // ------------------------------------------------------------------
  // Result readout
  // ------------------------------------------------------------------

  logic readout_idle;

  pea_result_arbiter u_results (
    .clk          (clk),
    .reset        (reset),
    .occupied     (occupied),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data    (read_data),
    .credit       (result_credit),
    .res_valid    (res_valid),
    .res_sum      (res_sum),
    .res_lane     (res_lane),
    .res_pos      (res_pos),
    .idle         (readout_idle)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= !head_valid && !lookup_valid && !weight_busy && (&pe_idle) && readout_idle;
    end
  end

endmodule
