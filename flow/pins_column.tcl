# ----------------------------------------------------------------------
# pins_column.tcl
# Column pins by edge
# ----------------------------------------------------------------------

# Row, template and weight buses come down from the north channel, and the
# result bus and scan leave into the south channel.
set north [get_ports {clk rst_n cfg_* grp_* wt_* tpl_* row_* perf_* idle}]
set south [get_ports {res_* scan_*}]

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
