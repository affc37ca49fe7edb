# ----------------------------------------------------------------------
# route_checks.tcl
# Checks after a detailed route, shared by the route stages
# ----------------------------------------------------------------------

# Fails when a net with two or more pins has no wires. Supply nets are
# joined by the grid and are left out.
proc check_wires {block context} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "$context$unrouted nets have no wires"
  }
}
