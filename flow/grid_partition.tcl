# ----------------------------------------------------------------------
# grid_partition.tcl
# Partition power grid up to M6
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
# Cell grid
# ======================================================================

# The M6 straps are the supply pins that the tile joins from M7. The M5
# straps stand at half the M6 pitch, because at the same pitch the drain
# dropped 0.42% of the supply, over its 0.3% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ======================================================================
# Macro grid
# ======================================================================

# Macro supplies are M4 bars, joined to the M5 straps that cross them.
set macro_masters {}
set psum_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "fakeregfile_64x64"} {
    lappend psum_masters [$master getName]
  } else {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# A partial sum buffer draws 6.2 mW on 8.4 x 28 um, and through the
# three M5 straps of each net that cross it, it dropped 0.91% of the
# supply at its pins against the partition's 0.3%. It gets wide M5 straps
# at 0.72 um, which took the drop of the SRAMs alone from 4.55 to
# 1.23 mV in a trial on the floorplan (runs/column_route.rst).
if {[llength $psum_masters]} {
  define_pdn_grid -name psum -voltage_domains CORE -macro -cells [lsort -unique $psum_masters] \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid psum -layer M5 -width 0.216 -spacing 0.072 -pitch 0.72 -offset 0.3
  add_pdn_connect -grid psum -layers {M4 M5}
  add_pdn_connect -grid psum -layers {M5 M6}
}

pdngen

write_db $level_dir/grid.odb
