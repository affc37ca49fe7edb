# ----------------------------------------------------------------------
# load.tcl
# Views, design and constraints for one stage
# ----------------------------------------------------------------------

set top       $::env(TOP)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# ======================================================================
# Liberty, SS unless named
# ======================================================================

# CORNERS names several corners for one session, as timing repair after
# the tree needs SS and FF together. The SRAM views are typical only, so
# every corner reads the same ones.
set corner ss
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
  define_corners {*}$corners
}

# The kit's timing groups on output pins are ignored, as they should be.
# The FF RVT views come from a later release than the SS ones, whose arcs
# differ on a few cells that the flow never uses.
suppress_message STA 1212
suppress_message STA 1111
foreach view_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $view_corner]
  }
  foreach lib [concat $::env([string toupper $view_corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty {*}$corner_option $lib
  }
  foreach block $::env(HARD_BLOCKS) {
    read_liberty {*}$corner_option $::env(BUILD_DIR)/$block/abstract/${block}_$view_corner.lib
  }
}

# ======================================================================
# Design
# ======================================================================

if {[info exists stage_input]} {
  read_db $level_dir/$stage_input
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach block $::env(HARD_BLOCKS) {
    read_lef $::env(BUILD_DIR)/$block/abstract/$block.lef
  }
  read_verilog $level_dir/synth.v
  link_design $top
}

# ======================================================================
# Constraints
# ======================================================================

# Placement and setup repair run in func, where scan_en is held at 0. With
# scan_en free, its 20,000 loads in the column were timed at the core clock
# through a buffer chain that missed by 2 ns.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
puts $sdc_messages

source $::env(PLATFORM)/setRC.tcl

# ======================================================================
# Routing layers
# ======================================================================

# Partitions route up to M6, under the tile's M7. M8 and M9 carry supply
# alone and have no resistance in the kit, which grid analysis needs. The
# layers are set once the floorplan has made the tracks.
if {$::env(HARD_BLOCKS) eq ""} {
  set top_layer M6
} else {
  set top_layer M7
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
if {[info exists stage_input]} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Flops and clock cells stay LVT, repair picks among LVT and SLVT, and the
# kit bars the xp sizes.
set_dont_use $::env(DONT_USE)
set_dont_use {DFF*_SL SDF*_SL ICG*_SL *_ASAP7_75t_R}

# Hold repair with the kit's LVT delay cells (HB1xp67 to HB4xp67), which
# the xp pattern above bars. Freed, repair picks HB4xp67 by delay per area
# (about 30 ps at FF for 0.102 um2, against 11 ps for 0.073 um2 of
# BUFx2): the column's 5,085 hold buffers, 6 or 7 behind every north
# input bit, filled the rows under its north pins to 97% and its detailed
# route did not converge there. They are barred again after each repair,
# so that slew and setup repair never pick them.
proc hold_repair {} {
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
}
