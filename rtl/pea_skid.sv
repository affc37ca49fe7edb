// ----------------------------------------------------------------------
// pea_skid.sv
// Two-entry skid buffer with registered ready
// ----------------------------------------------------------------------

module pea_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             valid_rst_n,
  input  logic             in_open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data
);

  logic [WIDTH-1:0] head_n;
  logic [WIDTH-1:0] spare;
  logic             head_valid_n;
  logic             head_valid;
  logic             spare_valid;
  logic             ready_n;
  logic             ready;
  logic             accept;
  logic             advance;
  logic             spare_valid_next;

  // The kit's flops have QN only. The head, its valid and the ready flop
  // hold inverted values, so that their QN pins drive the outputs of the
  // stage, and through them the tile ports, with no inverter in between.
  assign head_valid = ~head_valid_n;
  assign ready      = ~ready_n;

  // The head is the output register and the spare catches the beat that
  // arrives while the head is stalled.
  assign accept           = in_valid & ready;
  assign advance          = ~head_valid | out_ready;
  assign spare_valid_next = advance ? 1'b0 : spare_valid | accept;

  // Control flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  // ready_rst_n and valid_rst_n are low at least while rst_n is. A port
  // stage clears its port side one cycle ahead of rst_n and holds it clear
  // until the logic behind the port has left reset.
  always_ff @(posedge clk) begin
    if (!valid_rst_n) begin
      head_valid_n <= 1'b1;
    end else if (advance) begin
      head_valid_n <= ~(spare_valid | accept);
    end
  end

  // in_open gives the ready of the next cycle a second condition
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_n <= 1'b1;
    end else begin
      ready_n <= spare_valid_next | ~in_open;
    end
  end

  // Entries
  // Both registers load without in_valid, so that input does not fan out
  // to the data enables. A load that was not accepted is never marked valid.
  always_ff @(posedge clk) begin
    if (ready) begin
      spare <= in_data;
    end
    if (advance) begin
      head_n <= spare_valid ? ~spare : ~in_data;
    end
  end

  assign out_data  = ~head_n;
  assign out_valid = head_valid;
  assign in_ready  = ready;

  // Beat at the output in the next cycle
  assign next_valid = advance ? spare_valid | accept : head_valid;
  assign next_data  = !advance ? out_data : spare_valid ? spare : in_data;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // No accepted beat overwrites the spare
  // The checks wait for the first reset
  logic checks_armed;

  pea_checks_armed u_checks_armed (
    .clk   (clk),
    .reset (!rst_n),
    .armed (checks_armed)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(spare_valid && accept));

  // An offered beat stays, unchanged, until it is taken
  assert property (@(posedge clk) disable iff (!valid_rst_n || !checks_armed)
    out_valid && !out_ready |=> out_valid && $stable(out_data));

endmodule
