// ----------------------------------------------------------------------
// pea_channel.sv
// Channel pipeline register between levels
// ----------------------------------------------------------------------

module pea_channel #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Data fields are left without reset, because a valid bit in a reset
  // instance qualifies them.
  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
