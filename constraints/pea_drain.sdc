# ----------------------------------------------------------------------
# pea_drain.sdc
# Drain partition constraints, func and shift modes
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF. SIGNOFF_MODE picks the mode (func by
# default). The flow reads the value "flow", which is func with scan_en left
# free, so that placement and hold repair also see the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "pea_drain.sdc: unknown mode $mode"
}

# ======================================================================
# Clock
# ======================================================================

if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 888.8
}

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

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

# The scale store and staging banks have typical views only, so their
# delays get twice the cell derate and their setup times grow by the same
# 10%. Hold times keep the view's value, because an early factor below one
# would shrink them.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_check $typical_only

# ======================================================================
# Drivers and loads
# ======================================================================

# The timing views are written with TIMING_VIEWS=1, which leaves the clock
# port undriven, because write_timing_model would add the driver's delay to
# every arc of the view.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

set_load 10.0 [all_outputs]

# ======================================================================
# Port budgets
# ======================================================================

# Every input but out_tready is registered at its pin and fed from a channel
# register of the top, and every output runs from a register at its pin to
# a channel register. The top's share of such a path is the channel
# register's clock to output (78 ps), about 80 um of buffered route along
# the edge and across the 12 um channel (90 ps, an estimate), the 5% derate
# and 30 ps of register spread between the levels: 168 * 1.05 + 30 = 206 ps.
# It is given 300 ps, and the partition keeps 888.8 - 27 - 300 = 561.8 ps.
# out_tready comes from a register in the east strip beside its pin, so it
# fits the same share although the drain does not register it.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set boundary_delay 300.0

# Reset
set_input_delay  {*}$core_clock -max $boundary_delay [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0.0             [get_ports rst_n]

# Group descriptors
set descriptor_inputs [get_ports {desc_valid desc_group desc_positions desc_relu desc_last desc_map}]
set_input_delay  {*}$core_clock -max $boundary_delay $descriptor_inputs
set_input_delay  {*}$core_clock -min 0.0             $descriptor_inputs
set_output_delay {*}$core_clock -max $boundary_delay [get_ports desc_credit]
set_output_delay {*}$core_clock -min 0.0             [get_ports desc_credit]

# Scale store writes
set scale_inputs [get_ports {sb_wr_valid sb_wr_addr sb_wr_data}]
set_input_delay  {*}$core_clock -max $boundary_delay $scale_inputs
set_input_delay  {*}$core_clock -min 0.0             $scale_inputs
set_output_delay {*}$core_clock -max $boundary_delay [get_ports sb_wr_credit]
set_output_delay {*}$core_clock -min 0.0             [get_ports sb_wr_credit]

# Result buses
set result_inputs [get_ports {res_valid res_sum res_lane res_pos}]
set_input_delay  {*}$core_clock -max $boundary_delay $result_inputs
set_input_delay  {*}$core_clock -min 0.0             $result_inputs
set_output_delay {*}$core_clock -max $boundary_delay [get_ports res_credit]
set_output_delay {*}$core_clock -min 0.0             [get_ports res_credit]

# Output lines
set line_outputs [get_ports {out_tvalid out_tdata out_tuser out_tlast}]
set_output_delay {*}$core_clock -max $boundary_delay $line_outputs
set_output_delay {*}$core_clock -min 0.0             $line_outputs
set_input_delay  {*}$core_clock -max $boundary_delay [get_ports out_tready]
set_input_delay  {*}$core_clock -min 0.0             [get_ports out_tready]

# Status
set status_outputs [get_ports {perf_offer perf_quad}]
set_output_delay {*}$core_clock -max $boundary_delay $status_outputs
set_output_delay {*}$core_clock -min 0.0             $status_outputs

# Scan
# The chains run straight from the tile's south pins, so in shift the
# tester's 3000 ps grows by the top's route of up to about 200 um (200 ps).
if {$mode eq "shift"} {
  set scan_delay 3200.0
} else {
  set scan_delay $boundary_delay
}
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay  {*}$core_clock -max $scan_delay $scan_inputs
set_input_delay  {*}$core_clock -min 0.0         $scan_inputs
set_output_delay {*}$core_clock -max $scan_delay [get_ports scan_out]
set_output_delay {*}$core_clock -min 0.0         [get_ports scan_out]
