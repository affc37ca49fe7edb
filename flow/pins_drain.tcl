# ----------------------------------------------------------------------
# pins_drain.tcl
# Drain pins by edge
# ----------------------------------------------------------------------

# Results arrive along the south channel and leave the east edge at
# mid-height toward the east strip. Descriptors, scale words and status
# share the north channel with the column buses.
set north [get_ports {clk rst_n desc_* sb_wr_* perf_*}]
set south [get_ports {res_* scan_*}]
set east  [get_ports {out_*}]

set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set reach   20.0
set low     [expr {$die_top / 2.0 - $reach}]
set high    [expr {$die_top / 2.0 + $reach}]

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $east  -region right:$low-$high

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
