// ----------------------------------------------------------------------
// pea_input.sv
// Tile input side: pass-through, banks and row buses
// ----------------------------------------------------------------------

module pea_input (
  input  logic         clk,
  input  logic         rst_n,
  // West input and east pass-through stages
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [129:0] west_beat,
  input  logic         west_next_valid,
  input  logic         west_next_last,
  input  logic         west_next_user,
  output logic         west_open_next,
  output logic         east_pass_valid,
  input  logic         east_pass_ready,
  output logic [129:0] east_pass_beat,
  // Settings, of which only the LAYER geometry is sampled here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  layer_reg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   shadow_width_m1,
  input  logic [3:0]   shadow_height_m1,
  input  logic         shadow_kernel3,
  input  logic [3:0]   shadow_groups_m1,
  // Layer control
  output logic         bank_ready,
  output logic [3:0]   bank_width_m1,
  output logic [3:0]   bank_height_m1,
  input  logic         bank_drop,
  input  logic         layer_start,
  output logic         bank_released,
  // Row buses
  output logic [3:0]   row_valid,
  output logic [127:0] row_data,
  output logic [15:0]  row_bitmap,
  output logic [3:0]   row_first,
  output logic [15:0]  row_y,
  output logic [3:0]   row_null,
  input  logic [15:0]  row_credit,
  // Status
  output logic [63:0]  deal,
  output logic [15:0]  deal_present,
  output logic [1:0]   bank_full,
  output logic         west_skip,
  output logic         drop_pulse
);

  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;
  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic [15:0]  write_bitmap;
  logic         read_valid;
  logic         read_bank;
  logic [7:0]   read_address;
  logic [127:0] read_data;
  logic [15:0]  read_bitmap;
  logic         compute_bank;
  logic [143:0] row_counts;
  logic         deal_done;

  // Pass-through
  pea_passthrough u_passthrough (
    .clk        (clk),
    .rst_n      (rst_n),
    .west_valid (west_valid),
    .west_ready (west_ready),
    .west_beat  (west_beat),
    .east_valid (east_pass_valid),
    .east_ready (east_pass_ready),
    .east_beat  (east_pass_beat),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_user  (beat_user)
  );

  // Front end
  pea_front_end u_front_end (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_user       (beat_user),
    .next_valid      (west_next_valid),
    .next_last       (west_next_last),
    .next_user       (west_next_user),
    .west_open_next  (west_open_next),
    .layer_width_m1  (layer_reg[3:0]),
    .layer_height_m1 (layer_reg[7:4]),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_bitmap    (write_bitmap),
    .layer_start     (layer_start),
    .bank_drop       (bank_drop),
    .bank_release    (bank_released),
    .bank_ready      (bank_ready),
    .read_bank       (compute_bank),
    .bank_width_m1   (bank_width_m1),
    .bank_height_m1  (bank_height_m1),
    .row_counts      (row_counts),
    .bank_full       (bank_full),
    .west_skip       (west_skip),
    .drop_pulse      (drop_pulse)
  );

  // Banks
  pea_act_banks u_banks (
    .clk           (clk),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_bitmap  (write_bitmap),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_bitmap   (read_bitmap)
  );

  // Row dealing
  pea_dealer u_dealer (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (layer_start),
    .row_counts   (row_counts),
    .width_m1     (shadow_width_m1),
    .height_m1    (shadow_height_m1),
    .done         (deal_done),
    .deal         (deal),
    .deal_present (deal_present)
  );

  // Broadcaster
  pea_broadcaster u_broadcaster (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (deal_done),
    .bank          (compute_bank),
    .deal          (deal),
    .deal_present  (deal_present),
    .width_m1      (shadow_width_m1),
    .height_m1     (shadow_height_m1),
    .kernel3       (shadow_kernel3),
    .groups_m1     (shadow_groups_m1),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_bitmap   (read_bitmap),
    .release_pulse (bank_released),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_bitmap    (row_bitmap),
    .row_first     (row_first),
    .row_y         (row_y),
    .row_null      (row_null),
    .row_credit    (row_credit)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  logic checks_armed;

  pea_checks_armed u_checks_armed (
    .clk   (clk),
    .reset (!rst_n),
    .armed (checks_armed)
  );

  // The fill side and the read side are never the same bank
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(write_valid && read_valid && (write_bank == read_bank)));

endmodule
