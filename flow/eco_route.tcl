# ----------------------------------------------------------------------
# eco_route.tcl
# Detailed route of the nets that the repair stage touched
# ----------------------------------------------------------------------

set stage_input eco_placed.odb
source $::env(FLOW_DIR)/load.tcl

set reports $level_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# The router keeps the wires that the repair stage left and routes the
# rest along the incremental global route's guides, which the database
# holds.
#
# A pin of a net that was not touched can still come out without access
# points (DRT-1231), and the router then stops at the end of its first
# pass. The wires of its net are removed and the route is run again, at
# most five times.
#
# With no net left without wires, the repair changed nothing and the
# routed database stands as it is.
source $::env(FLOW_DIR)/route_checks.tcl
set attempt 0
if {![catch {check_wires $block ""}]} {
  puts "Repair stage changed no net: no detailed route"
  set attempt -1
}
while {$attempt >= 0 && [catch {tee -variable route_messages [list detailed_route \
         -output_drc $reports/eco_drc.rpt -output_maze $level_dir/logs/eco_maze.log \
         -drc_report_iter_step 10 -verbose 1]} failure]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_messages]
  incr attempt
  if {![llength $pins] || $attempt > 5} {
    error "detailed route failed: $failure"
  }
  set destroyed 0
  foreach {match pin} $pins {
    set net [[$block findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access;\
        $destroyed more wires removed"
}

check_wires $block ""
check_antennas -report_file $reports/eco_antennas.rpt
report_design_area

write_db $level_dir/eco.odb
