# Procedures of the last-violation stage on the routed database (flow/route_fix.tcl). Each edit
# is one named cell, written with its reason to the stage's report.

proc fix_line {report text} {
  puts $report $text
  puts "route_fix: $text"
}

# the cell that now drives a pin, by the name that insert_buffer gave it (it appends a number)
proc driver_cell {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Pins whose slew at any corner is over limit (ps), as the checker itself reports them with the
# design's limit lowered to limit for the query. A line of the report that names a pin but
# cannot be read stops the stage.
proc slew_misses {limit} {
  set_max_transition $limit [current_design]
  tee -variable text {report_check_types -max_slew -violators -no_line_splits}
  set misses {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit_read slew slack]} {
      utl::error FLW 86 "slew report line not read: $line"
    }
    lappend misses [list $name $slew]
  }
  return $misses
}

# Slew: each net with load pins over the limit gets a buffer at the centre of those pins, which
# then drives them alone, and its driver, where it is a buffer or an inverter, the next drive
# strength that is at least twice its own. A load pin whose setup slack is under setup_guard
# (ps) gets no buffer in front, since the buffer's delay would come out of that slack; its net
# then only gets the stronger driver.
proc fix_slew_routed {report limit setup_guard} {
  set block [ord::get_db_block]
  set misses [slew_misses $limit]
  set_max_transition 320 [current_design]
  fix_line $report "slew: [llength $misses] pins over $limit ps"
  set nets [dict create]
  foreach miss $misses {
    lassign $miss name slew
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fix_line $report "slew: $name ($slew ps) is a port, left as it is"
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1} {
      fix_line $report "slew: $name ($slew ps) is on no net, left as it is"
      continue
    }
    if {[sta::is_clock [sta::find_pin $name]]} {
      fix_line $report "slew: $name ($slew ps) is in a clock network, left to the tree"
      continue
    }
    dict lappend nets [get_full_name $net] [list $pin $slew]
  }
  set count 0
  dict for {net_name loads} $nets {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"] 0]
    set driver_name [expr {$driver eq "" ? "a port" : [get_full_name $driver]}]
    set load_pins {}
    set xs {}
    set ys {}
    set weakest 1e9
    set report_loads {}
    foreach load $loads {
      lassign $load pin slew
      lappend report_loads "[get_full_name $pin] $slew ps"
      if {[get_property $pin direction] ne "input"} continue
      set setup [get_property $pin slack_max]
      set weakest [expr {min($weakest, $setup)}]
      lappend load_pins $pin
      lassign [pin_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
    fix_line $report "slew: net $net_name, driver $driver_name, [llength [get_pins -of_objects [get_nets $net_name]]] pins: [join $report_loads {, }]"
    if {[llength $load_pins] && $weakest >= $setup_guard} {
      incr count
      set x [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]]
      set y [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
      if {[catch {insert_buffer -net $net_name -load_pins $load_pins -buffer_cell BUFx4f_ASAP7_75t_R \
          -location [list $x $y] -buffer_name fix_slew_$count -net_name fix_slew_net_$count} message]} {
        fix_line $report "slew: left, insert_buffer refused: $message"
        continue
      }
      fix_line $report "slew: [driver_cell [lindex $load_pins 0]] (BUFx4f_ASAP7_75t_R) at $x $y um drives [llength $load_pins] pins, setup slack at least [format %.1f $weakest] ps"
    } elseif {[llength $load_pins]} {
      fix_line $report "slew: no buffer, a load has [format %.1f $weakest] ps of setup slack"
    }
    if {$driver ne ""} {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      set stronger [stronger_master $master]
      if {$stronger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        fix_line $report "slew: driver [$inst getName] resized from $master to $stronger"
      } else {
        fix_line $report "slew: driver [$inst getName] ($master) kept"
      }
    }
  }
}

# the next buffer or inverter of the same threshold flavour with at least twice the drive
proc stronger_master {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind drive suffix vt]} {
    return ""
  }
  set steps [expr {$kind eq "BUF" ? {2 3 4f 6f 8 12f 16f} : {2 3 4 6 8 11 13}}]
  foreach step $steps {
    regexp {^(\d+)} $step -> size
    if {$size >= 2 * $drive} {
      return "${kind}x${step}_ASAP7_75t_$vt"
    }
  }
  return ""
}

# Hold: each endpoint under target (ps) at any corner gets a buffer in front of the input pin of
# its path that has the most setup slack, if that pin keeps setup_guard (ps) of setup slack.
proc fix_hold_routed {report target setup_guard} {
  set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  fix_line $report "hold: [llength $paths] endpoints under $target ps"
  # The paths are read by name before any setup query or edit, either of which invalidates them.
  set found {}
  foreach path $paths {
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
      if {[get_property $pin is_register_clock]} continue
      lappend candidates [get_full_name $pin]
    }
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $candidates]
  }
  set plan {}
  foreach item $found {
    lassign $item endpoint slack candidates
    set best ""
    set best_setup -1e9
    foreach name $candidates {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup > $best_setup} {
        set best $name
        set best_setup $setup
      }
    }
    lappend plan [list $endpoint $slack $best $best_setup]
  }
  set count 0
  foreach item $plan {
    lassign $item endpoint slack best best_setup
    set line "hold: $endpoint [format %.1f $slack] ps"
    if {$best eq "" || $best_setup < $setup_guard} {
      fix_line $report "$line, left: no input pin on the path keeps $setup_guard ps of setup slack (best [format %.1f $best_setup] ps)"
      continue
    }
    set end_pin [get_pins $endpoint]
    set now [get_property $end_pin slack_min]
    if {$now >= $target} {
      fix_line $report "$line, [format %.1f $now] ps after the buffers before it"
      continue
    }
    set best_pin [get_pins $best]
    set setup_now [get_property $best_pin slack_max]
    if {$setup_now < $setup_guard} {
      fix_line $report "$line, left: [format %.1f $setup_now] ps of setup slack at $best after the buffers before it"
      continue
    }
    incr count
    set net_name [get_full_name [get_nets -of_objects $best_pin]]
    lassign [pin_location $best_pin] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {[catch {insert_buffer -net $net_name -load_pins [list $best_pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list $x $y] -buffer_name fix_hold_$count -net_name fix_hold_net_$count} message]} {
      fix_line $report "$line, left: insert_buffer refused: $message"
      continue
    }
    fix_line $report "$line: [driver_cell $best_pin] (BUFx2_ASAP7_75t_R) in front of $best, setup slack there [format %.1f $setup_now] ps; after it, without its wire: hold [format %.1f [get_property $end_pin slack_min]] ps, setup [format %.1f [get_property $end_pin slack_max]] ps"
  }
}
