# ----------------------------------------------------------------------
# tile_regions.tcl
# Mean clock arrival of the tile's clk registers in each region
# ----------------------------------------------------------------------

# Run in OpenROAD with the stage environment of the tile (make's
# level_env), one corner a session:
#   CORNER=ss STAGE_INPUT=grt.odb [SPEF=build/pea_tile/final.spef]
# The regions are those of flow/cts_tile.tcl: west of the partitions,
# east of them, and the north and south channels. Without SPEF the
# parasitics are estimated from placement (cts.odb) or global route.

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/ports_tile.tcl

# Clock nets get estimated parasitics only once the clocks propagate.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {$stage_input eq "cts.odb"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set zone [partition_zone]
set arrivals [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set region [clock_region $zone $x $y]
  dict lappend arrivals $region [get_property $pin arrival_max_rise]
}
if {![dict size $arrivals]} {
  error "no clk registers found"
}
dict for {region values} $arrivals {
  puts [format "region %-6s corner %s registers %5d mean %7.1f min %7.1f max %7.1f ps" \
    $region $::env(CORNER) [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {pea_column pea_drain}} {
    puts [format "partition %-10s corner %s clock pin %7.1f ps" [$inst getName] $::env(CORNER) \
      [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  }
}
