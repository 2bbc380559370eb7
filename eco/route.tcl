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

# detailed route, then one more repair on the extracted wires where slack is still short
route first
note "parasitics: [update_parasitics]"
report_slack eco_route "routed"

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_round routed 1
  route second
  note "parasitics: [update_parasitics]"
  report_slack eco_route_second "routed again"
}

# row fill as in the frozen flow
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
report_slack eco_final "final"
close $record
save_stage 6_final.odb
