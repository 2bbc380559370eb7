# Fails when a signal net of two or more pins in the database ECO_OPENS_DB has no wire. The
# detailed router's violation count leaves such nets out: on the ECO of commit a3d21d1 a route on
# kept wires left 194 of them and reported 0 violations (eco/route_restore.tcl).
read_db $::env(ECO_OPENS_DB)
source eco/route_restore.tcl
set open [eco_open_nets]
set nets [llength [[ord::get_db_block] getNets]]
if {[llength $open]} {
  utl::error FLW 108 "[llength $open] signal nets without a wire in $::env(ECO_OPENS_DB): [lrange $open 0 19]"
}
utl::info FLW 109 "every signal net of two or more pins has a wire ($nets nets in $::env(ECO_OPENS_DB))"
