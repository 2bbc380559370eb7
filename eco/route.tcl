source flow/tree.tcl
source eco/stage.tcl
set record [open $report_dir/eco.txt a]
read_libraries
read_db $build_dir/eco_2_repair.odb
set block [ord::get_db_block]
load_timing
set_dont_use $dont_use
set_global_routing_layer_adjustment M2-M7 0.25

# The detailed router routes every net that has guides again, on top of its wires, so the nets
# that kept their wires lose their guides and stay as routed.
set clear_guides [expr {![info exists ::env(ECO_CLEAR_GUIDES)] || $::env(ECO_CLEAR_GUIDES)}]
set open_nets 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  } elseif {$clear_guides && [llength [$net getGuides]]} {
    $net clearGuides
    incr kept
  }
}
note "nets without wires: $open_nets; routed nets whose guides were cleared: $kept"

# The first route is saved as the stage's routed database. Extraction and the repair on extracted
# wires follow in sessions of their own, by the frozen flow's rules, because a detailed route
# after an extraction in the same session found millions of shorts against the kept wires.
# A net whose kept wire misses a pin stops the route at DRT-0206 (checkConnectivity): on the
# sixth pass's database five nets of the frozen repair stage did so, with their guides cleared
# (1,857 violations left) and kept (45). Those nets lose their wires and the route runs again,
# at most three times.
foreach attempt {1 2 3} {
  set route_log $report_dir/eco_route_$attempt.log
  if {![catch {tee -file $route_log "route attempt$attempt"} message]} break
  # the router writes the nets that miss a pin to stderr, which only the stage's own log holds
  set text ""
  foreach log [list $route_log $::env(ECO_ROUTE_LOG)] {
    set file [open $log]
    append text [read $file]
    close $file
  }
  # A pin without access point (DRT-1231) stopped the route of the eleventh pass's patch on an
  # untouched scan flop. A retry in this session would keep the stopped router's state (ninth
  # pass), so the route goes to a session of its own that removes every signal wire and routes
  # from the guides of this stage's database, as the frozen flow's repair rounds do
  # (route_in_sessions in flow/routed.tcl); that session saves 5_2_route.odb.
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    note "route attempt $attempt stopped at DRT-1231 on $pin_name; routed again from the guides alone in a session of its own"
    close $record
    source flow/routed.tcl
    file copy -force $build_dir/eco_2_repair.odb $build_dir/5_2_route_grt.odb
    route_in_sessions eco_route 5_2_route.odb $flow_build/eco_route.spef eco_route_after guides
    exit
  }
  set nets {}
  foreach {line name} [regexp -all -inline -line {^Error: (\S+) \d+ pins? not visited} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  if {$attempt == 3 || [dict size $nets] == 0} {
    utl::error FLW 83 "ECO detailed route stopped: $message"
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  note "route attempt $attempt stopped on [dict size $nets] nets that miss a pin: [dict keys $nets]; their wires removed"
}
close $record
save_stage 5_2_route.odb
