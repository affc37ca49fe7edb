# ----------------------------------------------------------------------
# place_tile.tcl
# Tile placement with port stages packed at their pins
# ----------------------------------------------------------------------

set stage_input grid.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ======================================================================
# Port stages
# ======================================================================

# A stage between a flop and its pin lies on a chain whose wire length
# does not depend on where the flop sits, so the placer left output
# flops far from their pins.
source $::env(FLOW_DIR)/ports_tile.tcl

proc pin_span {patterns} {
  set low  1e12
  set high -1e12
  foreach pin [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$pin getName]]} {
        set box [$pin getBBox]
        set low  [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
        set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
      }
    }
  }
  return [list $low $high]
}

proc cell_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# ======================================================================
# Stage placement
# ======================================================================

# Each port stage is packed against its own edge into the rows nearest
# its pins. The east strip lies between the drain's keep-out and the core
# edge. The packed cells are held in place through global placement, so
# that the logic they talk to is pulled to them. A cell claimed by an
# earlier stage stays with it.
set stage_fill 0.5
set west_width 20.0

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set strip_left  $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pea_drain"} {
    set strip_left [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + 2.0}]
  }
}

# Height of the port pin that each stage cell was first reached from
proc stage_keys {patterns} {
  set keys [dict create]
  foreach pin [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$pin getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [port_stage [$pin getName]] {
      if {![dict exists $keys $inst]} {
        dict set keys $inst $y
      }
    }
  }
  return $keys
}

# Rows inside a box, each with the stretches that placed cells take
proc box_rows {left right bottom top} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst isPlaced] && [$other xMin] < $right && [$other xMax] > $left &&
        [$other yMin] < $top && [$other yMax] > $bottom} {
      lappend placed $other
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site  [[$row getSite] getWidth]
    set start [expr {max($left, [$box xMin])}]
    set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
    set end   [expr {min($right, [$box xMax])}]
    set taken {}
    foreach other $placed {
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] &&
          [$other xMin] < $end && [$other xMax] > $start} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    lappend rows [list $row [$box yMin] $start $end $site [lsort -integer -index 0 $taken]]
  }
  return [lsort -integer -index 1 $rows]
}

# The rows nearest the middle of the pins are taken until their free
# length holds the cells at the fill, and each cell is followed by a gap
# that brings its row to that fill. A stage along a vertical edge fills
# its rows one after another from the south, and one along a horizontal
# edge fills them side by side from the west, so that each cell keeps
# the order of its pin in both cases.
proc pack_stage {name members left right bottom top middle across} {
  set needed 0
  foreach member $members {
    set width [[[lindex $member 0] getMaster] getWidth]
    incr needed [expr {int($width / $::stage_fill)}]
  }

  # Row ends and rounded gaps waste a little, so a quarter more is taken.
  set chosen {}
  set capacity 0
  foreach entry [lsort -integer -index end [lmap entry [box_rows $left $right $bottom $top] {
    lappend entry [expr {abs([lindex $entry 1] - $middle)}]
  }]] {
    if {$capacity >= 1.25 * $needed} {
      break
    }
    lassign $entry row y x end site taken
    set free [expr {$end - $x}]
    foreach interval $taken {
      lassign $interval from to
      set free [expr {$free - (min($to, $end) - max($from, $x))}]
    }
    lappend chosen [lrange $entry 0 5]
    incr capacity $free
  }
  if {!$across} {
    set chosen [lsort -integer -index 1 $chosen]
  }

  set cursors [lmap entry $chosen {lindex $entry 2}]
  set full    [lmap entry $chosen {expr {0}}]
  set queue $members
  while {[llength $queue]} {
    set index -1
    for {set candidate 0} {$candidate < [llength $chosen]} {incr candidate} {
      if {[lindex $full $candidate]} {
        continue
      }
      if {$index < 0 || ($across && [lindex $cursors $candidate] < [lindex $cursors $index])} {
        set index $candidate
      }
    }
    if {$index < 0} {
      break
    }
    lassign [lindex $chosen $index] row y start end site taken
    set origin [[$row getBBox] xMin]
    set x      [lindex $cursors $index]
    set inst   [lindex $queue 0 0]
    set width  [[$inst getMaster] getWidth]
    foreach interval $taken {
      lassign $interval from to
      if {$x < $to && $x + $width > $from} {
        set x [expr {$origin + (($to - $origin + $site - 1) / $site) * $site}]
      }
    }
    if {$x + $width > $end} {
      lset full $index 1
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::packed $inst
    set queue [lrange $queue 1 end]
    set gap [expr {int($width * (1.0 / $::stage_fill - 1.0) / $site + 0.5) * $site}]
    lset cursors $index [expr {$x + $width + $gap}]
  }
  if {[llength $queue]} {
    error "stage $name: [llength $queue] cells left over in its box"
  }

  set rows_y [lsort -integer [lmap entry $chosen {lindex $entry 1}]]
  puts [format "Stage %-13s %4d cells %7.1f um2 in x %.1f to %.1f, %2d rows from y %.1f to %.1f" \
    $name [llength $members] [cell_area [lmap member $members {lindex $member 0}]] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] [llength $chosen] \
    [ord::dbu_to_microns [lindex $rows_y 0]] [ord::dbu_to_microns [lindex $rows_y end]]]
}

# Members of a stage with their keys, less the cells claimed before
proc unclaimed {name keys} {
  set members {}
  dict for {inst key} $keys {
    if {![dict exists $::claimed [$inst getName]] &&
        !([info exists ::shared_cells] && [dict exists $::shared_cells [$inst getName]])} {
      dict set ::claimed [$inst getName] $name
      lappend members [list $inst $key]
    }
  }
  if {![llength $members]} {
    error "no cells found for stage $name"
  }
  return [lsort -integer -index 1 $members]
}

# True when every load of the cell is a member, the cell itself, or a
# cell whose own loads are all members or the cell
proc feeds_only {cell keys} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {![$load isInputSignal] || $other eq $cell || [dict exists $keys $other]} {
        continue
      }
      foreach next [$other getITerms] {
        if {![$next isOutputSignal] || [$next getNet] eq "NULL"} {
          continue
        }
        foreach far [[$next getNet] getITerms] {
          set far_inst [$far getInst]
          if {[$far isInputSignal] && $far_inst ne $cell && $far_inst ne $other &&
              ![dict exists $keys $far_inst]} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Cells that feed only an east stage join it, with the key of the member
# that they feed. Left to the placer, the spare register of the
# pass-through skid and its multiplexers stood at the west end beside the
# beat that they take, so the skid's select crossed the tile and back in
# one cycle (-76.6 ps after placement repair in run 17).
proc private_fanin {keys} {
  for {set round 0} {$round < 4} {incr round} {
    set added [dict create]
    dict for {inst key} $keys {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $keys $cell] || [dict exists $added $cell] ||
              ![stage_member $cell]} {
            continue
          }
          if {[feeds_only $cell $keys]} {
            dict set added $cell $key
          }
        }
      }
    }
    if {![dict size $added]} {
      break
    }
    set keys [dict merge $keys $added]
  }
  return $keys
}

set packed {}
set claimed {}
foreach {name patterns edge} {
  east_pass {east_pass_*} east
  east_res  {east_res_*}  east
  west_in   {west_*}      west
} {
  if {$edge eq "east"} {
    set left  $strip_left
    set right $core_right
  } else {
    set left  $core_left
    set right [expr {$core_left + $west_width}]
  }
  set keys [stage_keys $patterns]
  if {$edge eq "east"} {
    set count [dict size $keys]
    set keys  [private_fanin $keys]
    puts "Stage $name: [expr {[dict size $keys] - $count}] cells of private fan-in"
  }
  lassign [pin_span $patterns] low high
  pack_stage $name [unclaimed $name $keys] \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $right] [$core yMin] [$core yMax] \
    [ord::microns_to_dbu [expr {($low + $high) / 2.0}]] 0
}

# ======================================================================
# Channel register placement
# ======================================================================

# Each column's copy of the channel registers goes in the channel rows
# right above or below it, in the order of the pins it serves. Left to
# the placer, the copies spread along the north channel, and their
# outputs ran back over the other columns to their own.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pea_column"} {
    lappend columns [list $inst [[$inst getBBox] xMin]]
  }
}

# A cell that the stages of several partitions reach drives a bus that
# every column reads (the row, instruction and weight broadcasts) and is
# no column's own copy. Packed with the first column that reached it,
# 628 such cells stood over column 0, and their inputs from the front end
# crossed the north channel's west end beside the buses. They are left to
# the placer, which keeps them out of the blocked north channel and puts
# them at the west region's east edge, where the buses enter the channel.
set drain_inst {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pea_drain"} {
    set drain_inst $inst
  }
}
set reached [dict create]
foreach entry [concat [lmap entry $columns {list [lindex $entry 0] north}] \
                      [lmap entry $columns {list [lindex $entry 0] south}] \
                      [list [list $drain_inst north]]] {
  lassign $entry partition side
  foreach inst [dict keys [partition_stage $partition $side]] {
    dict lappend reached [$inst getName] [$partition getName]
  }
}
set shared 0
set shared_cells [dict create]
dict for {name partitions} $reached {
  if {[llength [lsort -unique $partitions]] > 1 && ![dict exists $claimed $name]} {
    dict set shared_cells $name 1
    incr shared
  }
}
puts "Cells reached from several partitions, left to the placer: $shared"

# Spread over the column's whole width, a copy stood up to 30 um from the
# pins that it serves (median 12.5 um), which lie in a 33 um stretch of
# the column's 89 um edge, so its outputs ran along the north channel
# beside the 310 broadcast buses. A copy now takes the rows over its
# pins' stretch and 10 um on each side, and more of them. In a trial
# global route of five rounds, the overflow fell from 7,587 to 2,102
# (runs/tile_route.rst section 11.5).
set copy_margin [ord::microns_to_dbu 10.0]

set index 0
foreach entry [lsort -integer -index 1 $columns] {
  set column [lindex $entry 0]
  set box    [$column getBBox]
  foreach side {north south} {
    set name column${index}_$side
    if {$side eq "north"} {
      set bottom [$box yMax]
      set top    [$core yMax]
      set middle [$box yMax]
    } else {
      set bottom [$core yMin]
      set top    [$box yMin]
      set middle [$box yMin]
    }
    set members [unclaimed $name [partition_stage $column $side]]
    set keys    [lmap member $members {lindex $member 1}]
    set left    [expr {max([$box xMin], [tcl::mathfunc::min {*}$keys] - $copy_margin)}]
    set right   [expr {min([$box xMax], [tcl::mathfunc::max {*}$keys] + $copy_margin)}]
    pack_stage $name $members $left $right $bottom $top $middle 1
  }
  incr index
}

# The drain's north input registers stand in the north channel over the
# drain, at the drain's own north pins. Once the template bus runs in the
# south channel, the north channel has tracks for their inputs beside the
# row and weight broadcasts, and the south channel under the last column
# has none to spare beside the result buses.
set last_column [lindex [lsort -integer -index 1 $columns] end 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pea_drain"} {
    set box [$inst getBBox]
    pack_stage drain_north [unclaimed drain_north [partition_stage $inst north]] \
      [[$last_column getBBox] xMax] [$box xMax] [$box yMax] [$core yMax] [$box yMax] 1
  }
}

# ======================================================================
# Channels
# ======================================================================

# The rows of the channels between partitions are kept for the clock
# tree and repair buffers, so a blockage covers each channel through
# global placement.
set channels [dict create]
foreach row [$block getRows] {
  if {![regexp {^(channel_\d+)_\d+$} [$row getName] -> channel]} {
    continue
  }
  set box [$row getBBox]
  if {[dict exists $channels $channel]} {
    lassign [dict get $channels $channel] left bottom right top
    dict set channels $channel [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set channels $channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Box around the partitions and the channels between them
lassign [partition_zone] zone_left zone_right zone_low zone_high

# The north channel above the partitions is kept for the column
# registers packed above, the broadcast wires and repair buffers. Left
# open, it took front end logic above the first two columns, whose local
# wires used up its tracks and spilled over the partitions.
dict set channels north [list $zone_left $zone_high [$core xMax] [$core yMax]]

set blockages {}
dict for {channel box} $channels {
  lappend blockages [odb::dbBlockage_create $block {*}$box]
}
puts "Channels blocked for placement: [join [dict keys $channels] {, }]"

# ======================================================================
# Global placement
# ======================================================================

global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

# The stages are released to the legalizer and to repair, and the
# channels are opened to the repair buffers of long nets.
foreach inst $packed {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# ======================================================================
# Scan enable tree
# ======================================================================

source $::env(FLOW_DIR)/enable_tree.tcl

# ======================================================================
# Slew, capacitance and fanout
# ======================================================================

# Repair passes over a net held constant by case analysis, so scan_en is
# released in func while its tree trunk is repaired.
if {$::env(SIGNOFF_MODE) eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
if {$::env(SIGNOFF_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ======================================================================
# Buffers over the partitions
# ======================================================================

# Repair spaces the buffers of a long net along the straight line between
# its ends, so a net from the west region to the east strip got one
# buffer over every partition, and the legalizer put each in the channel
# beside it at mid-height, where no horizontal track leads on. A cell over
# the partitions whose pins lie mostly side by side therefore moves to the
# middle of the nearer of the north and south channels first. One whose
# pins lie mostly above one another stays for a channel between
# partitions.
set north_middle [expr {($zone_high + [$core yMax]) / 2}]
set south_middle [expr {($zone_low + [$core yMin]) / 2}]

set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] ||
      [dict exists $claimed [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $zone_left || $x > $zone_right || $y < $zone_low || $y > $zone_high} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [$other getAvgXY] found other_x other_y
        lappend xs $other_x
        lappend ys $other_y
      }
    }
  }
  if {![llength $xs] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    continue
  }
  if {$y - $zone_low < $zone_high - $y} {
    $inst setLocation $x $south_middle
  } else {
    $inst setLocation $x $north_middle
  }
  incr moved
}
puts "Cells over the partitions moved to the north or south channel: $moved"

# ======================================================================
# Detailed placement
# ======================================================================

# Repair buffers on vertical nets land over a partition, and the nearest
# rows can be up to 45 um away in a channel.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {100 100}

# The legalizer can still leave a cell at mid-height beside a partition
# with a net that spans the partition, so legal positions are checked too.
if {[move_stranded_cells]} {
  detailed_placement -max_displacement {100 100}
}
check_placement -verbose
optimize_mirroring

# Every placed cell must now reach the grid through its rail.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $level_dir/placed.odb
