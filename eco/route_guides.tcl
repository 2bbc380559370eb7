# The global-route guides of the nets in ECO_RETRY_NETS and on the pins in ECO_RETRY_PINS, from a round's database after its
# incremental global route (ECO_RETRY_GRT), as a guide file for eco/route_retry.tcl (ECO_RETRY_GUIDES):
# a retry session clears the guides of every net that keeps its wires, so its saved database has
# none for them, and nets stripped there take these. With ECO_RETRY_NETS set to "*", the file
# holds the guides of every signal net, which the retry gives back to the round's database
# before it saves it (eco/route_restore.tcl).
read_db $::env(ECO_RETRY_GRT)
set block [ord::get_db_block]
set out [open $::env(ECO_RETRY_GUIDES) w]
set count 0
set names [split [string trim $::env(ECO_RETRY_NETS)]]
if {$names eq "*"} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend names [$net getName] }
  }
}
# and the nets on the pins in ECO_RETRY_PINS (INSTANCE/PIN)
foreach pin [split [string trim $::env(ECO_RETRY_PINS)]] {
  if {$pin eq ""} continue
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { utl::error FLW 101 "no instance for pin $pin" }
  lappend names [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
}
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  # the database keeps a bus bit's brackets escaped
  if {$net eq "NULL"} { set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]] }
  if {$net eq "NULL"} { utl::error FLW 99 "no net $name in $::env(ECO_RETRY_GRT)" }
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $out [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName] \
      [expr {$via eq "NULL" ? "" : [$via getName]}] [$guide isCongested]]
    incr count
  }
}
close $out
utl::info FLW 100 "guides written for [llength $names] nets: $count"
