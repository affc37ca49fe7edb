# ----------------------------------------------------------------------
# scan.tcl
# Scan flop swap and scan enable ties
# ----------------------------------------------------------------------

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $top"
}

# ======================================================================
# Flop swap
# ======================================================================

# The scan flop has QN only, like the plain one, and equals it while SE is
# low. Each swap keeps the instance name. SI takes the flop's own QN until
# the chains are stitched, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PLAIN_FLOP)} {
    continue
  }
  set name   [$inst getName]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "flop $name drives nothing"
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D]   connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SI]  connect $output
  [$flop findITerm QN]  connect $output
  [$flop findITerm SE]  connect $scan_enable
  incr swapped
}
puts "Scan flops swapped in: $swapped"

# ======================================================================
# Clock gates
# ======================================================================

# Every clock gate opens in shift, whatever synthesis tied to its SE.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
  incr gates
}
puts "Clock gates on scan_en: $gates"

# ======================================================================
# Check
# ======================================================================

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(PLAIN_FLOP) || [string match DFFH* $master]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops are not scan flops"
}
