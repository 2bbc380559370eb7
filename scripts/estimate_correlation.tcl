# Placement estimate against extraction on one routed database: wire capacitance of every 25th
# signal net and setup slack of the worst endpoints, written as two tables.
source flow/common.tcl
set routed_db $::env(CORRELATION_DB)
set routed_spef $::env(CORRELATION_SPEF)
set out_dir $::env(CORRELATION_DIR)

read_libraries
read_db $routed_db
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sample of signal nets
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set nets {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[incr count] % 25 == 0} {
    lappend nets $net
  }
}
if {[llength $nets] < 1000} {
  utl::error FLW 70 "only [llength $nets] nets in the sample"
}

# estimate
set estimated [dict create]
foreach net $nets {
  dict set estimated [$net getName] [[get_nets [$net getName]] wire_capacitance $scene max]
}
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$path pin]] [$path slack]
}

# extraction
read_spef $routed_spef
set table [open $out_dir/nets.txt w]
puts $table "net pins span_um estimated_fF extracted_fF"
foreach net $nets {
  set name [$net getName]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {[llength $xs] ? [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] : 0}]
  set extracted [[get_nets $name] wire_capacitance $scene max]
  puts $table [format "%s %d %.2f %.3f %.3f" $name [llength $xs] $span \
    [expr {[dict get $estimated $name] * 1e15}] [expr {$extracted * 1e15}]]
}
close $table

set table [open $out_dir/endpoints.txt w]
puts $table "endpoint estimated_ps extracted_ps"
foreach {pin slack} $endpoints {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  puts $table [format "%s %.1f %.1f" $pin [expr {$slack * 1e12}] [expr {[$path slack] * 1e12}]]
}
close $table
