source flow/tree.tcl
load_tree_stage 4_2_scan_order.odb -placement

# slew and capacitance after the tree
repair_design

# setup before hold, so that hold buffers go only where setup has room
repair_timing -setup -setup_margin 10 -repair_tns 50 -max_passes 4

# The buffer limit stops a hold repair that would fill the rows, and stops the stage with it:
# a tree that needs more hold buffers than that is to be fixed at its cause.
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 15} message]} {
  set report [open $report_dir/cts_hold.txt w]
  puts $report "FAIL hold repair stopped: $message"
  close $report
  utl::error FLW 44 "hold repair stopped: $message"
}
legalize
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
check_timing_setup

report_clock_skew > $report_dir/cts_skew.txt
report_stage cts

save_stage 4_cts.odb
