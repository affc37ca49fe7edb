// ----------------------------------------------------------------------
// pea_requant.sv
// One requantizer lane, four register stages
// ----------------------------------------------------------------------

module pea_requant (
  input  logic        clk,
  input  logic [31:0] sum,
  input  logic [15:0] scale,
  input  logic [4:0]  shift,
  input  logic [15:0] bias,
  input  logic        relu,
  output logic [7:0]  result
);

  // ------------------------------------------------------------------
  // Stage 1: partial products in carry-save form
  // ------------------------------------------------------------------

  // The sign bit of the sum is inverted so that every row is unsigned. The
  // last two rows add -scale * 2^31 as ~scale * 2^31 + 2^31, which restores
  // the signed product without a negation. The final carry propagation
  // waits for stage 2.
  function automatic logic [95:0] compress(logic [47:0] first, logic [47:0] second,
                                           logic [47:0] third);
    logic [47:0] total;
    logic [46:0] carry;
    total = first ^ second ^ third;
    carry = (first[46:0] & second[46:0])
          | (first[46:0] & third[46:0])
          | (second[46:0] & third[46:0]);
    return {carry, 1'b0, total};
  endfunction

  logic [31:0] sum_offset;
  logic [47:0] rows   [18];
  logic [47:0] level1 [12];
  logic [47:0] level2 [8];
  logic [47:0] level3 [6];
  logic [47:0] level4 [4];
  logic [47:0] level5 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [47:0] partial_sum;
  logic [47:0] partial_carry;
  logic [4:0]  shift_1;
  logic [15:0] bias_1;
  logic        relu_1;

  assign sum_offset = {!sum[31], sum[30:0]};

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      rows[row] = scale[row] ? (48'(sum_offset) << row) : 48'd0;
    end
    rows[16] = {1'b1, ~scale, 31'd0};
    rows[17] = 48'd1 << 31;

    for (int group = 0; group < 6; group++) begin
      {level1[2*group + 1], level1[2*group]} = compress(rows[3*group], rows[3*group + 1],
                                                        rows[3*group + 2]);
    end

    for (int group = 0; group < 4; group++) begin
      {level2[2*group + 1], level2[2*group]} = compress(level1[3*group], level1[3*group + 1],
                                                        level1[3*group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      {level3[2*group + 1], level3[2*group]} = compress(level2[3*group], level2[3*group + 1],
                                                        level2[3*group + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int group = 0; group < 2; group++) begin
      {level4[2*group + 1], level4[2*group]} = compress(level3[3*group], level3[3*group + 1],
                                                        level3[3*group + 2]);
    end

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {tree_carry, tree_sum} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    partial_sum   <= tree_sum;
    partial_carry <= tree_carry;
    shift_1       <= shift;
    bias_1        <= bias;
    relu_1        <= relu;
  end

  // ------------------------------------------------------------------
  // Stage 2: product
  // ------------------------------------------------------------------

  logic signed [47:0] product;
  logic [4:0]         shift_2;
  logic [15:0]        bias_2;
  logic               relu_2;

  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry;
    shift_2 <= shift_1;
    bias_2  <= bias_1;
    relu_2  <= relu_1;
  end

  // ------------------------------------------------------------------
  // Stage 3: shift
  // ------------------------------------------------------------------

  // The quotient is clamped to 17 bits. A clamped value stays outside the
  // byte range after any 16-bit bias, so the saturated result is unchanged.
  logic signed [16:0] shifted;
  logic [47:16]       differs_above [6];
  logic               fits;
  logic signed [16:0] quotient_next;
  logic signed [16:0] quotient;
  logic [15:0]        bias_3;
  logic               relu_3;

  always_comb begin
    shifted = 17'(product >>> shift_2);

    // Suffix OR of the bits that differ from the sign, in five doubling steps
    differs_above[0][47] = 1'b0;
    for (int bit_index = 16; bit_index < 47; bit_index++) begin
      differs_above[0][bit_index] = product[bit_index] ^ product[47];
    end
    for (int step = 0; step < 5; step++) begin
      for (int bit_index = 16; bit_index < 48; bit_index++) begin
        if (bit_index + (1 << step) < 48) begin
          differs_above[step + 1][bit_index] = differs_above[step][bit_index]
                                             | differs_above[step][bit_index + (1 << step)];
        end else begin
          differs_above[step + 1][bit_index] = differs_above[step][bit_index];
        end
      end
    end
    fits = !differs_above[5][6'(16 + 32'(shift_2))];

    if (fits) begin
      quotient_next = shifted;
    end else begin
      quotient_next = {product[47], {16{!product[47]}}};
    end
  end

  always_ff @(posedge clk) begin
    quotient <= quotient_next;
    bias_3   <= bias_2;
    relu_3   <= relu_2;
  end

  // ------------------------------------------------------------------
  // Stage 4: bias, saturation and ReLU
  // ------------------------------------------------------------------

  logic signed [17:0] total;
  logic               above_range;
  logic               below_range;

  assign total       = 18'(quotient) + 18'(signed'(bias_3));
  assign above_range = !total[17] && (total[16:7] != '0);
  assign below_range = total[17] && (total[16:7] != '1);

  always_ff @(posedge clk) begin
    if (relu_3 && total[17]) begin
      result <= 8'h00;
    end else if (above_range) begin
      result <= 8'h7f;
    end else if (below_range) begin
      result <= 8'h80;
    end else begin
      result <= total[7:0];
    end
  end

endmodule
