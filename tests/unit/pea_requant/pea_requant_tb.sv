// ----------------------------------------------------------------------
// pea_requant_tb.sv
// Self-checking bench of one requantizer lane
// ----------------------------------------------------------------------

module pea_requant_tb;

  localparam int LATENCY = 4;
  localparam int RANDOM  = 20000;

  logic        clk;
  logic [31:0] sum;
  logic [15:0] scale;
  logic [4:0]  shift;
  logic [15:0] bias;
  logic        relu;
  logic [7:0]  result;

  pea_requant dut (
    .clk    (clk),
    .sum    (sum),
    .scale  (scale),
    .shift  (shift),
    .bias   (bias),
    .relu   (relu),
    .result (result)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------

  // +rounding=1 expects the ECO revision's round half to even
  int rounding = 0;

  function automatic logic [7:0] expected(logic [31:0] a, logic [15:0] s,
                                          logic [4:0] n, logic [15:0] b,
                                          logic r);
    longint product;
    longint quotient;
    longint remainder;
    longint half;
    longint total;

    product  = longint'(signed'(a)) * longint'({48'd0, s});
    quotient = product >>> n;
    if (rounding != 0 && n != 0) begin
      remainder = product - (quotient <<< n);
      half      = longint'(1) <<< (n - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient++;
      end
    end
    total    = quotient + longint'(signed'(b));
    if (total > 127) begin
      total = 127;
    end
    if (total < -128) begin
      total = -128;
    end
    if (r && total < 0) begin
      total = 0;
    end
    return total[7:0];
  endfunction

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] sum;
    logic [15:0] scale;
    logic [4:0]  shift;
    logic [15:0] bias;
    logic        relu;
  } vector_t;

  vector_t vectors [$];

  function automatic vector_t make(logic [31:0] a, logic [15:0] s, logic [4:0] n,
                                   logic [15:0] b, logic r);
    vector_t vector;
    vector.sum   = a;
    vector.scale = s;
    vector.shift = n;
    vector.bias  = b;
    vector.relu  = r;
    return vector;
  endfunction

  // Sums and scales at their limits
  logic [31:0] edge_sums   [9] = '{32'h0000_0000, 32'h0000_0001, 32'hffff_ffff,
                                   32'h7fff_ffff, 32'h8000_0000, 32'h0000_0080,
                                   32'hffff_ff7f, 32'h0001_0000, 32'hfffe_ffff};
  logic [15:0] edge_scales [5] = '{16'd0, 16'd1, 16'd2, 16'd32768, 16'd65535};
  logic [4:0]  edge_shifts [5] = '{5'd0, 5'd1, 5'd15, 5'd16, 5'd31};
  logic [15:0] edge_biases [7] = '{16'h0000, 16'h0001, 16'hffff, 16'h007f,
                                   16'hff80, 16'h7fff, 16'h8000};

  initial begin
    logic [31:0] a;
    logic [15:0] s;
    logic [4:0]  n;
    logic [15:0] b;

    foreach (edge_sums[i]) begin
      foreach (edge_scales[j]) begin
        foreach (edge_shifts[k]) begin
          foreach (edge_biases[m]) begin
            vectors.push_back(make(edge_sums[i], edge_scales[j], edge_shifts[k],
                                   edge_biases[m], 1'b0));
            vectors.push_back(make(edge_sums[i], edge_scales[j], edge_shifts[k],
                                   edge_biases[m], 1'b1));
          end
        end
      end
    end

    // Exactly on and one past both saturation limits
    for (int value = -131; value <= 130; value++) begin
      vectors.push_back(make(32'(value), 16'd1, 5'd0, 16'd0, 1'b0));
      vectors.push_back(make(32'(value), 16'd1, 5'd0, 16'd0, 1'b1));
      vectors.push_back(make(32'(value * 8 + 7), 16'd1, 5'd3, 16'd0, 1'b0));
      vectors.push_back(make(32'(value * 8 + 1), 16'd2, 5'd4, 16'd0, 1'b0));
      vectors.push_back(make(32'd0, 16'd1, 5'd0, 16'(value), 1'b0));
    end

    // Halves, three quarters and their neighbours at every shift, with
    // even and odd quotients of both signs. Past shift 28 the scale takes
    // the upper bits, so that the sum stays within 32 bits.
    for (int places = 1; places < 32; places++) begin
      int     unit;
      longint half;
      longint remainders [4];
      unit          = (places > 28) ? places - 28 : 0;
      half          = longint'(1) <<< (places - 1);
      remainders[0] = half;
      remainders[1] = half + (longint'(1) <<< unit);
      remainders[2] = half - (longint'(1) <<< unit);
      remainders[3] = half + (half >>> 1);
      for (int quotient = -2; quotient < 2; quotient++) begin
        foreach (remainders[index]) begin
          longint product;
          product = longint'(quotient) * (longint'(1) <<< places) + remainders[index];
          vectors.push_back(make(32'(product >>> unit), 16'(1 << unit), 5'(places), 16'h0000, 1'b0));
        end
      end
    end

    // Random, with mostly small sums so that results fall inside the range
    for (int index = 0; index < RANDOM; index++) begin
      a = $urandom();
      s = 16'($urandom());
      n = 5'($urandom());
      b = 16'($urandom());
      case ($urandom_range(3))
        0: a = 32'(signed'(a[15:0]));
        1: a = 32'(signed'(a[23:0]));
        2: b = 16'(signed'(b[7:0]));
        default: ;
      endcase
      if ($urandom_range(1) == 0) begin
        n = 5'(16 + $urandom_range(15));
      end
      vectors.push_back(make(a, s, n, b, 1'($urandom())));
    end
  end

  // ------------------------------------------------------------------
  // Drive and check
  // ------------------------------------------------------------------

  // Vector i is applied before edge i and its result is read LATENCY
  // negative edges later, just before vector i + LATENCY is applied.
  int passed;
  int failed;

  initial begin
    logic [7:0] want;
    vector_t    vector;

    void'($value$plusargs("rounding=%d", rounding));
    if (rounding != 0) begin
      $display("expecting round half to even");
    end else begin
      $display("expecting truncation");
    end
    passed = 0;
    failed = 0;
    sum    = '0;
    scale  = '0;
    shift  = '0;
    bias   = '0;
    relu   = 1'b0;
    #1;

    for (int index = 0; index < vectors.size() + LATENCY; index++) begin
      @(negedge clk);
      if (index >= LATENCY) begin
        vector = vectors[index - LATENCY];
        want   = expected(vector.sum, vector.scale, vector.shift, vector.bias, vector.relu);
        if (result === want) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("MISS sum %08x scale %04x shift %0d bias %04x relu %0d: result %02x, expected %02x",
                     vector.sum, vector.scale, vector.shift, vector.bias, vector.relu, result, want);
          end
        end
      end
      if (index < vectors.size()) begin
        sum   = vectors[index].sum;
        scale = vectors[index].scale;
        shift = vectors[index].shift;
        bias  = vectors[index].bias;
        relu  = vectors[index].relu;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != vectors.size()) begin
      $display("FAIL pea_requant_tb with %0d misses", failed);
      $fatal(1, "pea_requant: %0d misses of %0d vectors", failed, vectors.size());
    end
    $display("PASS pea_requant_tb");
    $finish;
  end

endmodule
