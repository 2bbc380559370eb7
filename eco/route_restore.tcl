# Gives every signal net of the loaded database that has no guide the guides of the round's global
# route, read from a guide file of eco/route_guides.tcl (all nets), and counts the signal nets of
# two or more pins that have no wire.
#
# A retry session (eco/route_retry.tcl) clears the guides of every net that keeps its wires, so
# that the router leaves those nets as they are. The routed database that the frozen flow's
# session saves keeps every net's guides (twelfth pass, 5_6_swap.odb: 119,586 nets), and the
# next round's incremental global route starts from them. On the ECO of commit a3d21d1 the
# second round's retry saved its database with the guides of 14 nets alone; the last-violation
# stage after it gave no guide to the nets that it stripped, its route on the kept wires left 194
# of them without a wire while it reported 0 violations, and the final stage stopped at EST-0005
# (runs/eco-route-gate.rst).
proc eco_restore_guides {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layers [dict create]
  set nets [dict create]
  set handle [open $file]
  set created 0
  while {[gets $handle line] >= 0} {
    if {$line eq ""} continue
    lassign $line name x0 y0 x1 y1 layer via congested
    if {![dict exists $nets $name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { utl::error FLW 105 "no net $name for its guides in $file" }
      # a net that has guides keeps them
      dict set nets $name [expr {[llength [$net getGuides]] ? "NULL" : $net}]
    }
    set net [dict get $nets $name]
    if {$net eq "NULL"} continue
    foreach item [list $layer $via] {
      if {$item ne "" && ![dict exists $layers $item]} { dict set layers $item [$tech findLayer $item] }
    }
    set via_layer [expr {$via eq "" ? "NULL" : [dict get $layers $via]}]
    odb::dbGuide_create $net [dict get $layers $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    incr created
  }
  close $handle
  set without 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] == 0} { incr without }
  }
  utl::info FLW 106 "guides given back: $created; signal nets still without a guide: $without"
}

# Signal nets of two or more pins without a wire; the detailed router's violation count leaves them out.
proc eco_open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  return $open
}
