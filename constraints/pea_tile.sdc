# ----------------------------------------------------------------------
# pea_tile.sdc
# Tile top-level constraints, func and shift modes
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF. SIGNOFF_MODE picks the mode (func by
# default). The flow reads the value "flow", which is func with scan_en left
# free, so that placement and hold repair also see the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "pea_tile.sdc: unknown mode $mode"
}

# ======================================================================
# Clocks
# ======================================================================

if {$mode eq "shift"} {
  set core_period 10000.0
  set axil_period 10000.0
} else {
  set core_period 888.8
  set axil_period 1777.6
}

create_clock -name clk -period $core_period [get_ports clk]

# axil_clk is clk divided by two outside the tile and rises with every second
# clk edge, so both clocks are timed together from edge 0.
create_clock -name axil_clk -period $axil_period \
  -waveform [list 0.0 [expr {$axil_period / 2.0}]] [get_ports axil_clk]

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# Pin skew between the clocks
# The chip may deliver axil_clk up to 60 ps ahead of or behind clk at the
# tile's pins, because its divider sits outside the tile. Paths between the
# two clocks, in both directions, take that skew on top of the uncertainty.
set clock_pin_skew 60.0
foreach {from to} {clk axil_clk axil_clk clk} {
  set_clock_uncertainty -setup [expr {27.0 + $clock_pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold  [expr {8.0 + $clock_pin_skew}]  -from [get_clocks $from] -to [get_clocks $to]
}

# ======================================================================
# Mode
# ======================================================================

# scan_en selects the mode: 0 keeps scan flops and clock gates functional,
# 1 shifts the chains with every clock gate open.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ======================================================================
# Variation
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the cell
# derate and their setup times grow by the same 10%. Hold times keep the
# view's value, because an early factor below one would shrink them.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_check $typical_only

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set abutted_outputs [get_ports {west_tready east_pass_tdata east_pass_tvalid east_pass_tlast east_pass_tuser
                                east_res_tdata east_res_tuser east_res_tvalid east_res_tlast}]
set axil_outputs    [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid
                                s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid}]
set_load 4.0  $abutted_outputs
set_load 10.0 [get_ports load_tready]
set_load 10.0 $axil_outputs
set_load 10.0 [get_ports scan_out]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival axil_clk]

# Abutted tiles
# Each tile keeps its own side of a west or east path within 355 ps, so the
# neighbour's share is the rest of the cycle: 888.8 - 27 - 355 = 506.8 ps.
set abutted_inputs [get_ports {west_tdata west_tvalid west_tlast west_tuser east_pass_tready east_res_tready}]
set_input_delay  {*}$core_clock -max 506.8 $abutted_inputs
set_input_delay  {*}$core_clock -min 0.0   $abutted_inputs
set_output_delay {*}$core_clock -max 506.8 $abutted_outputs
set_output_delay {*}$core_clock -min 0.0   $abutted_outputs

# Load port
set load_inputs [get_ports {load_tdata load_tdest load_tvalid load_tlast load_tuser}]
set_input_delay  {*}$core_clock -max 490.0 $load_inputs
set_input_delay  {*}$core_clock -min 0.0   $load_inputs
set_output_delay {*}$core_clock -max 445.0 [get_ports load_tready]
set_output_delay {*}$core_clock -min 0.0   [get_ports load_tready]

# Register port
set axil_inputs [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid
                            s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]
set_input_delay  {*}$axil_clock -max 890.0 $axil_inputs
set_input_delay  {*}$axil_clock -min 0.0   $axil_inputs
set_output_delay {*}$axil_clock -max 890.0 $axil_outputs
set_output_delay {*}$axil_clock -min 0.0   $axil_outputs

# Scan
# Chain 11 runs in the axil_clk domain and the other eleven in clk. The
# tester's 3000 ps applies in shift. In func the idle ports keep the
# tile's default budget of 355 ps.
if {$mode eq "shift"} {
  set scan_delay 3000.0
} else {
  set scan_delay 355.0
}
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core_clock -max $scan_delay $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0         $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0         $core_scan_outputs
set_input_delay  {*}$axil_clock -max $scan_delay [get_ports {scan_in[11]}]
set_input_delay  {*}$axil_clock -min 0.0         [get_ports {scan_in[11]}]
set_output_delay {*}$axil_clock -max $scan_delay [get_ports {scan_out[11]}]
set_output_delay {*}$axil_clock -min 0.0         [get_ports {scan_out[11]}]

# ======================================================================
# Asynchronous resets
# ======================================================================

# rst_n and axil_rst_n reach only the reset synchronizers. Their release is
# asynchronous to both clocks and is resolved by the two flops, so the path
# is bounded to one core period from the pin and has no removal check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
