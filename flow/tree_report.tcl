# core_clk tree by level, from the port down to the registers, with placement parasitics and
# the slow corner: nets, drivers, fanout, registers, wire length and delay at each level
proc tree_net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

proc tree_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

proc report_tree_levels {file_name} {
  set block [ord::get_db_block]
  set frontier [list [list [$block findNet core_clk] 0 0.0]]
  set levels [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net level input_arrival
      set driver [$net getFirstOutput]
      set driver_name [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
      set output_arrival [expr {$driver eq "NULL" ? 0.0 : [tree_arrival $driver]}]
      set fanout 0
      set registers 0
      set sink_sum 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        set sink_sum [expr {$sink_sum + [tree_arrival $iterm]}]
        set inst [$iterm getInst]
        set output ""
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            set output $pin
          }
        }
        if {[[$inst getMaster] isBlock] || $output eq "" || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
          incr registers
          continue
        }
        lappend next [list [$output getNet] [expr {$level + 1}] [tree_arrival $iterm]]
      }
      set sink_mean [expr {$fanout ? $sink_sum / $fanout : $output_arrival}]
      dict lappend levels $level [list $driver_name $fanout $registers [tree_net_length $net] \
        [expr {$output_arrival - $input_arrival}] [expr {$sink_mean - $output_arrival}] $sink_mean]
    }
    set frontier $next
  }

  set report [open $file_name w]
  puts $report [format "%5s %6s %6s %9s %6s %10s %9s %9s %9s  %s" level nets gates fanout regs "wire um" "cell ps" "wire ps" "sink ps" drivers]
  dict for {level rows} $levels {
    set drivers [dict create]
    set gates 0
    foreach key {fanout registers length cell wire sink} {
      set $key 0.0
    }
    foreach row $rows {
      lassign $row name row_fanout row_registers row_length row_cell row_wire row_sink
      dict incr drivers $name
      if {[string match ICG* $name]} {
        incr gates
      }
      set fanout [expr {$fanout + $row_fanout}]
      set registers [expr {$registers + $row_registers}]
      set length [expr {$length + $row_length}]
      set cell [expr {$cell + $row_cell}]
      set wire [expr {$wire + $row_wire}]
      set sink [expr {$sink + $row_sink}]
    }
    set count [llength $rows]
    set names {}
    foreach {name number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $drivers] 0 5] {
      lappend names [string map {_ASAP7_75t ""} $name]:$number
    }
    puts $report [format "%5d %6d %6d %9.1f %6d %10.1f %9.1f %9.1f %9.1f  %s" $level $count $gates \
      [expr {$fanout / $count}] [expr {int($registers)}] [expr {$length / $count}] [expr {$cell / $count}] \
      [expr {$wire / $count}] [expr {$sink / $count}] [join $names ", "]]
  }
  close $report
}
