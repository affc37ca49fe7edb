// ----------------------------------------------------------------------
// tb_pea_passthrough.sv
// Unit testbench of the west to east pass-through
// ----------------------------------------------------------------------

module tb_pea_passthrough;

  localparam int BEATS = 20000;

  logic         clk;
  logic         rst_n;
  logic [127:0] west_tdata;
  logic         west_tvalid;
  logic         west_tready;
  logic         west_tlast;
  logic [127:0] east_pass_tdata;
  logic         east_pass_tvalid;
  logic         east_pass_tready;
  logic         east_pass_tlast;
  logic         west_open;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;

  pea_passthrough dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .west_tdata       (west_tdata),
    .west_tvalid      (west_tvalid),
    .west_tready      (west_tready),
    .west_tlast       (west_tlast),
    .east_pass_tdata  (east_pass_tdata),
    .east_pass_tvalid (east_pass_tvalid),
    .east_pass_tready (east_pass_tready),
    .east_pass_tlast  (east_pass_tlast),
    .west_open        (west_open),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_last        (beat_last)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Scoreboard
  logic [128:0] sent      [BEATS];
  int           sent_edge [BEATS];
  int           sent_count;
  int           east_count;
  int           tap_count;
  int           head_seen;
  int           edge_count;
  int           errors;
  int           exact_checked;
  int           delayed_checked;
  int           refusals;
  int           expected_latency;
  int           valid_percent;
  int           ready_percent;
  int           tap_percent;

  // Stimulus, driven away from the rising edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (!west_tvalid || west_tready) begin
        west_tvalid <= (sent_count < BEATS) && (($urandom % 100) < valid_percent);
        west_tdata  <= {$urandom, $urandom, $urandom, $urandom};
        west_tlast  <= ($urandom % 7) == 0;
      end
      east_pass_tready <= ($urandom % 100) < ready_percent;
      beat_ready       <= ($urandom % 100) < tap_percent;
      west_open        <= ($urandom % 100) < tap_percent;
    end
  end

  // Checks on every rising edge, from the values before the edge
  always @(posedge clk) begin
    if (rst_n) begin
      edge_count <= edge_count + 1;

      if (west_tvalid && west_tready) begin
        sent[sent_count]          = {west_tlast, west_tdata};
        sent_edge[sent_count]     = edge_count;
        sent_count                = sent_count + 1;
      end

      // Stall cycles since the pipe was last empty
      if (sent_count == east_count) begin
        refusals = 0;
      end
      if ((east_pass_tvalid && !east_pass_tready) || (beat_valid && !beat_ready)) begin
        refusals = refusals + 1;
      end

      if (beat_valid && beat_ready) begin
        if ({beat_last, beat_data} !== sent[tap_count]) begin
          $display("ERROR front end tap beat %0d differs", tap_count);
          errors = errors + 1;
        end
        tap_count = tap_count + 1;
      end

      // Latency from the accepting edge to the edge after which the beat is valid
      if (east_pass_tvalid && head_seen == east_count) begin
        int latency;
        latency = edge_count - 1 - sent_edge[east_count];
        if (refusals == 0) begin
          exact_checked = exact_checked + 1;
          if (latency != expected_latency) begin
            $display("ERROR beat %0d latency %0d with the east port ready", east_count, latency);
            errors = errors + 1;
          end
        end else begin
          delayed_checked = delayed_checked + 1;
          if (latency > expected_latency + refusals) begin
            $display("ERROR beat %0d latency %0d after %0d stalls", east_count, latency,
                     refusals);
            errors = errors + 1;
          end
        end
        head_seen = head_seen + 1;
      end

      if (east_pass_tvalid && east_pass_tready) begin
        if (east_count >= sent_count) begin
          $display("ERROR east beat %0d was never sent", east_count);
          errors = errors + 1;
        end else if ({east_pass_tlast, east_pass_tdata} !== sent[east_count]) begin
          $display("ERROR east beat %0d out of order or corrupted", east_count);
          errors = errors + 1;
        end
        east_count = east_count + 1;
      end
    end
  end

  // The front end closes the west pins
  always @(posedge clk) begin
    if (rst_n && !west_open && west_tready) begin
      $display("ERROR west_tready high while the front end is closed");
      errors = errors + 1;
    end
  end

  // Reset checks
  always @(posedge clk) begin
    if (!rst_n && (west_tready || east_pass_tvalid)) begin
      $display("ERROR ready or valid high during reset");
      errors = errors + 1;
    end
  end

  task automatic run_phase(input int valid_p, input int ready_p, input int tap_p, input int beats);
    int target;
    valid_percent = valid_p;
    ready_percent = ready_p;
    tap_percent   = tap_p;
    target        = sent_count + beats;
    while (sent_count < target && sent_count < BEATS) begin
      @(posedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("latency=%d", expected_latency)) begin
      expected_latency = 2;
    end
    rst_n            = 1'b0;
    west_tvalid      = 1'b0;
    west_tdata       = '0;
    west_tlast       = 1'b0;
    east_pass_tready = 1'b0;
    beat_ready       = 1'b0;
    west_open        = 1'b1;
    sent_count       = 0;
    east_count       = 0;
    tap_count        = 0;
    head_seen        = 0;
    edge_count       = 0;
    errors           = 0;
    refusals         = 0;
    exact_checked    = 0;
    delayed_checked  = 0;
    valid_percent    = 100;
    ready_percent    = 100;
    tap_percent      = 100;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // First cycle after reset must refuse
    @(posedge clk);
    if (west_tready) begin
      $display("ERROR west_tready high in the first cycle after reset");
      errors = errors + 1;
    end

    run_phase(100, 100, 100, 2000);
    run_phase(60, 100, 100, 2000);
    run_phase(100, 70, 100, 3000);
    run_phase(80, 40, 100, 3000);
    run_phase(100, 100, 60, 3000);
    run_phase(70, 50, 70, 4000);
    run_phase(100, 90, 95, 3000);

    // Drain
    valid_percent = 0;
    ready_percent = 100;
    tap_percent   = 100;
    repeat (50) @(posedge clk);

    if (east_count != sent_count || tap_count != sent_count) begin
      $display("ERROR sent %0d, east %0d, tap %0d", sent_count, east_count, tap_count);
      errors = errors + 1;
    end
    $display("beats %0d, exact latency checks %0d, delayed checks %0d", sent_count,
             exact_checked, delayed_checked);
    if (errors == 0) begin
      $display("PASS tb_pea_passthrough");
    end else begin
      $display("FAIL tb_pea_passthrough with %0d errors", errors);
    end
    $finish;
  end

endmodule
