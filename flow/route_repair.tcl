source flow/common.tcl

# The routed database is timed on its own extraction, and the constraints are read after it,
# because the port budgets count from the mean register arrival on these parasitics.
proc load_routed {odb spef} {
  global platform build_dir dont_use
  read_libraries
  read_db $build_dir/$odb
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7
  extract_routed $spef
  set ::clock_tree_built 1
  tee -variable sdc_log {read_sdc constraints/flow.sdc}
  if {[regexp -line {^\[WARNING STA-\d+\].*not found} $sdc_log line]} {
    utl::error FLW 60 "constraints/flow.sdc matches nothing with: $line"
  }
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
}

proc extract_routed {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc report_routed {name} {
  global report_dir
  set report [open $report_dir/$name.txt w]
  foreach {label value} [list \
      "setup WNS ps" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
      "setup TNS ps" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
      "hold WNS ps" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
      "hold TNS ps" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
      "instances" [llength [[ord::get_db_block] getInsts]]] {
    puts [format "%-16s %s" $label $value]
    puts $report [format "%-16s %s" $label $value]
  }
  close $report
  report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${name}_setup.txt
  report_checks -path_delay min -group_path_count 20 -format end > $report_dir/${name}_hold.txt
  report_check_types -max_slew -max_capacitance -violators > $report_dir/${name}_electrical.txt
}

load_routed 5_2_route.odb $flow_build/5_2_route.spef
set block [ord::get_db_block]
report_routed route_before_repair

# cells as routed, to find afterwards what the repair added, resized or moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# slew and capacitance, setup, then hold with setup protected
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
  set report [open $report_dir/route_hold.txt w]
  puts $report "FAIL hold repair stopped: $message"
  close $report
  utl::error FLW 61 "hold repair on the routed database stopped: $message"
}

# Only new and resized cells move in legalization, so the rest of the routing stays valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 62 "[llength $changed] cells added or resized by the repair"

# every net on a changed cell is routed again
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_repair.rpt
utl::info FLW 63 "$rerouted nets rerouted after the repair"
detailed_route -output_drc $report_dir/route_repair_drc.rpt -droute_end_iter 64 -verbose 1

global_connect
check_supplies
check_placement -verbose
extract_routed $flow_build/5_3_repair.spef
report_routed route_after_repair

save_stage 5_3_repair.odb
