// ----------------------------------------------------------------------
// pea_axil_regs.sv
// AXI4-Lite slave and register file
// ----------------------------------------------------------------------

module pea_axil_regs
  import pea_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // AXI4-Lite slave
  input  logic [7:0]           s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [7:0]           s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  // Settings to the core
  input  logic                 core_running,
  input  logic                 ack_toggle,
  output logic                 commit,
  output logic [18:0]          layer,
  output logic                 clear,

  // Core status
  input  logic [7:0]           status,
  input  logic [15:0]          drops,
  input  logic [31:0]          perf_cycles,
  input  logic [31:0]          perf_macs,
  input  logic [31:0]          perf_starve,
  input  logic [31:0]          perf_offer,
  input  logic [31:0]          perf_quad,
  input  logic [63:0]          counts,
  input  logic [2*GROUP-1:0]   fmap,
  input  logic [63:0]          deal,
  input  logic [15:0]          deal_present,
  input  logic [127:0]         rowlast,
  input  logic [15:0]          layers
);

  logic        write_ready;
  logic        write_response;
  logic        write_fire;
  logic [5:0]  write_address;
  logic [18:0] write_data;
  logic [2:0]  write_strobe;
  logic        read_ready;
  logic        read_response;
  logic        read_fire;
  logic [5:0]  read_address;
  logic [31:0] read_value;
  logic        ack_seen;
  logic        acknowledged;
  logic        control_write;
  logic        layer_write;

  // ==================================================================
  // Write channel
  // ==================================================================

  // Ready is raised one cycle after both valids are seen, so no port
  // input reaches an output or a register enable in the same cycle. The
  // address and data are taken in that first cycle, because AXI holds
  // them stable until the handshake.
  assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_response & s_axil_awvalid & s_axil_wvalid;
      if (write_fire) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!write_ready) begin
      write_address <= s_axil_awaddr[7:2];
      write_data    <= s_axil_wdata[18:0];
      write_strobe  <= s_axil_wstrb[2:0];
    end
  end

  assign control_write = write_fire & (write_address == REG_CTRL[7:2]) & write_strobe[0];
  assign layer_write   = write_fire & (write_address == REG_LAYER[7:2]);

  // ==================================================================
  // Settings
  // ==================================================================

  // Every toggle from the core is seen for exactly one cycle. A core reset
  // returns the toggle to 0, which is not an acknowledge.
  assign acknowledged = core_running & (ack_toggle != ack_seen);

  always_ff @(posedge clk) begin
    ack_seen <= ack_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
      clear  <= 1'b0;
    end else begin
      if (acknowledged) begin
        commit <= 1'b0;
      end else if (control_write & write_data[0]) begin
        commit <= 1'b1;
      end
      clear <= control_write & write_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer <= '0;
    end else if (layer_write) begin
      if (write_strobe[0]) begin
        layer[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        layer[15:8] <= write_data[15:8];
      end
      if (write_strobe[2]) begin
        layer[18:16] <= write_data[18:16];
      end
    end
  end

  // ==================================================================
  // Read channel
  // ==================================================================

  assign read_fire = read_ready & s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready    <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= ~read_ready & ~read_response & s_axil_arvalid;
      if (read_fire) begin
        read_response <= 1'b1;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_ready) begin
      read_address <= s_axil_araddr[7:2];
    end
  end

  // Register map
  always_comb begin
    read_value = '0;
    case ({read_address, 2'b00})
      REG_CTRL:               read_value[0] = commit;
      REG_LAYER:              read_value[18:0] = layer;
      REG_STATUS:             read_value[7:0] = status;
      REG_DROPS:              read_value[15:0] = drops;
      REG_PERF_CYCLES:        read_value = perf_cycles;
      REG_PERF_MACS:          read_value = perf_macs;
      REG_PERF_STARVE:        read_value = perf_starve;
      REG_PERF_OFFER:         read_value = perf_offer;
      REG_PERF_QUAD:          read_value = perf_quad;
      REG_COUNT0:             read_value[15:0] = counts[15:0];
      REG_COUNT0 + 8'h04:     read_value[15:0] = counts[31:16];
      REG_COUNT0 + 8'h08:     read_value[15:0] = counts[47:32];
      REG_COUNT0 + 8'h0C:     read_value[15:0] = counts[63:48];
      REG_FMAP:               read_value[2*GROUP-1:0] = fmap;
      REG_DEAL0:              read_value[19:0] = {deal_present[3:0], deal[15:0]};
      REG_DEAL0 + 8'h04:      read_value[19:0] = {deal_present[7:4], deal[31:16]};
      REG_DEAL0 + 8'h08:      read_value[19:0] = {deal_present[11:8], deal[47:32]};
      REG_DEAL0 + 8'h0C:      read_value[19:0] = {deal_present[15:12], deal[63:48]};
      REG_ROWLAST0:           read_value = rowlast[31:0];
      REG_ROWLAST0 + 8'h04:   read_value = rowlast[63:32];
      REG_ROWLAST0 + 8'h08:   read_value = rowlast[95:64];
      REG_ROWLAST0 + 8'h0C:   read_value = rowlast[127:96];
      REG_LAYERS:             read_value[15:0] = layers;
      REG_ID:                 read_value = TILE_ID;
      default:                read_value = '0;
    endcase
  end

  // The value is taken at the address handshake, so a write landing on the
  // same edge is not seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
    end else if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

  // ==================================================================
  // Port outputs
  // ==================================================================

  // Handshake outputs drop as soon as the reset is asserted, ahead of the
  // next edge that clears their flops.
  assign s_axil_awready = write_ready & rst_n;
  assign s_axil_wready  = write_ready & rst_n;
  assign s_axil_bvalid  = write_response & rst_n;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_arready = read_ready & rst_n;
  assign s_axil_rvalid  = read_response & rst_n;
  assign s_axil_rresp   = 2'b00;

endmodule
