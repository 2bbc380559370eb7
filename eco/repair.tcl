source flow/tree.tcl
source eco/stage.tcl
set record [open $report_dir/eco.txt a]
read_libraries
read_db $build_dir/eco_1_patch.odb
set block [ord::get_db_block]
load_timing
set_dont_use $dont_use
set_global_routing_layer_adjustment M2-M7 0.25

# repair on the global route of the patched nets
estimate_parasitics -global_routing
report_slack eco_grt "patched, global-route parasitics"
repair_round grt 0
estimate_parasitics -global_routing
report_slack eco_repair "repaired, global-route parasitics"
check_placement -verbose
global_connect
check_supplies
close $record
save_stage eco_2_repair.odb
