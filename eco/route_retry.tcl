# One detailed route of a routed repair round of the ECO, again, after the frozen flow's session
# for that round stopped with violations left (FLW-0069); eco/route_retry.sh runs it, at most three
# times. On the ECO of commit a3d21d1 the second round's route from the guides alone (5_4_eco)
# reported one M2 spacing violation to the end, between the net of a repair_design buffer
# (net29536, from wire29553 around the macro u_reassembly.g_ring_bank[0].g_half[1].u_ring.u_macro)
# and the macro's left edge. A second detailed_route in the same session as a first one stood in
# routing data preparation for 12 minutes, so each route has a session of its own.
#
# The session reads the round's database after its incremental global route
# (ROUND_grt.odb), where every net that the round left alone keeps its wires, or the saved result
# of the previous session (ROUND_retry.odb), strips the wires of the nets in ECO_RETRY_NETS and of
# the nets on the pins in ECO_RETRY_PINS (a pin without access point, DRT-1231, in an earlier
# session), and routes on top of the rest: only nets that have no wire keep their guides. It
# saves ROUND_retry.odb, and, with no violation left, the round's database, its extraction and
# its timing report, as flow/routed_detail.tcl does, with every net's guides from the round's
# global route (ECO_RETRY_ALL_GUIDES).
#
# On the ECO of commit a3d21d1, run by eco/route_retry.sh, the second round (5_4_eco) was routed
# clean in two sessions: the first, on the kept wires, left 15 violations on 14 nets, and the
# second, with those nets stripped and given their guides, had 221 violations after its first
# pass and 0 after its sixth (runs/eco-route-gate.rst). A session of this kind needs about
# 5 minutes of pin access and 7 to 10 minutes for its first pass over the die before its log
# moves on.
source flow/common.tcl
source flow/routed.tcl

set rounds {5_3_repair {route_repair route_after_repair} 5_4_eco {route_eco route_after_eco} \
  5_5_fix {route_fix route_after_fix}}
set round $::env(ECO_RETRY_ROUND)
if {![dict exists $rounds $round]} { utl::error FLW 90 "no routed round $round" }
lassign [dict get $rounds $round] stage report
set attempt $::env(ECO_RETRY_ATTEMPT)

read_libraries
read_db $build_dir/$::env(ECO_RETRY_IN)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set stripped {}
foreach name [split [string trim $::env(ECO_RETRY_NETS)]] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  # the database keeps a bus bit's brackets escaped
  if {$net eq "NULL"} { set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]] }
  if {$net eq "NULL"} { utl::error FLW 97 "$round retry: no net $name" }
  # a supply net keeps its grid
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend stripped $name
}
foreach pin [split [string trim $::env(ECO_RETRY_PINS)]] {
  if {$pin eq ""} continue
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {"\\" ""} $inst_name]] }
  if {$inst eq "NULL"} { utl::error FLW 98 "$round retry: no instance for pin $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend stripped [$net getName]
}
# A routed database keeps no guides, so the stripped nets take theirs from the round's global
# route, written by eco/route_guides.tcl and created here through the database.
if {[info exists ::env(ECO_RETRY_GUIDES)] && $::env(ECO_RETRY_GUIDES) ne ""} {
  set tech [[ord::get_db] getTech]
  set file [open $::env(ECO_RETRY_GUIDES)]
  set guides 0
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign $line name x0 y0 x1 y1 layer via congested
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 102 "$round retry: no net $name for its guides" }
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    incr guides
  }
  close $file
  utl::info FLW 103 "$round retry $attempt: $guides guides read"
}
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    if {[llength [$net getGuides]]} { $net clearGuides }
  } else {
    incr open_nets
  }
}
utl::info FLW 96 "$round retry $attempt: wires stripped from [llength $stripped] nets ([join $stripped {, }]); $open_nets nets to route"

set route_log $report_dir/${stage}_retry_$attempt.log
set drc $report_dir/${stage}_retry_drc_$attempt.rpt
tee -file $route_log "detailed_route -output_drc $drc -droute_end_iter 20 -verbose 1"
save_stage ${round}_retry.odb
set file [open $route_log]
set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $file]]
close $file
if {[llength $counts] == 0} { utl::error FLW 91 "no violation count in $route_log" }
set left [lindex $counts end]
utl::info FLW 92 "$round retry $attempt: $left violations"
if {$left != 0} { exit }
check_antennas -report_file $report_dir/${stage}_antennas.txt
global_connect
check_supplies
check_placement -verbose

# the round's database keeps every net's guides, as the frozen flow's session saves it, and no
# signal net without its wire (eco/route_restore.tcl)
source eco/route_restore.tcl
eco_restore_guides $::env(ECO_RETRY_ALL_GUIDES)
set open [eco_open_nets]
if {[llength $open]} {
  utl::error FLW 107 "$round retry $attempt: [llength $open] signal nets without a wire: [lrange $open 0 19]"
}
save_stage ${round}.odb
extract_routed $flow_build/${round}.spef
read_routed_constraints
report_routed $report
