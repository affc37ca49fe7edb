# ----------------------------------------------------------------------
# grid_tile.tcl
# Tile power grid, M7 to M9 over the partitions
# ----------------------------------------------------------------------

set stage_input floorplan.odb
source $::env(FLOW_DIR)/load.tcl

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Cell grid and upper mesh
# ======================================================================

# The M9 straps are the tile's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0

# M8 and M9 carry supply alone. Every 40 um bump cell has a VDD pad 10 um
# and a VSS pad 30 um into it on both axes, and under each pad lies a
# group of four straps on each layer, 2 um wide (the layers' largest) at
# a 4.5 um pitch, the closest that the grid generator keeps. A single
# 1.6 um strap a pad left 5% of drop in these two layers alone.
foreach {net middle} {VDD 10.0 VSS 30.0} {
  for {set strap 0} {$strap < 4} {incr strap} {
    set offset [expr {$middle - 7.75 + 4.5 * $strap}]
    add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 40.0 -offset $offset -nets $net
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40.0 -offset $offset -nets $net
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Partitions and SRAMs
# ======================================================================

# A partition offers M6 straps, met by M7 straps of its own grid at the
# core grid's pitch. The solver draws a hard block's current along its
# middle, so one pair of those straps is placed exactly there, which
# took the drop at the columns from 13.8 to 7.9 mV. The core grid's M7
# stops at the partition edges.
set partitions {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {pea_column pea_drain}} {
    lappend partitions $master
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $master
  }
}

foreach master [lsort -unique $partitions] {
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {0.0 0.0 0.0 0.0}
  set pair_left [expr {$width / 2.0 - 0.768}]
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 \
    -offset [expr {$pair_left - 10.8 * floor($pair_left / 10.8)}]
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $master -layers {M7 M8}
}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# The partitions' grids leave a 0.25 um M8 stripe on each net along the
# outer edges of the partition row, between two straps of the other net.
# At the west end its V8 cuts stand 5 nm outside the M9 strap (V8.AUX.1),
# so these stripes and the vias on them are removed. The 2 um straps
# still join every partition M7 strap.
set strap_width [ord::microns_to_dbu 2.0]
set removed 0
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    set stripes {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" &&
          min([$box getDX], [$box getDY]) < $strap_width} {
        lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set doomed {}
    foreach box [$swire getWires] {
      foreach stripe $stripes {
        lassign $stripe x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          lappend doomed $box
          break
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Narrow M8 stripes removed with their vias: $removed shapes"

write_db $level_dir/grid.odb
