proc note {line} {
  global record
  puts $line
  puts $record $line
}

# database names escape the brackets of the netlist's names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# frozen database, its timing and its parasitics: extracted once routed, else estimated
proc load_timing {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set ::clock_tree_built 1
  read_sdc constraints/flow.sdc
  set_propagated_clock [all_clocks]
}

proc update_parasitics {} {
  global platform
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    return extracted
  }
  estimate_parasitics -placement
  return placement
}

proc report_slack {name label} {
  report_stage $name
  note [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
