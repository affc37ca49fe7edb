# ----------------------------------------------------------------------
# report.tcl
# Placed timing, area and cell mix at SS
# ----------------------------------------------------------------------

set stage_input repaired.odb
source $::env(FLOW_DIR)/load.tcl

set reports $level_dir/reports
file mkdir $reports
estimate_parasitics -placement

# ======================================================================
# Timing
# ======================================================================

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/timing.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# ======================================================================
# Area and cell mix
# ======================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set count(all)    0
set count(macro)  0
set count(flop)   0
set count(scan)   0
set count(async)  0
set count(gate)   0
set count(tap)    0
set count(buffer) 0
set count(L)      0
set count(SL)     0
set count(R)      0
set area(cell)    0.0
set area(macro)   0.0

# Every instance and pin also goes to a list of boxes for the picture.
set boxes [open $reports/boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach pin [$block getBTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$pin getBBox]
  puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set box    [$inst getBBox]
  set kind   logic
  if {[$master isBlock]} {
    incr count(macro)
    set area(macro) [expr {$area(macro) + $size}]
    set kind [expr {[string match pea_* $name] ? "block" : "macro"}]
  } elseif {[string match TAPCELL* $name]} {
    set area(cell) [expr {$area(cell) + $size}]
    incr count(tap)
    set kind tap
  } else {
    set area(cell) [expr {$area(cell) + $size}]
    incr count(all)
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
      incr count(flop)
      set kind flop
    }
    if {[string match SDF* $name]} {
      incr count(scan)
    }
    if {[regexp {^(DFFASR|ASYNC)} $name]} {
      incr count(async)
    }
    if {[string match ICG* $name]} {
      incr count(gate)
    }
    if {[regexp {^(BUF|HB)} $name]} {
      incr count(buffer)
      set kind buffer
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    incr count($flavour)
  }
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
set utilization [expr {($area(cell) + $area(macro)) / $core_area}]
set slvt_share  [expr {double($count(SL)) / $count(all)}]

# ======================================================================
# Summary
# ======================================================================

set summary [open $reports/summary.txt w]
puts $summary [format "%-28s %s" "Level" $top]
puts $summary [format "%-28s %.1f" "Worst setup slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %.1f" "Total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %d" "Setup violators" [sta::endpoint_violation_count max]]
puts $summary [format "%-28s %d" "Standard cells" $count(all)]
puts $summary [format "%-28s %d" "Flops" $count(flop)]
puts $summary [format "%-28s %d" "Scan flops" $count(scan)]
puts $summary [format "%-28s %d" "Flops with async reset" $count(async)]
puts $summary [format "%-28s %d" "Clock gates" $count(gate)]
puts $summary [format "%-28s %d" "Buffers" $count(buffer)]
puts $summary [format "%-28s %d" "Tap cells" $count(tap)]
puts $summary [format "%-28s %d" "Macros" $count(macro)]
puts $summary [format "%-28s %d / %d / %d" "LVT / SLVT / RVT cells" $count(L) $count(SL) $count(R)]
puts $summary [format "%-28s %.1f %% (limit %.0f %%)" "SLVT share" [expr {100 * $slvt_share}] [expr {100 * $::env(SLVT_LIMIT)}]]
puts $summary [format "%-28s %.1f" "Core area (um2)" $core_area]
puts $summary [format "%-28s %.1f" "Cell area (um2)" $area(cell)]
puts $summary [format "%-28s %.1f" "Macro area (um2)" $area(macro)]
puts $summary [format "%-28s %.1f %%" "Utilization" [expr {100 * $utilization}]]
close $summary

puts [read [open $reports/summary.txt]]
if {$slvt_share > $::env(SLVT_LIMIT)} {
  error "SLVT share [format %.1f [expr {100 * $slvt_share}]] % is over the limit"
}
