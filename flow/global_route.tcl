source flow/tree.tcl
load_tree_stage 4_cts.odb -placement
set block [ord::get_db_block]

# the platform's margin on every routing layer
set_global_routing_layer_adjustment M2-M7 0.25

# Global routing stops with an error on any overflow that the congestion iterations leave.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# slew, capacitance and timing on the routed estimate
# Each repair is followed by legalization and an incremental route of the nets it touched.
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 50 -max_passes 4
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# Hold is repaired again here, because a few long clock nets detour round the macros on the
# routes and move their registers' clock by up to 100 ps against the placement estimate.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
  set report [open $report_dir/grt_hold.txt w]
  puts $report "FAIL hold repair stopped: $message"
  close $report
  utl::error FLW 45 "hold repair after global routing stopped: $message"
}
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_hold.rpt
estimate_parasitics -global_routing

check_placement -verbose
global_connect
check_supplies
check_timing_setup
check_antennas -report_file $report_dir/grt_antennas.txt
report_stage grt

save_stage 5_1_grt.odb
