# ----------------------------------------------------------------------
# pea_column.sdc
# PE column partition constraints, func and shift modes
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF. SIGNOFF_MODE picks the mode (func by
# default). The flow reads the value "flow", which is func with scan_en left
# free, so that placement and hold repair also see the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "pea_column.sdc: unknown mode $mode"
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

# scan_en selects the mode: 0 keeps scan flops and the clock gate
# functional, 1 shifts the chains with the clock gate open.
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

# The weight stores and partial-sum buffers have typical views only, so
# their delays get twice the cell derate and their setup times grow by the
# same 10%. Hold times keep the view's value, because an early factor below
# one would shrink them.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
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

# Every input is registered at its pin and fed from a channel register of
# the top, and every output runs from a register at its pin to a channel
# register. The top's share of such a path is the channel register's
# clock to output (78 ps), about 80 um of buffered route along the edge and
# across the 12 um channel (90 ps, an estimate), the 5% derate and 30 ps of
# register spread between the levels: 168 * 1.05 + 30 = 206 ps. It is given
# 300 ps, and the partition keeps 888.8 - 27 - 300 = 561.8 ps.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set boundary_delay 300.0

# Reset and layer settings
set control_inputs [get_ports {rst_n cfg_kernel3 cfg_width_m1 grp_start}]
set_input_delay  {*}$core_clock -max $boundary_delay $control_inputs
set_input_delay  {*}$core_clock -min 0.0             $control_inputs
set_output_delay {*}$core_clock -max $boundary_delay [get_ports grp_loaded]
set_output_delay {*}$core_clock -min 0.0             [get_ports grp_loaded]

# Weight stores
set weight_inputs [get_ports {wt_wr_valid wt_wr_addr wt_wr_data}]
set_input_delay  {*}$core_clock -max $boundary_delay $weight_inputs
set_input_delay  {*}$core_clock -min 0.0             $weight_inputs

# Template broadcast
set template_inputs [get_ports {tpl_valid tpl_word tpl_end}]
set_input_delay  {*}$core_clock -max $boundary_delay $template_inputs
set_input_delay  {*}$core_clock -min 0.0             $template_inputs
set_output_delay {*}$core_clock -max $boundary_delay [get_ports tpl_credit]
set_output_delay {*}$core_clock -min 0.0             [get_ports tpl_credit]

# Row buses
set row_inputs [get_ports {row_valid row_data row_bitmap row_first row_y row_null}]
set_input_delay  {*}$core_clock -max $boundary_delay $row_inputs
set_input_delay  {*}$core_clock -min 0.0             $row_inputs
set_output_delay {*}$core_clock -max $boundary_delay [get_ports row_credit]
set_output_delay {*}$core_clock -min 0.0             [get_ports row_credit]

# Result bus
set result_outputs [get_ports {res_valid res_sum res_lane res_pos}]
set_output_delay {*}$core_clock -max $boundary_delay $result_outputs
set_output_delay {*}$core_clock -min 0.0             $result_outputs
set_input_delay  {*}$core_clock -max $boundary_delay [get_ports res_credit]
set_input_delay  {*}$core_clock -min 0.0             [get_ports res_credit]

# Status
set status_outputs [get_ports {perf_issue perf_starve idle}]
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
