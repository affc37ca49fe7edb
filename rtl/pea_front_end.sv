// ----------------------------------------------------------------------
// pea_front_end.sv
// Frame checks, bank fill and row counts
// ----------------------------------------------------------------------

module pea_front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_user,
  input  logic         next_valid,
  input  logic         next_last,
  input  logic         next_user,
  output logic         west_open_next,
  input  logic [3:0]   layer_width_m1,
  input  logic [3:0]   layer_height_m1,
  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic [15:0]  write_bitmap,
  input  logic         layer_start,
  input  logic         bank_drop,
  input  logic         bank_release,
  output logic         bank_ready,
  output logic         read_bank,
  output logic [3:0]   bank_width_m1,
  output logic [3:0]   bank_height_m1,
  output logic [143:0] row_counts,
  output logic [1:0]   bank_full,
  output logic         west_skip,
  output logic         drop_pulse
);

  // ------------------------------------------------------------------
  // Frame tracking
  // ------------------------------------------------------------------

  logic        skip;
  logic        fill_bank;
  logic        in_use;
  logic        frame_first;
  logic [3:0]  frame_width_m1;
  logic [3:0]  frame_height_m1;
  logic [3:0]  column;
  logic [3:0]  row;
  logic        overrun;
  logic [8:0]  beat_count;
  logic [3:0]  width_m1;
  logic [3:0]  height_m1;
  logic        column_last;
  logic        row_last;
  logic        first_next;
  logic [3:0]  column_next;
  logic [3:0]  row_next;
  logic        overrun_next;
  logic        fire;
  logic        store;
  logic        frame_good;
  logic        frame_drop;
  logic [15:0] bitmap;
  logic        skip_next;

  // After a reset the first beat with the first-beat mark starts a frame
  assign skip_next  = skip & ~(fire & beat_user);
  assign beat_ready = skip | ~bank_full[fill_bank];
  assign fire       = beat_valid & beat_ready;
  assign store      = fire & (~skip | beat_user);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      bitmap[i] = |beat_data[8*i +: 8];
    end
  end

  // The first beat of a frame takes its geometry straight from LAYER
  assign width_m1    = frame_first ? layer_width_m1 : frame_width_m1;
  assign height_m1   = frame_first ? layer_height_m1 : frame_height_m1;
  assign column_last = column == width_m1;
  assign row_last    = row == height_m1;
  assign frame_good  = ~overrun & column_last & row_last;
  assign frame_drop  = store & beat_last & ~frame_good;

  // Frame position after this cycle's beat
  always_comb begin
    first_next   = frame_first;
    column_next  = column;
    row_next     = row;
    overrun_next = overrun;
    if (store) begin
      first_next = beat_last;
      if (beat_last) begin
        column_next  = 4'd0;
        row_next     = 4'd0;
        overrun_next = 1'b0;
      end else if (column_last) begin
        column_next = 4'd0;
        if (row_last) begin
          overrun_next = 1'b1;
        end else begin
          row_next = row + 4'd1;
        end
      end else begin
        column_next = column + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip        <= 1'b1;
      frame_first <= 1'b1;
      column      <= 4'd0;
      row         <= 4'd0;
      overrun     <= 1'b0;
      beat_count  <= 9'd0;
    end else begin
      skip        <= skip_next;
      frame_first <= first_next;
      column      <= column_next;
      row         <= row_next;
      overrun     <= overrun_next;
      if (store) begin
        if (beat_last) begin
          beat_count <= 9'd0;
        end else if (!beat_count[8]) begin
          beat_count <= beat_count + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store & frame_first) begin
      frame_width_m1  <= layer_width_m1;
      frame_height_m1 <= layer_height_m1;
    end
  end

  // ------------------------------------------------------------------
  // Bank writes
  // ------------------------------------------------------------------

  logic       tally_valid;
  logic       tally_bank;
  logic [3:0] tally_row;
  logic       tally_start;

  // Beats past the 256th are not stored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      tally_valid <= 1'b0;
    end else begin
      write_valid <= store & ~beat_count[8];
      tally_valid <= store & ~overrun;
    end
  end

  // Loaded every cycle, because write_valid and tally_valid qualify them
  always_ff @(posedge clk) begin
    write_bank    <= fill_bank;
    write_address <= beat_count[7:0];
    write_data    <= beat_data;
    write_bitmap  <= bitmap;
    tally_bank    <= fill_bank;
    tally_row     <= row;
    tally_start   <= column == 4'd0;
  end

  // ------------------------------------------------------------------
  // Row counts
  // ------------------------------------------------------------------

  logic       sum_valid;
  logic       sum_bank;
  logic [3:0] sum_row;
  logic       sum_start;
  logic [4:0] sum_ones;
  logic [1:0] pairs [8];
  logic [2:0] quads [4];
  logic [3:0] octets [2];
  logic [4:0] ones;
  logic [8:0] counts [2][16];

  // Population count as an adder tree
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, write_bitmap[2*i]} + {1'b0, write_bitmap[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    ones = {1'b0, octets[0]} + {1'b0, octets[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tally_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_bank  <= tally_bank;
    sum_row   <= tally_row;
    sum_start <= tally_start;
    sum_ones  <= ones;
  end

  // A row count restarts at the first beat of its row
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_start) begin
        counts[sum_bank][sum_row] <= {4'd0, sum_ones};
      end else begin
        counts[sum_bank][sum_row] <= counts[sum_bank][sum_row] + {4'd0, sum_ones};
      end
    end
  end

  always_comb begin
    for (int y = 0; y < 16; y++) begin
      row_counts[9*y +: 9] = counts[read_bank][y];
    end
  end

  // ------------------------------------------------------------------
  // Bank state
  // ------------------------------------------------------------------

  logic [3:0] sampled_width_m1  [2];
  logic [3:0] sampled_height_m1 [2];
  logic       settling;
  logic [1:0] full_next;
  logic       fill_next;
  logic       read_next;
  logic       in_use_next;

  always_comb begin
    full_next   = bank_full;
    fill_next   = fill_bank;
    read_next   = read_bank;
    in_use_next = in_use;
    if (store & beat_last & frame_good) begin
      full_next[fill_bank] = 1'b1;
      fill_next            = ~fill_bank;
    end
    if (layer_start) begin
      in_use_next = 1'b1;
    end
    if (bank_drop | bank_release) begin
      full_next[read_bank] = 1'b0;
      read_next            = ~read_bank;
    end
    if (bank_release) begin
      in_use_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
      fill_bank <= 1'b0;
      read_bank <= 1'b0;
      in_use    <= 1'b0;
    end else begin
      bank_full <= full_next;
      fill_bank <= fill_next;
      read_bank <= read_next;
      in_use    <= in_use_next;
    end
  end

  // West ready
  logic [3:0] ahead_width_m1;
  logic [3:0] ahead_height_m1;
  logic       ahead_skip;
  logic       ahead_good;
  logic       ahead_fill;

  // The west ready flop sees the banks as they will be once the beat that
  // the west stage holds next cycle is stored, so that no beat is taken
  // that would find no free bank. A one-beat frame is counted as filling
  // its bank, because its geometry is sampled only when it is stored.
  assign ahead_width_m1  = (store & frame_first) ? layer_width_m1 : frame_width_m1;
  assign ahead_height_m1 = (store & frame_first) ? layer_height_m1 : frame_height_m1;
  assign ahead_skip      = skip_next & ~(next_valid & next_user);
  assign ahead_good      = first_next
                         | (~overrun_next & (column_next == ahead_width_m1) & (row_next == ahead_height_m1));
  assign ahead_fill      = next_valid & ~ahead_skip & next_last & ahead_good;

  assign west_open_next = ahead_skip | (ahead_fill ? ~full_next[~fill_next] : ~full_next[fill_next]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        sampled_width_m1[b]  <= 4'd0;
        sampled_height_m1[b] <= 4'd0;
      end
    end else if (store & frame_first) begin
      sampled_width_m1[fill_bank]  <= layer_width_m1;
      sampled_height_m1[fill_bank] <= layer_height_m1;
    end
  end

  // A bank just filled is not offered until its last write and count land
  assign settling = (tally_valid & (tally_bank == read_bank)) | (sum_valid & (sum_bank == read_bank));

  assign bank_ready     = bank_full[read_bank] & ~in_use & ~settling;
  assign bank_width_m1  = sampled_width_m1[read_bank];
  assign bank_height_m1 = sampled_height_m1[read_bank];

  // ------------------------------------------------------------------
  // Drops
  // ------------------------------------------------------------------

  // A frame drop and a geometry drop can meet in one cycle, so drops wait in
  // a small count and leave as single pulses.
  logic [1:0] drops_waiting;
  logic [1:0] drops_next;

  always_comb begin
    drops_next = drops_waiting;
    if (frame_drop & bank_drop) begin
      drops_next = drops_waiting + 2'd1;
    end else if (!frame_drop & !bank_drop & (drops_waiting != 2'd0)) begin
      drops_next = drops_waiting - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_waiting <= 2'd0;
      drop_pulse    <= 1'b0;
    end else begin
      drops_waiting <= drops_next;
      drop_pulse    <= frame_drop | bank_drop | (drops_waiting != 2'd0);
    end
  end

  assign west_skip = skip;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // The checks wait for the first reset
  logic checks_armed;

  pea_checks_armed u_checks_armed (
    .clk   (clk),
    .reset (!rst_n),
    .armed (checks_armed)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(layer_start | bank_drop) || bank_ready);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !bank_release || in_use);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) drops_waiting != 2'd3);

  // A beat taken at the west pins always finds a free bank
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !beat_valid || beat_ready);

  // A reset frees both banks and nothing is stored while skipping, so the
  // marked beat that ends the skip always finds a free bank.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !skip || !bank_full[fill_bank]);

endmodule
