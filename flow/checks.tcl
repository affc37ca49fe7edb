# ----------------------------------------------------------------------
# checks.tcl
# Constraint, macro and supply checks before placement
# ----------------------------------------------------------------------

set failures {}

# ======================================================================
# Constraints
# ======================================================================

# Every object that the SDC names must exist.
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

# No register may lack a clock, and no loop or bad generated clock may remain.
tee -variable setup_messages -quiet {
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
}
puts $setup_messages
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning} $line]} {
    lappend failures "timing: $line"
  }
}

# Every output and register input must have a setup check. check_setup
# counts a lone -min delay as a constraint, so the slack itself is read. A
# pin that a tie cell holds, or an output of a partition view with no arc
# (a constant inside it), has nothing to check. Flop scan inputs and a
# partition's scan_en, which func holds at 0, are timed in shift.
proc held_constant {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength [get_timing_edges -to $pin]]} {
        return 1
      }
    }
  }
  return 0
}

set block     [ord::get_db_block]
set unchecked {}
foreach port [all_outputs] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {[get_property $port slack_max] > 1e20 && ![held_constant $net]} {
    lappend unchecked [get_full_name $port]
  }
}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] in {SI SE scan_en}} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[get_property $pin slack_max] > 1e20 && ![held_constant $net]} {
    lappend unchecked [get_full_name $pin]
  }
}
if {[llength $unchecked]} {
  lappend failures "timing: [llength $unchecked] endpoints have no setup check, first [lrange $unchecked 0 4]"
}

# ======================================================================
# Macros
# ======================================================================

set core      [$block getCoreArea]
set grid      [[[ord::get_db] getTech] getManufacturingGrid]
set upright   {R0 MY MX R180}
set macros    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro: $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni $upright} {
    lappend failures "macro: $name is turned [$inst getOrient], so its M4 pins leave the track direction"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# ======================================================================
# Supplies
# ======================================================================

# Every supply pin must sit on the net of its kind.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr floating
      if {$floating <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$floating > 10} {
  lappend failures "supply: [expr {$floating - 10}] more supply pins are not connected"
}

# Cells join the rails only once placed, so here the grid itself is checked.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# ======================================================================
# Verdict
# ======================================================================

foreach failure $failures {
  puts "CHECK FAILED $failure"
}
if {[llength $failures]} {
  error "[llength $failures] placement checks failed"
}
puts "Placement checks passed: constraints, endpoints, [llength $macros] macros, supplies"
