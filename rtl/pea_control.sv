// ----------------------------------------------------------------------
// pea_control.sv
// Layer and filter group control
// ----------------------------------------------------------------------

module pea_control
  import pea_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Register file
  input  logic                 commit,
  input  logic [18:0]          layer,
  input  logic                 clear,
  output logic                 ack_toggle,

  // Banks
  input  logic                 bank_ready,
  input  logic [3:0]           bank_width_m1,
  input  logic [3:0]           bank_height_m1,
  input  logic                 drop_pulse,
  output logic                 bank_drop,
  output logic                 layer_start,

  // Load port and scheduler
  input  logic                 template_ready,
  input  logic                 table_ready,
  input  logic                 fill_complete,
  input  logic [16*LANES-1:0]  fill_map,
  output logic                 set_free,
  output logic                 layer_hold,

  // Columns and sequencer
  input  logic                 credits_full,
  input  logic [COLUMNS-1:0]   idle,
  input  logic [COLUMNS-1:0]   grp_loaded,
  output logic                 grp_start,
  output logic                 group_go,
  input  logic                 group_done,
  output logic                 layer_done,
  output logic                 columns_done,

  // Drain descriptors
  input  logic                 desc_credit,
  output logic                 desc_valid,
  output logic [3:0]           desc_group,
  output logic [8:0]           desc_positions,
  output logic                 desc_relu,
  output logic                 desc_last,
  output logic [16*LANES-1:0]  desc_map,
  output logic                 descriptors_idle,

  // Shadow settings
  output logic [3:0]           shadow_width_m1,
  output logic [3:0]           shadow_height_m1,
  output logic                 shadow_kernel3,
  output logic [3:0]           shadow_groups_m1,
  output logic [4:0]           shadow_tlen_m1,

  // Status
  output logic                 layer_busy,
  output logic [15:0]          drops,
  output logic [15:0]          layers
);

  typedef enum logic [1:0] {
    IDLE,
    GROUP_WAIT,
    GROUP_LOAD,
    BROADCAST
  } state_t;

  state_t             state;
  logic               commit_armed;
  logic [1:0]         holdoff;
  logic [1:0]         desc_credits;
  logic               launch;
  logic               geometry_match;
  logic               group_ready;
  logic               last_group;
  logic [3:0]         group;
  logic [8:0]         positions;
  logic [COLUMNS-1:0] loaded;
  logic               shadow_relu;
  logic [1:0]         full_history;

  // ==================================================================
  // Layer start
  // ==================================================================

  assign launch = (state == IDLE)
                & columns_done
                & (holdoff == 2'd0)
                & commit_armed
                & commit
                & bank_ready
                & template_ready
                & table_ready
                & fill_complete
                & (desc_credits != 2'd0);

  assign geometry_match = (bank_width_m1 == layer[3:0]) & (bank_height_m1 == layer[7:4]);

  // A template or table item that follows a complete filter set belongs to
  // a later layer, so it waits until the layer that takes the set has
  // broadcast its last word. The hold applies only with the template and
  // table loaded, so it never keeps a layer from starting, and it covers
  // the start cycle.
  assign layer_busy = state != IDLE;
  assign layer_hold = layer_busy | (fill_complete & template_ready & table_ready);

  // The columns take the new width and kernel at once, so a layer starts
  // only after every column has finished the one before. Credits return as
  // words enter the PE windows, so the idle reports count only once every
  // credit has been back for two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_history <= '0;
    end else begin
      full_history <= {full_history[0], credits_full};
    end
  end

  assign columns_done = credits_full & (&full_history) & (&idle);

  // COMMIT stays high for a few cycles after the acknowledge, so a taken
  // commit is ignored until it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_armed <= 1'b1;
    end else if (launch & geometry_match) begin
      commit_armed <= 1'b0;
    end else if (!commit) begin
      commit_armed <= 1'b1;
    end
  end

  // After a drop the bank state takes a few cycles to settle, so no new
  // start is tried until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (launch & ~geometry_match) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_drop   <= 1'b0;
      layer_start <= 1'b0;
      ack_toggle  <= 1'b0;
    end else begin
      bank_drop   <= launch & ~geometry_match;
      layer_start <= launch & geometry_match;
      if (launch & geometry_match) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_width_m1  <= '0;
      shadow_height_m1 <= '0;
      shadow_kernel3   <= 1'b0;
      shadow_relu      <= 1'b0;
      shadow_groups_m1 <= '0;
      shadow_tlen_m1   <= '0;
      positions        <= '0;
    end else if (launch & geometry_match) begin
      shadow_width_m1  <= layer[3:0];
      shadow_height_m1 <= layer[7:4];
      shadow_kernel3   <= layer[8];
      shadow_relu      <= layer[9];
      shadow_groups_m1 <= layer[13:10];
      shadow_tlen_m1   <= layer[18:14];
      positions        <= ({5'd0, layer[3:0]} + 9'd1) * ({5'd0, layer[7:4]} + 9'd1);
    end
  end

  // ==================================================================
  // Groups
  // ==================================================================

  assign last_group  = group == shadow_groups_m1;
  assign group_ready = (state == GROUP_WAIT) & fill_complete & credits_full & (desc_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (launch & geometry_match) begin
            state <= GROUP_WAIT;
            group <= '0;
          end
        end
        GROUP_WAIT: begin
          if (group_ready) begin
            state <= GROUP_LOAD;
          end
        end
        GROUP_LOAD: begin
          if (&loaded) begin
            state <= BROADCAST;
          end
        end
        default: begin
          if (group_done) begin
            if (last_group) begin
              state <= IDLE;
            end else begin
              state <= GROUP_WAIT;
              group <= group + 4'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (group_ready) begin
      loaded <= '0;
    end else begin
      loaded <= loaded | grp_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_start  <= 1'b0;
      set_free   <= 1'b0;
      group_go   <= 1'b0;
      layer_done <= 1'b0;
    end else begin
      grp_start  <= group_ready;
      set_free   <= group_ready;
      group_go   <= (state == GROUP_LOAD) & (&loaded);
      layer_done <= (state == BROADCAST) & group_done & last_group;
    end
  end

  // ==================================================================
  // Descriptors
  // ==================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= group_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (group_ready) begin
      desc_group     <= group;
      desc_positions <= positions;
      desc_relu      <= shadow_relu;
      desc_last      <= last_group;
      desc_map       <= fill_map;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_credits <= 2'(DESC_QUEUE);
    end else begin
      desc_credits <= desc_credits - {1'b0, group_ready} + {1'b0, desc_credit};
    end
  end

  assign descriptors_idle = desc_credits == 2'(DESC_QUEUE);

  // ==================================================================
  // Counters
  // ==================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drops <= '0;
    end else if (drop_pulse) begin
      drops <= drops + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layers <= '0;
    end else if (layer_start) begin
      layers <= layers + 16'd1;
    end
  end

endmodule
