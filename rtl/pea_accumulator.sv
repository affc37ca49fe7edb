// ----------------------------------------------------------------------
// pea_accumulator.sv
// 32-bit event accumulator with split carry
// ----------------------------------------------------------------------

module pea_accumulator #(
  parameter int STEP_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 enable,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          total
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [16:0] low_sum;

  // The carry out of the low half is registered, so no 32-bit carry chain
  // closes in one cycle. The output adds the pending carry back in and is
  // exact in every cycle.
  assign low_sum = {1'b0, low} + 17'(step);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else begin
      if (enable) begin
        low <= low_sum[15:0];
      end
      carry <= enable & low_sum[16];
      high  <= high + {15'd0, carry};
    end
  end

  assign total = {high + {15'd0, carry}, low};

endmodule
