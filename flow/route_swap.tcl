source flow/common.tcl
source flow/routed.tcl

# Threshold swaps on the routed database, for the misses that the last-violation stage leaves.
# A cell changes only its threshold flavour, whose layout has the same outline and pins, so no
# wire changes and the stage's extraction stays valid. On the twelfth pass that stage left
# setup -3.6 ps on the output path to axis_tdata[222] and hold -2.6 ps on a stage-0 word
# register of the port filter, and sign-off read the eleventh pass's last setup miss 2.5 ps
# worse than the flow did, hence the setup target of 3 ps.
load_routed 5_5_fix.odb $flow_build/5_5_fix.spef
report_routed route_before_swap

set swap_report [open $report_dir/route_swap.txt w]

# master of the next flavour up (faster) or down (slower), or nothing
proc flavour_master {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Each pass swaps every cell on the worst path of each endpoint under target by one flavour,
# where the cell's output keeps guard (ps) of slack on the other check.
proc swap_paths {report check target guard step} {
  set other [expr {$check eq "max" ? "slack_min" : "slack_max"}]
  set word [expr {$check eq "max" ? "setup" : "hold"}]
  set swapped 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay $check -slack_max $target -group_path_count 200 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      break
    }
    # the paths are read by name before any edit, which invalidates them
    set plan {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        lappend cells [list [get_full_name $cell] [get_full_name $pin]]
      }
      lappend plan [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
    }
    set done 0
    foreach item $plan {
      lassign $item endpoint slack cells
      set names {}
      foreach entry $cells {
        lassign $entry inst pin
        set master [get_property [get_cells $inst] ref_name]
        if {[regexp {^(DHL|DLL|ICG)} $master]} continue
        # a launching flop goes faster only where its own data input keeps the guard both ways
        if {[regexp {^(DFF|SDF)} $master]} {
          if {$step < 0} continue
          set data [get_pins -quiet $inst/D]
          if {$data eq "" || [get_property $data slack_max] < $guard || [get_property $data slack_min] < $guard} continue
        }
        set next [flavour_master $master $step]
        if {$next eq ""} continue
        if {[get_property [get_pins $pin] $other] < $guard} continue
        replace_cell $inst $next
        lappend names "$inst $master -> $next"
        incr done
      }
      puts $report [format "%s pass %d: %s %.1f ps, %d cells: %s" $word $pass $endpoint $slack [llength $names] [join $names ", "]]
    }
    incr swapped $done
    if {!$done} {
      break
    }
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  puts $report [format "%s: %d cells swapped, worst %.1f ps" $word $swapped $worst]
}

swap_paths $swap_report max 3.0 15.0 1
swap_paths $swap_report min 2.0 20.0 -1
close $swap_report

# The swaps leave the incremental timing of this session unreliable (on the twelfth pass it read
# -523 ps where a fresh session on the saved database read -3.6), so the parasitics and
# constraints are read again before the report.
read_routed_spef $flow_build/5_5_fix.spef
read_routed_constraints
report_routed route_after_swap
save_stage 5_6_swap.odb
