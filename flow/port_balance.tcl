# ----------------------------------------------------------------------
# port_balance.tcl
# Clock arrivals of the port registers, evened by threshold swaps of the
# clock buffers above the late ones (sourced by vt_swap.tcl)
# ----------------------------------------------------------------------

# Sign-off holds the clock arrival of every register on a port path within
# 5% of the period of the mean arrival of all registers, at each corner
# (44.4 ps in func), an arrival being midway between its early and late
# value. The arrivals here are the late ones at SS from the routed
# parasitics, which the SDC's 5% derate sets 5% above that midpoint for
# every cell and wire alike, so distances are scaled back by 1.05. The
# target keeps 8 ps below the limit for the difference between these
# parasitics and sign-off's extraction. A late
# register gets the nearest clock buffer or inverter above it that is not
# SLVT swapped for its SLVT twin (same size and pins, so no cell moves and
# no net is routed again), one a round, up to three levels above it.

set balance_period [get_property [get_clocks clk] period]
set balance_target [expr {0.05 * $balance_period - 8.0}]

# Registers on a path from a data input or to an output, in func
proc port_registers {} {
  set registers [dict create]
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en scan_in}} {
      continue
    }
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 5000 \
                    -endpoint_path_count 1] {
      set inst [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
      if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
      }
    }
  }
  foreach port [all_outputs] {
    if {[get_full_name $port] in {scan_out}} {
      continue
    }
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 5000 \
                    -endpoint_path_count 5000 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $start] getInst]
      if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
      }
    }
  }
  return $registers
}

# Midway clock arrival of each register's clock pin at SS, in ps
proc clock_arrivals {names} {
  set arrivals [dict create]
  foreach name $names {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals $name [expr {$arrival / 1.05}]
    }
  }
  return $arrivals
}

# Every register but the memories, whose clock pins sign-off leaves out of
# the mean
proc all_register_names {} {
  set names {}
  foreach inst [all_registers -cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![[$db_inst getMaster] isBlock]} {
      lappend names [$db_inst getName]
    }
  }
  return $names
}

proc mean_of {arrivals} {
  set sum 0.0
  dict for {name arrival} $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / max(1, [dict size $arrivals])}]
}

# The first clock cell above the register, at most three levels up, that
# has an SLVT twin the flow may use
proc clock_swap_candidate {inst} {
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 3} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $name] && [regexp {_ASAP7_75t_(L|R)$} $name]} {
      set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL]]
      if {$twin ne "NULL"} {
        return [list $driver $twin]
      }
    }
    set iterm ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set iterm $term
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set_case_analysis 0 [get_ports scan_en]
set port_regs [port_registers]
set register_names [all_register_names]
set arrivals [clock_arrivals [dict keys $port_regs]]
set mean [mean_of [clock_arrivals $register_names]]
set balance_setup_start [worst max]
unset_case_analysis [get_ports scan_en]
set balance_hold_start [worst min]
set spread 0.0
dict for {name arrival} $arrivals {
  set spread [expr {max($spread, abs($arrival - $mean))}]
}
puts [format "Port registers: %d, mean arrival of all registers %.1f ps, largest distance %.1f ps, target %.1f ps" \
        [dict size $arrivals] $mean $spread $balance_target]

set clock_swaps [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set late {}
  dict for {name arrival} $arrivals {
    if {$arrival - $mean > $balance_target} {
      lappend late $name
    }
  }
  if {![llength $late]} {
    break
  }
  set round_swaps 0
  foreach name $late {
    set candidate [clock_swap_candidate [dict get $port_regs $name]]
    if {$candidate eq ""} {
      puts "Port register $name: no clock cell left to swap within three levels above it"
      continue
    }
    lassign $candidate driver twin
    if {[dict exists $clock_swaps [$driver getName]]} {
      continue
    }
    dict set clock_swaps [$driver getName] [list $driver [$driver getMaster]]
    puts [format "Port register %s at %.1f ps (mean %.1f): %s %s to %s" $name \
            [dict get $arrivals $name] $mean [$driver getName] [[$driver getMaster] getName] [$twin getName]]
    $driver swapMaster $twin
    incr round_swaps
  }
  if {!$round_swaps} {
    break
  }
  set arrivals [clock_arrivals [dict keys $port_regs]]
  set mean [mean_of [clock_arrivals $register_names]]
}

set spread 0.0
set worst_name ""
dict for {name arrival} $arrivals {
  if {abs($arrival - $mean) > $spread} {
    set spread [expr {abs($arrival - $mean)}]
    set worst_name $name
  }
}
set_case_analysis 0 [get_ports scan_en]
set balance_setup [worst max]
unset_case_analysis [get_ports scan_en]
set balance_hold [worst min]
puts [format "Port balance: %d clock cells swapped, largest distance %.1f ps (%s), setup %.1f ps, hold %.1f ps" \
        [dict size $clock_swaps] $spread $worst_name $balance_setup $balance_hold]

# The swaps are undone where they cost setup or hold below zero and below
# the values they started from.
if {($balance_hold < min(0.0, $balance_hold_start)) || ($balance_setup < min(0.0, $balance_setup_start))} {
  dict for {name entry} $clock_swaps {
    lassign $entry inst master
    $inst swapMaster $master
  }
  puts "Port balance undone, as setup or hold fell below zero and its entry value"
  set clock_swaps [dict create]
}
dict for {name entry} $clock_swaps {
  lappend swapped $name
}
