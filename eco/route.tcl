source flow/tree.tcl
source eco/stage.tcl
set record [open $report_dir/eco.txt a]
read_libraries
read_db $build_dir/eco_1_patch.odb
set block [ord::get_db_block]
load_timing
set_dont_use $dont_use
set_global_routing_layer_adjustment M2-M7 0.25

# masters and places before a repair, to find what it added, resized or moved
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# One round of repair on the parasitics at hand, inside an incremental global route. Only
# the cells that the repair added or resized are legalized, every other cell is locked.
proc repair_round {label} {
  global block report_dir
  set before [cell_state]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 4
  repair_timing -hold -hold_margin 10 -max_buffer_percent 2
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set unrouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$label.rpt
  note "repair $label: $added cells added, $resized resized, $moved of them moved, $unrouted nets lost their wires"
}

# Every removed cell is gone from the nets too, so the nets with a wire but a changed pin set
# are exactly those without guides after the patch's incremental route.
proc route {label} {
  global report_dir
  detailed_route -output_drc $report_dir/eco_route_drc_$label.rpt -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $report_dir/eco_route_drc_$label.rpt]} {
    set file [open $report_dir/eco_route_drc_$label.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  note "detailed route $label: $violations violations"
}

# first repair on the global route of the patched nets, then on the extracted routed nets
estimate_parasitics -global_routing
report_slack eco_grt "patched, global-route parasitics"
repair_round grt
route first
note "parasitics: [update_parasitics]"
report_slack eco_route "routed"

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_round routed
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
