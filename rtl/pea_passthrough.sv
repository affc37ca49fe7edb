// ----------------------------------------------------------------------
// pea_passthrough.sv
// Front end tap and south channel pass-through stage
// ----------------------------------------------------------------------

module pea_passthrough (
  input  logic         clk,
  input  logic         rst_n,

  // From the west input stage
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [129:0] west_beat,

  // To the east output stage
  output logic         east_valid,
  input  logic         east_ready,
  output logic [129:0] east_beat,

  // Front end tap
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         beat_user
);

  logic south_in_valid;
  logic south_ready;

  // A west beat moves on only when both the south stage and the front end
  // take it in the same cycle.
  assign west_ready     = south_ready & beat_ready;
  assign south_in_valid = west_valid & beat_ready;
  assign beat_valid     = west_valid & south_ready;
  assign beat_data      = west_beat[127:0];
  assign beat_last      = west_beat[128];
  assign beat_user      = west_beat[129];

  // South channel stage
  pea_skid #(
    .WIDTH (130)
  ) u_south (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (rst_n),
    .valid_rst_n (rst_n),
    .in_open     (1'b1),
    .in_valid    (south_in_valid),
    .in_ready    (south_ready),
    .in_data     (west_beat),
    .out_valid   (east_valid),
    .out_ready   (east_ready),
    .out_data    (east_beat),
    .next_valid  (),
    .next_data   ()
  );

endmodule
