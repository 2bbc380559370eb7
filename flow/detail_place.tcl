source flow/common.tcl
load_stage 3_3_scan_stitch.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout repair
buffer_ports
repair_design

# setup repair before the clock tree, so that the tree starts from near-met paths; LVT and
# SLVT come in here, and the SLVT share is checked against its limit after placement
repair_timing -setup -setup_margin 10 -max_passes 10 -repair_tns 50
legalize
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
check_timing_setup

# placed timing with the flow constraints, slow corner for setup and fast for hold
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$master isBlock]} { incr cells }
}
set report [open $report_dir/place.txt w]
foreach {label value} [list \
    "setup WNS ps" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    "setup TNS ps" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    "hold WNS ps" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    "standard cells" $cells \
    "utilization" [format %.3f [expr {$cell_area / $core_area}]]] {
  puts [format "%-16s %s" $label $value]
  puts $report [format "%-16s %s" $label $value]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/place_setup.txt
report_checks -path_delay max -fields {slew cap fanout} > $report_dir/place_worst_path.txt

save_stage 3_place.odb
