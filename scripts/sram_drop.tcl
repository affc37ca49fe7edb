# ----------------------------------------------------------------------
# sram_drop.tcl
# Static drop at a partition's SRAMs on its grid
# ----------------------------------------------------------------------

# Run in OpenROAD with a level's environment, DB set to a grid database
# and OUT to a folder for the voltage file. Only the SRAMs draw current,
# at their power in the column's sign-off run (partial sum buffer
# 6.19 mW, weight store 3.16 mW), and the net is fed over its M6 pins.
# The figure compares grids; it is no sign-off figure.

read_db $::env(DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Standard cells
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

# Layer resistance
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487
                      V4 11.8 M5 0.463 V5 11.8 M6 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

# SRAM power
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { psm::set_inst_power $inst [sta::cmd_scene] 0.00619 }
    fakeram_256x64    { psm::set_inst_power $inst [sta::cmd_scene] 0.00316 }
  }
}

analyze_power_grid -net VSS -voltage_file $::env(OUT)/VSS.voltage.csv
