# ----------------------------------------------------------------------
# ports_tile.tcl
# Port stages and channel cells of the tile
# ----------------------------------------------------------------------

# A port stage holds the flops that drive an output through at most a few
# gates, and the flops and gates that an input reaches before its first
# flop. Nothing inside the partitions or the reset synchronizers belongs
# to one.
set stage_depth 4

proc stage_member {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    return 0
  }
  if {[$master isSequential] && [$master getName] ne $::env(SCAN_FLOP)} {
    return 0
  }
  return 1
}

# Cells from a port up to and including the first flops
proc port_stage {port_name} {
  set pin [[ord::get_db_block] findBTerm $port_name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return {}
  }
  return [net_stage [$pin getNet] [expr {[$pin getIoType] eq "INPUT"}]]
}

# Cells from a net up to and including the first flops, along the signal
# when forward and against it otherwise
proc net_stage {start forward} {
  set members {}
  set queue [list [list $start 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]] || $depth > $::stage_depth} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![stage_member $inst]} {
        continue
      }
      lappend members $inst
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [list $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return $members
}

# ======================================================================
# Channel registers
# ======================================================================

# Every column has its own copy of the channel registers. A partition pin
# reaches its copy within a few gates, forward from an output and back
# from an input. Clock, reset and scan pins are left out, because their
# nets serve every partition.
set shared_pins {^(clk|rst_n|scan_.*)$}

# Stage cells of the pins on one edge of a partition (north or south),
# each with the x of the pin that it was first reached from
proc partition_stage {inst side} {
  set box [$inst getBBox]
  set keys [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [regexp $::shared_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set edges [dict create \
      north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
      east  [expr {[$box xMax] - $x}] west  [expr {$x - [$box xMin]}]]
    if {!$found || [lindex [lsort -integer -stride 2 -index 1 $edges] 0] ne $side} {
      continue
    }
    foreach member [net_stage [$iterm getNet] [$iterm isOutputSignal]] {
      if {![dict exists $keys $member]} {
        dict set keys $member $x
      }
    }
  }
  return $keys
}

# ======================================================================
# Partition zone
# ======================================================================

# Box around the partitions and the channels between them, in DBU, as
# left, right, low and high
proc partition_zone {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set left  [$core xMax]
  set right [$core xMin]
  set low   [$core yMax]
  set high  [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {pea_column pea_drain}} {
      set box [$inst getBBox]
      set left  [expr {min($left, [$box xMin])}]
      set right [expr {max($right, [$box xMax])}]
      set low   [expr {min($low, [$box yMin])}]
      set high  [expr {max($high, [$box yMax])}]
    }
  }
  return [list $left $right $low $high]
}

# Clock region of a point, given the box of partition_zone: west or east
# of the partitions, or the nearer of the north and south channels
proc clock_region {zone x y} {
  lassign $zone left right low high
  if {$x < $left} {
    return west
  } elseif {$x > $right} {
    return east
  } elseif {$y - $low < $high - $y} {
    return south
  }
  return north
}

# ======================================================================
# Cells stranded beside the partitions
# ======================================================================

# The partitions block M1 to M6, so a net that stays within their height
# and spans one of them has no horizontal path inside its bounding box.
# The global router then overflows it straight across the partition
# rather than detour through a channel above or below. Repair leaves such
# cells at mid-height in the channels between partitions, so each one
# moves to the middle of the nearer of the north and south channels, to
# be legalized there. A pin within 1 um of a partition's edge counts as
# beyond it.
proc move_stranded_cells {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  lassign [partition_zone] left right low high
  set spans  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {pea_column pea_drain}} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set north [expr {($high + [$core yMax]) / 2}]
  set south [expr {($low + [$core yMin]) / 2}]

  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $left || $x > $right || $y <= $low || $y >= $high} {
      continue
    }
    set stranded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found other_x other_y
        if {$found} {
          lappend xs $other_x
          lappend ys $other_y
        }
      }
      foreach pin [$net getBTerms] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[tcl::mathfunc::min {*}$ys] < $low + $margin || [tcl::mathfunc::max {*}$ys] > $high - $margin} {
        continue
      }
      foreach span $spans {
        lassign $span span_left span_right
        if {[tcl::mathfunc::min {*}$xs] < $span_left + $margin &&
            [tcl::mathfunc::max {*}$xs] > $span_right - $margin} {
          set stranded 1
        }
      }
    }
    if {$stranded} {
      if {$y - $low < $high - $y} {
        $inst setLocation $x $south
      } else {
        $inst setLocation $x $north
      }
      incr moved
    }
  }
  puts "Stranded cells moved to the north or south channel: $moved"
  return $moved
}
