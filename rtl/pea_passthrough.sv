// ----------------------------------------------------------------------
// pea_passthrough.sv
// West to east pass-through in three skid stages
// ----------------------------------------------------------------------

module pea_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] west_tdata,
  input  logic         west_tvalid,
  output logic         west_tready,
  input  logic         west_tlast,
  output logic [127:0] east_pass_tdata,
  output logic         east_pass_tvalid,
  input  logic         east_pass_tready,
  output logic         east_pass_tlast,
  input  logic         west_open,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_last
);

  logic         west_in_valid;
  logic         west_in_ready;
  logic         west_valid;
  logic         west_ready;
  logic [128:0] west_beat;
  logic         south_in_valid;
  logic         south_ready;
  logic         south_valid;
  logic         east_ready;
  logic [128:0] south_beat;
  logic [128:0] east_beat;

  // West input stage, closed by the front end while both banks are taken
  assign west_in_valid = west_tvalid & west_open;
  assign west_tready   = west_in_ready & west_open;

  pea_skid #(
    .WIDTH (129)
  ) u_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (west_in_valid),
    .in_ready  (west_in_ready),
    .in_data   ({west_tlast, west_tdata}),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  (west_beat)
  );

  // Front end tap
  assign west_ready     = south_ready & beat_ready;
  assign south_in_valid = west_valid & beat_ready;
  assign beat_valid     = west_valid & south_ready;
  assign beat_data      = west_beat[127:0];
  assign beat_last      = west_beat[128];

  // South channel stage
  pea_skid #(
    .WIDTH (129)
  ) u_south (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (south_in_valid),
    .in_ready  (south_ready),
    .in_data   (west_beat),
    .out_valid (south_valid),
    .out_ready (east_ready),
    .out_data  (south_beat)
  );

  // East output stage
  pea_skid #(
    .WIDTH (129)
  ) u_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (south_valid),
    .in_ready  (east_ready),
    .in_data   (south_beat),
    .out_valid (east_pass_tvalid),
    .out_ready (east_pass_tready),
    .out_data  (east_beat)
  );

  assign east_pass_tdata = east_beat[127:0];
  assign east_pass_tlast = east_beat[128];

endmodule
