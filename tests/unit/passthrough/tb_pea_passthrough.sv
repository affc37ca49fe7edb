// ----------------------------------------------------------------------
// tb_pea_passthrough.sv
// Unit testbench of the west to east pass-through
// ----------------------------------------------------------------------

module tb_pea_passthrough;

  localparam int BEATS       = 20000;
  localparam int CLOSE_EDGES = 3;
  localparam int OPEN_EDGES  = 6;
  localparam int HELD_BEATS  = 6;

  logic         clk;
  logic         rst_n;
  logic [127:0] west_tdata;
  logic         west_tvalid;
  logic         west_tready;
  logic         west_tlast;
  logic         west_tuser;
  logic [127:0] east_pass_tdata;
  logic         east_pass_tvalid;
  logic         east_pass_tready;
  logic         east_pass_tlast;
  logic         east_pass_tuser;
  logic         west_open_next;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;

  // ==================================================================
  // Pass-through path as the top builds it
  // ==================================================================

  logic         sync_rst_n;
  logic         port_rst_n;
  logic         core_rst_n;
  logic         handshake_rst_n;
  logic         west_valid;
  logic         west_ready;
  logic [129:0] west_beat;
  logic         east_valid;
  logic         east_ready;
  logic [129:0] east_beat;

  pea_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (sync_rst_n)
  );

  pea_reset_stages u_reset_stages (
    .clk        (clk),
    .rst_n_in   (sync_rst_n),
    .port_rst_n (port_rst_n),
    .rst_n_out  (core_rst_n)
  );

  assign handshake_rst_n = port_rst_n & core_rst_n;

  pea_skid #(
    .WIDTH (130)
  ) u_west_in (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ready_rst_n (handshake_rst_n),
    .valid_rst_n (core_rst_n),
    .in_open     (west_open_next),
    .in_valid    (west_tvalid),
    .in_ready    (west_tready),
    .in_data     ({west_tuser, west_tlast, west_tdata}),
    .out_valid   (west_valid),
    .out_ready   (west_ready),
    .out_data    (west_beat),
    .next_valid  (),
    .next_data   ()
  );

  pea_passthrough dut (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .west_valid (west_valid),
    .west_ready (west_ready),
    .west_beat  (west_beat),
    .east_valid (east_valid),
    .east_ready (east_ready),
    .east_beat  (east_beat),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_user  (beat_user)
  );

  pea_skid #(
    .WIDTH (130)
  ) u_east_pass_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ready_rst_n (core_rst_n),
    .valid_rst_n (handshake_rst_n),
    .in_open     (1'b1),
    .in_valid    (east_valid),
    .in_ready    (east_ready),
    .in_data     (east_beat),
    .out_valid   (east_pass_tvalid),
    .out_ready   (east_pass_tready),
    .out_data    ({east_pass_tuser, east_pass_tlast, east_pass_tdata}),
    .next_valid  (),
    .next_data   ()
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Scoreboard
  logic [129:0] sent      [BEATS];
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
  int           open_percent;
  bit           west_taken;
  bit           open_before;
  int           closed_checked;
  int           held_checked;
  int           lost_total;

  // Stimulus, driven away from the rising edge. A west beat stays until it
  // is taken, and the source keeps offering through a reset.
  always @(negedge clk) begin
    if (!west_tvalid || west_taken) begin
      west_tvalid <= (sent_count < BEATS) && (($urandom % 100) < valid_percent);
      west_tdata  <= {$urandom, $urandom, $urandom, $urandom};
      west_tlast  <= ($urandom % 7) == 0;
      west_tuser  <= ($urandom % 7) == 0;
    end
    east_pass_tready <= ($urandom % 100) < ready_percent;
    beat_ready       <= ($urandom % 100) < tap_percent;
    west_open_next   <= ($urandom % 100) < open_percent;
  end

  // Checks on every rising edge, from the values before the edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    west_taken  = west_tvalid && west_tready;
    open_before = west_open_next;

    if (west_tvalid && west_tready) begin
      sent[sent_count]      = {west_tuser, west_tlast, west_tdata};
      sent_edge[sent_count] = edge_count;
      sent_count            = sent_count + 1;
    end

    // Stall cycles since the pipe was last empty
    if (sent_count == east_count) begin
      refusals = 0;
    end
    if ((east_pass_tvalid && !east_pass_tready) || (beat_valid && !beat_ready)) begin
      refusals = refusals + 1;
    end

    if (beat_valid && beat_ready) begin
      if ({beat_user, beat_last, beat_data} !== sent[tap_count]) begin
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
      end else if ({east_pass_tuser, east_pass_tlast, east_pass_tdata} !== sent[east_count]) begin
        $display("ERROR east beat %0d out of order or corrupted", east_count);
        errors = errors + 1;
      end
      east_count = east_count + 1;
    end
  end

  // The west ready flop closes in the cycle after the front end says so
  always @(negedge clk) begin
    if (!open_before) begin
      closed_checked = closed_checked + 1;
      if (west_tready) begin
        $display("ERROR west_tready high in the cycle after the front end closed");
        errors = errors + 1;
      end
    end
  end

  // Port outputs change only at the rising edge
  always @(negedge clk) begin
    logic [131:0] outputs;
    outputs = {west_tready, east_pass_tvalid, east_pass_tuser, east_pass_tlast, east_pass_tdata};
    #1;
    if ({west_tready, east_pass_tvalid, east_pass_tuser, east_pass_tlast, east_pass_tdata} !== outputs) begin
      $display("ERROR port output changed between clock edges");
      errors = errors + 1;
    end
  end

  // ==================================================================
  // Ports in reset
  // ==================================================================

  // west_tready and east_pass_tvalid are low after the third rising edge
  // that follows the fall of rst_n, and stay low until the sixth edge after
  // its rise.
  int fall_edge    = 0;
  int release_edge = 0;

  always @(negedge rst_n) begin
    fall_edge = edge_count;
  end

  always @(posedge rst_n) begin
    release_edge = edge_count;
  end

  always @(negedge clk) begin
    bit held;
    if (!rst_n) begin
      held = edge_count - fall_edge >= CLOSE_EDGES;
    end else begin
      held = release_edge - fall_edge >= CLOSE_EDGES && edge_count - release_edge < OPEN_EDGES;
    end
    if (held) begin
      held_checked = held_checked + 1;
      if (west_tready || east_pass_tvalid) begin
        $display("ERROR port active in reset, edge %0d after the fall, %0d after the rise: west_tready %b east_pass_tvalid %b",
                 edge_count - fall_edge, rst_n ? edge_count - release_edge : 0, west_tready,
                 east_pass_tvalid);
        errors = errors + 1;
      end
    end
  end

  // A reset in mid-traffic loses at most the beats that the three stages
  // hold. Once the ports are closed, the beats not yet sent east are
  // written off and the stream goes on from the next accepted beat.
  task automatic reset_in_traffic(input int cycles);
    int lost;
    int sent_before;
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    repeat (CLOSE_EDGES + 1) @(posedge clk);
    @(negedge clk);
    lost        = sent_count - east_count;
    lost_total  = lost_total + lost;
    $display("reset at beat %0d lost %0d beats", sent_count, lost);
    if (lost > HELD_BEATS) begin
      $display("ERROR reset lost %0d beats", lost);
      errors = errors + 1;
    end
    east_count  = sent_count;
    tap_count   = sent_count;
    head_seen   = sent_count;
    refusals    = 0;
    sent_before = sent_count;
    repeat (cycles) @(negedge clk);
    #2;
    rst_n = 1'b1;

    // The beat offered in the first cycle after the reset waits for the
    // port to open and is then forwarded as usual
    while (sent_count == sent_before) begin
      @(negedge clk);
    end
    if (sent_edge[sent_before] - release_edge < OPEN_EDGES) begin
      $display("ERROR first beat after reset taken at edge %0d after the rise",
               sent_edge[sent_before] + 1 - release_edge);
      errors = errors + 1;
    end
  endtask

  task automatic run_phase(input int valid_p, input int ready_p, input int tap_p, input int open_p,
                           input int beats);
    int target;
    valid_percent = valid_p;
    ready_percent = ready_p;
    tap_percent   = tap_p;
    open_percent  = open_p;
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
    west_tuser       = 1'b0;
    east_pass_tready = 1'b0;
    beat_ready       = 1'b0;
    west_open_next   = 1'b1;
    sent_count       = 0;
    east_count       = 0;
    tap_count        = 0;
    head_seen        = 0;
    edge_count       = 0;
    errors           = 0;
    refusals         = 0;
    exact_checked    = 0;
    delayed_checked  = 0;
    closed_checked   = 0;
    held_checked     = 0;
    lost_total       = 0;
    west_taken       = 1'b0;
    open_before      = 1'b1;
    valid_percent    = 100;
    ready_percent    = 100;
    tap_percent      = 100;
    open_percent     = 100;
    repeat (5) @(posedge clk);
    @(negedge clk);
    #2;
    rst_n = 1'b1;

    run_phase(100, 100, 100, 100, 2000);
    run_phase(60, 100, 100, 100, 2000);
    run_phase(100, 70, 100, 100, 3000);
    run_phase(80, 40, 100, 90, 3000);
    run_phase(100, 100, 60, 100, 3000);
    reset_in_traffic(10);
    run_phase(70, 50, 70, 80, 2000);

    // Reset with the east port held off, so that every stage is full
    ready_percent = 0;
    repeat (20) @(posedge clk);
    reset_in_traffic(3);
    run_phase(70, 50, 70, 100, 2000);
    run_phase(100, 90, 95, 95, 2000);

    // Drain
    valid_percent = 0;
    ready_percent = 100;
    tap_percent   = 100;
    open_percent  = 100;
    repeat (50) @(posedge clk);

    if (east_count != sent_count || tap_count != sent_count) begin
      $display("ERROR sent %0d, east %0d, tap %0d", sent_count, east_count, tap_count);
      errors = errors + 1;
    end
    if (closed_checked == 0 || held_checked == 0 || lost_total == 0) begin
      $display("ERROR closed %0d, held %0d, lost %0d: a check never ran", closed_checked,
               held_checked, lost_total);
      errors = errors + 1;
    end
    $display("beats %0d, exact latency checks %0d, delayed checks %0d, beats lost in resets %0d",
             sent_count, exact_checked, delayed_checked, lost_total);
    if (errors == 0) begin
      $display("PASS tb_pea_passthrough");
    end else begin
      $display("FAIL tb_pea_passthrough with %0d errors", errors);
    end
    $finish;
  end

endmodule
