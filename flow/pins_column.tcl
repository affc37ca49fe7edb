# ----------------------------------------------------------------------
# pins_column.tcl
# Column pins by edge
# ----------------------------------------------------------------------

# Row and weight buses come down from the north channel. The template bus
# comes up from the south channel, and the result bus and scan leave into
# it: the north channel has no tracks left for the template broadcast
# beside the row and weight buses of four columns.
set north [get_ports {clk rst_n cfg_* grp_* wt_* row_* perf_* idle}]
set south [get_ports {tpl_* res_* scan_*}]

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
