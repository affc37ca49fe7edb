# ----------------------------------------------------------------------
# eco_tile.tcl
# Tile repair stage on the routed database: slew, setup and hold from
# extracted parasitics, with the port budgets counted from the register
# nearest the mean clock arrival of the routed tree; legalization of the
# new and resized cells only and an incremental global route of the nets
# they touch (eco_route.tcl routes them in detail)
# ----------------------------------------------------------------------

set ::env(SIGNOFF_MODE) flow
set ::env(CORNERS) {ss ff}
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. Chosen before the
# parasitics, it was a register 75 ps after the mean of the routed tree
# (run 17), so the constraints are read without it here and again after
# the parasitics.
set ::clock_tree_built 0
set stage_input routed.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set reports $level_dir/reports
file mkdir $reports
set block [ord::get_db_block]

foreach view_corner $corners {
  read_spef -corner $view_corner $level_dir/routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set ::stage_start [clock seconds]
proc stamp {step} {
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  puts [format "Stage time %.1f min: %s" $minutes $step]
}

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

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                        [$inst getOrient] [$inst getPlacementStatus]]
}

# The pins of each signal net
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_pins [$net getName] [net_signature $net]
  }
}

# ======================================================================
# Repair
# ======================================================================

# The layer adjustments of the global route stage, so that the incremental
# route keeps the guides of the untouched nets.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.02
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.02
global_route -start_incremental

# Slew with scan_en free, as a constant net has no slew. Setup and hold in
# func, in the order of the global route stage: setup, hold with setup
# kept, setup again. Sign-off limits the slew at every pin to 320 ps; the
# repair aims 20% below it, as the wires that new buffers split are
# estimated, not extracted, until the final stage.
repair_design -slew_margin 20 -cap_margin 10
stamp "slew repaired"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
stamp "setup repaired"
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
stamp "hold repaired"
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
stamp "setup repaired again"
unset_case_analysis [get_ports scan_en]

# ======================================================================
# Hold on short branches
# ======================================================================

# The ready inputs of the east ports reach each register of their output
# stages twice: through the wide ready tree, which sets setup, and through
# a short inverted branch into the other input of the register's
# multiplexer, which sets hold. repair_timing -hold left them 38 ps short
# at FF (run 17), as the delay it would add sat on the shared part of the
# paths. Here a delay cell goes in front of the nearest pin of the hold
# path whose setup slack at SS can take it, which is on the short branch,
# so the setup path keeps its delay. Hold is read with scan_en free, so
# that shift paths are repaired too, and setup in the same session: a pin
# that only shift paths cross is timed at the functional clock there, so
# its room is smaller than in shift, never larger.
#
# Delays of the delay cells at a light load, in ps at FF and SS, as
# estimates; a round that leaves an endpoint short adds another.
set delay_cells {
  HB1xp67_ASAP7_75t_L  12  24
  HB2xp67_ASAP7_75t_L  20  42
  HB3xp67_ASAP7_75t_L  28  60
  HB4xp67_ASAP7_75t_L  40  88
}
set hold_target 5.0
set setup_keep  10.0
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# The pin slack at SS, in ps, of the worst setup path through a pin
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

set branch_cells 0
set short {}
for {set round 1} {$round <= 4} {incr round} {
  set short [dict create]
  foreach scene {ff ss} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $hold_target] {
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      set endpoint [lindex $pins end]
      if {![dict exists $short $endpoint]} {
        dict set short $endpoint [list $scene [expr {$hold_target - [get_property $path slack]}] $pins]
      }
    }
  }
  if {![dict size $short]} {
    break
  }
  set inserted 0
  set blocked 0
  dict for {endpoint entry} $short {
    lassign $entry scene deficit pins
    set column [expr {$scene eq "ff" ? 1 : 2}]
    set done 0
    # The input pins of the path from its endpoint back, the port itself
    # left out
    for {set i [expr {[llength $pins] - 1}]} {$i >= 1 && !$done} {incr i -1} {
      set pin [get_pins -quiet [lindex $pins $i]]
      if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
        continue
      }
      set room [expr {[setup_slack $pin] - $setup_keep}]
      set choice ""
      foreach {cell ff_delay ss_delay} $delay_cells {
        if {$ss_delay > $room} {
          break
        }
        set choice $cell
        if {[lindex [list 0 $ff_delay $ss_delay] $column] >= $deficit} {
          break
        }
      }
      if {$choice eq ""} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [$db_pin getAvgXY] found x y
      if {!$found} {
        lassign [[$db_pin getInst] getLocation] x y
      }
      insert_buffer -buffer_cell [lindex [get_lib_cells */$choice] 0] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_branch
      incr inserted
      set done 1
    }
    if {!$done} {
      incr blocked
    }
  }
  incr branch_cells $inserted
  puts [format "Branch hold round %d: %d paths short, %d delay cells, %d paths without setup room" \
          $round [dict size $short] $inserted $blocked]
  report_timing_summary
  if {!$inserted} {
    break
  }
}
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
puts "Delay cells on short branches: $branch_cells"
stamp "short branches delayed"
report_entry repaired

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
# A removed buffer joins its two nets, and a pin swap moves nets between
# the pins of a cell that stays as it was, so every net whose pins differ
# from those it had is routed again too.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [net_signature $net]} {
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Repair: $new_cells new cells, $changed_cells resized or moved, $removed_cells removed;\
      [dict size $touched] nets touched, $destroyed wires removed"

global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
stamp "incremental route ended"
write_db $level_dir/eco_placed.odb
