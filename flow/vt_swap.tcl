# ----------------------------------------------------------------------
# vt_swap.tcl
# Setup repair by threshold swap on the routed database
# ----------------------------------------------------------------------

set ::env(CORNERS) {ss ff}
set ::clock_tree_built 1
set stage_input routed.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set reports $level_dir/reports
set block [ord::get_db_block]

foreach view_corner $corners {
  read_spef -corner $view_corner $level_dir/routed.spef
}
set_propagated_clock [all_clocks]

# An LVT cell and its SLVT twin share their size and pins and differ only
# in the threshold implant, so a swap needs no new placement or wiring.
# Setup is read in func and hold with scan_en free, so that shift paths
# through a swapped cell are covered.
set setup_target 10.0
set swapped {}

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc swap_candidate {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || ![string match *_ASAP7_75t_L $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin_name [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin_name]} {
      return ""
    }
  }
  return [[ord::get_db] findMaster $twin_name]
}

set_case_analysis 0 [get_ports scan_en]
set setup_start [worst max]
unset_case_analysis [get_ports scan_en]
set hold_start [worst min]
puts [format "Entry: setup %.1f ps in func, hold %.1f ps with scan_en free" $setup_start $hold_start]

# ======================================================================
# Swap rounds
# ======================================================================

for {set round 1} {$round <= 8} {incr round} {
  set_case_analysis 0 [get_ports scan_en]
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
               -slack_max $setup_target]
  set round_swaps {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst eq "NULL" || [dict exists $round_swaps [$inst getName]]} {
        continue
      }
      set twin [swap_candidate $inst]
      if {$twin ne "" && $twin ne "NULL"} {
        dict set round_swaps [$inst getName] [list $inst [$inst getMaster]]
        $inst swapMaster $twin
      }
    }
  }
  set setup_now [worst max]
  unset_case_analysis [get_ports scan_en]
  set hold_now [worst min]
  puts [format "Round %d: %d cells swapped, setup %.1f ps, hold %.1f ps" \
          $round [dict size $round_swaps] $setup_now $hold_now]
  if {$hold_now < min(0.0, $hold_start)} {
    dict for {name entry} $round_swaps {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts "Round $round undone, as hold fell below its entry value"
    break
  }
  dict for {name entry} $round_swaps {
    lappend swapped $name
  }
  if {![dict size $round_swaps] || $setup_now >= $setup_target} {
    break
  }
}
source $::env(FLOW_DIR)/port_balance.tcl
puts "Cells swapped to SLVT: [llength $swapped]"

set handle [open $reports/vt_swap.txt w]
puts $handle [join [lsort $swapped] \n]
close $handle

set_case_analysis 0 [get_ports scan_en]
report_timing_summary $reports/vt_swap_slack.rpt
unset_case_analysis [get_ports scan_en]

write_db $level_dir/swapped.odb
