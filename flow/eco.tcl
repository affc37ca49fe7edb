# ----------------------------------------------------------------------
# eco.tcl
# Repair stage on the routed database: slew and hold from extracted
# parasitics, legalization of the new and resized cells only, and an
# incremental global route of the nets they touch (eco_route.tcl routes
# them in detail)
# ----------------------------------------------------------------------

set ::env(SIGNOFF_MODE) flow
set ::env(CORNERS) {ss ff}
set ::clock_tree_built 1
set stage_input routed.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set reports $level_dir/reports
file mkdir $reports
set block [ord::get_db_block]

foreach view_corner $corners {
  read_spef -corner $view_corner $level_dir/routed.spef
}
set_propagated_clock [all_clocks]

# Sign-off limits the slew at every pin to 320 ps at each corner. The
# repair aims 20% below it, as the wires that the new buffers split are
# estimated, not extracted, until the final stage.
set slew_margin 20

proc report_entry {tag} {
  global reports
  puts "Slack $tag, flow (scan_en free)"
  report_timing_summary $reports/eco_${tag}_flow_slack.rpt
  set_case_analysis 0 [get_ports scan_en]
  puts "Slack $tag, func"
  report_timing_summary $reports/eco_${tag}_slack.rpt
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_${tag}_electrical.rpt
  set handle [open $reports/eco_${tag}_electrical.rpt]
  set violators [regexp -all {VIOLATED} [read $handle]]
  close $handle
  puts "Slew and capacitance violators $tag: $violators"
}
report_entry entry

# ======================================================================
# Cells before the repair
# ======================================================================

# Name, master, place and status of every cell, so that only new and
# resized cells move and only their nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                        [$inst getOrient] [$inst getPlacementStatus]]
}

# ======================================================================
# Repair
# ======================================================================

# The same layer adjustments as the global route stage, so that the
# incremental route keeps the guides of the untouched nets.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20
global_route -start_incremental

# Slew with scan_en free, as a constant net has no slew; hold with scan_en
# free, so that shift paths are repaired too.
repair_design -slew_margin $slew_margin -cap_margin 10
hold_repair

# Cells that kept their master are locked while the rest are legalized.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
}
detailed_placement -max_displacement {60 60}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires and are routed
# again.
set touched {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } else {
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] \
          && $orient eq [$inst getOrient]} {
      continue
    }
    incr changed_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed_cells 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
# The router then stopped with DRT-1231 on a pin of a net that was not
# touched: on scan enable pins in all five stops (three pins), 10 um and
# more from the nearest new cell, and each attempt costs up to a first
# pass of the whole block. Removing the wires of every cell within 1 um of
# a new cell (5,480 wires) did not prevent the stops and made the route
# long. The nets of every scan enable pin lose their wires here instead
# (324 nets), and eco_route.tcl still removes the wires of any other net
# that stops it.
#
# A repair that changed no cell leaves every wire in place, and the
# detailed route stage then has nothing to route.
set repaired_nets [dict size $touched]
if {$repaired_nets > 0} {
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && $enable ne "" && [$enable getNet] ne "NULL"} {
      dict set touched [[$enable getNet] getName] [$enable getNet]
    }
  }
}
proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set destroyed [destroy_wires [dict values $touched]]
puts "Repair: $new_cells new cells, $changed_cells resized or moved, $removed_cells removed;\
      $repaired_nets nets touched, [expr {[dict size $touched] - $repaired_nets}] more scan enable\
      nets, $destroyed wires removed"

global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
write_db $level_dir/eco_placed.odb

