// ----------------------------------------------------------------------
// pea_skid.sv
// Two-entry skid buffer with registered ready
// ----------------------------------------------------------------------

module pea_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] spare;
  logic             head_valid;
  logic             spare_valid;
  logic             ready_q;
  logic             accept;
  logic             advance;
  logic             spare_valid_next;

  // The head is the output register and the spare catches the beat that
  // arrives while the head is stalled.
  assign accept           = in_valid & ready_q;
  assign advance          = ~head_valid | out_ready;
  assign spare_valid_next = advance ? 1'b0 : spare_valid | accept;

  // Control flops
  // Ready resets low, so the port refuses beats during reset and in the
  // first cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (advance) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      ready_q     <= ~spare_valid_next;
    end
  end

  // Entries
  // Both registers load without in_valid, so that input does not fan out
  // to the data enables. A load that was not accepted is never marked valid.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      spare <= in_data;
    end
    if (advance) begin
      head <= spare_valid ? spare : in_data;
    end
  end

  assign out_data  = head;
  assign out_valid = head_valid;
  assign in_ready  = ready_q;

endmodule
