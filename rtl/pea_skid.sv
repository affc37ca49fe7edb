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

  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_select;
  logic             read_select;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             valid_q;
  logic             ready_q;
  logic             accept;
  logic             drain;

  assign accept = in_valid & ready_q;
  assign drain  = valid_q & out_ready;

  // Occupancy
  always_comb begin
    count_next = count;
    if (accept & ~drain) begin
      count_next = count + 2'd1;
    end else if (drain & ~accept) begin
      count_next = count - 2'd1;
    end
  end

  // Control flops
  // Ready resets low, so the port refuses beats during reset and in the
  // first cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= 2'd0;
      valid_q      <= 1'b0;
      ready_q      <= 1'b0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
    end else begin
      count   <= count_next;
      valid_q <= count_next != 2'd0;
      ready_q <= count_next != 2'd2;
      if (accept) begin
        write_select <= ~write_select;
      end
      if (drain) begin
        read_select <= ~read_select;
      end
    end
  end

  // Entries
  // The free entry loads on ready alone, without in_valid, so neither
  // handshake input fans out to the data enables. An unaccepted load is
  // overwritten before it is read.
  always_ff @(posedge clk) begin
    if (ready_q & ~write_select) begin
      entry0 <= in_data;
    end
    if (ready_q & write_select) begin
      entry1 <= in_data;
    end
  end

  assign out_data  = read_select ? entry1 : entry0;
  assign out_valid = valid_q;
  assign in_ready  = ready_q;

endmodule
