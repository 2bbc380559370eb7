# Procedures of the stages that edit the routed database: the routed repair
# (flow/route_repair.tcl) and the ECO round on its extraction (flow/route_eco.tcl).
source flow/rcx_guard.tcl

# The routed database is timed on the extraction of its own stage, and the constraints are read
# after it, because the port budgets count from the mean register arrival on these parasitics.
# The SPEF is read for each corner: read once, without -corner, it left the fast corner's hold
# up to 22 ps better than sign-off's on the same file (eleventh pass, scan-in paths behind a
# clock gate: +18.9 ps against -3.2 ps).
proc read_routed_spef {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc load_routed {odb spef} {
  global platform build_dir dont_use
  read_libraries
  read_db $build_dir/$odb
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_routed_spef $spef
  read_routed_constraints
}

proc read_routed_constraints {} {
  global dont_use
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
  read_routed_spef $spef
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

# Hold repair with setup protected; a repair that stops fails the stage, with a report line.
proc repair_hold_routed {stage hold_margin setup_margin buffer_percent} {
  global report_dir
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
      -max_buffer_percent $buffer_percent} message]} {
    set report [open $report_dir/${stage}_hold.txt w]
    puts $report "FAIL hold repair stopped: $message"
    close $report
    utl::error FLW 61 "hold repair of $stage on the routed database stopped: $message"
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# cells and connections as routed, to find afterwards what an edit changed
proc snapshot_routed {} {
  set block [ord::get_db_block]
  set ::routed_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::routed_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::routed_nets [$net getName] [net_pins $net]
    }
  }
}

# Legalizes the new and resized cells, removes the wires of every net that the edits touched,
# routes them again inside the incremental global route that the caller started, and routes the
# database in detail in sessions of its own, which save it as odb, extract it to spef and write
# the timing report named report.
proc reroute_changed {stage odb spef report {mode guides}} {
  global report_dir
  set block [ord::get_db_block]
  set before $::routed_cells
  set before_nets $::routed_nets

  # Only new and resized cells move in legalization, so the rest of the routing stays valid.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  legalize
  set touched {}
  set added_count 0
  set resized_count 0
  set moved_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {![dict exists $before $name]} {
      incr added_count
      lappend touched $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized_count
      lappend touched $inst
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      incr moved_count
      lappend touched $inst
    }
  }
  set removed_count 0
  dict for {name cell} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed_count
    }
  }

  # every net whose pins changed or whose cells moved loses its wire
  set dirty [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set dirty $name $net
    }
  }
  # Nets of the cells that abut a new or moved cell go too, so that the incremental global route
  # gives them new guides: a pin beside a new neighbour can lose its access point (DRT-1231 on a
  # kept net, fourth pass). The detailed route removes every wire in any case (route_in_sessions
  # below), so these guides are what it follows. A 3 by 3 window of
  # 4 um bins took 110,916 nets on the fourth pass, so only cells within half a micron to the side
  # or one row above or below count.
  set bin [ord::microns_to_dbu 4]
  set side [ord::microns_to_dbu 0.5]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
  }
  set neighbours 0
  set neighbour_cells 0
  foreach inst $touched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $side}]
    set x1 [expr {[$box xMax] + $side}]
    set y0 [expr {[$box yMin] - $row_height}]
    set y1 [expr {[$box yMax] + $row_height}]
    set column [expr {[$box xMin] / $bin}]
    set row [expr {[$box yMin] / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          if {$other eq $inst} continue
          set other_box [$other getBBox]
          if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
          incr neighbour_cells
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $dirty [$net getName]]} continue
            dict set dirty [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
  set rerouted 0
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 62 "$added_count cells added, $resized_count resized, $moved_count moved, $removed_count removed, $neighbour_cells abutting, [dict size $dirty] nets changed or beside them ($neighbours beside), $rerouted wires removed"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$stage.rpt
  save_stage [file rootname $odb]_grt.odb
  route_in_sessions $stage $odb $spef $report $mode
}

# The detailed route after the edits runs in a session of its own, from the database saved after
# the incremental global route, with its guides. In mode guides it routes every net from the
# guides alone, as stage 5_2_route does. A route on top of the kept wires stopped at DRT-1231 (a
# pin without access point) in its third iteration in four of five rounds: both rounds of the
# ninth and the tenth pass; on the ninth a retry in the stopped session kept the router's state
# and ended at 1,758 violations. On the tenth pass the session after each stop, from the guides
# alone, routed clean. In those rounds every net kept its guides, so the router took every net
# again on top of its wires.
# In mode kept, for an edit of a few cells, the first session routes on top of the kept wires,
# with every net's guides, as the ECO's route does (eco/route.tcl; with the kept nets' guides
# cleared, the sixth pass's patch was left with 1,857 violations). If that session stops or
# leaves violations, a second session routes from the guides alone.
proc route_in_sessions {stage odb spef report {mode guides}} {
  global report_dir
  set ::env(ROUTED_STAGE) $stage
  set ::env(ROUTED_IN) [file rootname $odb]_grt.odb
  set ::env(ROUTED_OUT) $odb
  set ::env(ROUTED_SPEF) $spef
  set ::env(ROUTED_REPORT) $report
  set sessions [expr {$mode eq "kept" ? {kept guides} : {guides}}]
  foreach session $sessions {
    set route_log $report_dir/${stage}_route_$session.log
    file delete -force $route_log
    set ::env(ROUTED_MODE) $session
    set ::env(ROUTED_LOG) $route_log
    set command [list openroad -exit -no_init -threads $::env(ROUTE_THREADS) \
      -log $report_dir/${stage}_session_$session.log flow/routed_detail.tcl]
    if {$session eq "kept"} {
      utl::info FLW 84 "$stage detailed route in a session of its own, on top of the kept wires"
    } else {
      utl::info FLW 77 "$stage detailed route in a session of its own, from the guides alone"
    }
    if {![catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
      return
    }
    set text ""
    if {[file exists $route_log]} {
      set file [open $route_log]
      set text [read $file]
      close $file
    }
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      set message "DRT-1231 on $pin_name"
    }
    utl::warn FLW 85 "detailed route after the $stage edits, session $session, stopped: $message"
  }
  if {[regexp {^DRT-1231} $message]} {
    utl::error FLW 79 "detailed route after the $stage edits stopped at $message"
  }
  utl::error FLW 65 "detailed route after the $stage edits stopped: $message"
}

# the session of one detailed route attempt (flow/routed_detail.tcl)
proc route_detailed_session {} {
  global report_dir
  set stage $::env(ROUTED_STAGE)
  set route_log $::env(ROUTED_LOG)
  set block [ord::get_db_block]
  set removed 0
  if {$::env(ROUTED_MODE) ne "kept"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
  }
  utl::info FLW 81 "$removed wires removed before the detailed route"
  # A session on top of the kept wires that has not routed clean in 20 iterations gives way to
  # one from the guides alone; the ninth pass's stopped session stood still from its fourth.
  set iterations [expr {$::env(ROUTED_MODE) eq "kept" ? 20 : 64}]
  tee -file $route_log "detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter $iterations -verbose 1"
  # The router's last count must be zero: on the ninth pass the retry after DRT-1231 ended its 64
  # iterations with 1,758 violations, and the stage went on to save the database.
  set file [open $route_log]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $file]]
  close $file
  if {[llength $counts] == 0} {
    utl::error FLW 68 "no violation count in $route_log"
  }
  if {[lindex $counts end] != 0} {
    utl::error FLW 69 "detailed route after the $stage edits left [lindex $counts end] violations ($report_dir/${stage}_drc.rpt)"
  }
  check_antennas -report_file $report_dir/${stage}_antennas.txt

  global_connect
  check_supplies
  check_placement -verbose
}
