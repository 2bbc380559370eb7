source flow/tree.tcl
source eco/stage.tcl
set start $::env(ECO_START)
set start_spef [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : ""}]
set edit_only [expr {[info exists ::env(ECO_EDIT_ONLY)] && $::env(ECO_EDIT_ONLY)}]
set record [open $report_dir/[expr {$edit_only ? "eco_edit.txt" : "eco.txt"}] w]

# new cells and rewired endpoints from eco/compare.py
set patch_cells {}
set patch_rewired {}
source $flow_build/eco_patch.tcl
set compare [open $report_dir/eco_compare.txt]
foreach line [split [string trim [read $compare]] \n] {
  if {![string match "  changed *" $line]} { note $line }
}
close $compare

read_libraries
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1 }
  if {[llength [$net getGuides]]} { set guided 1 }
  if {$routed && $guided} break
}
# The edits alone need no timing and no router, so an edit-only run stops after
# legalization with the edited database and leaves the slack to the full step.
if {!$edit_only} {
  load_timing
  if {$start_spef ne "" && [file exists $start_spef]} {
    # for each corner: read once, the fast corner's hold came out up to 22 ps too good
    read_spef -corner slow $start_spef
    read_spef -corner fast $start_spef
    set parasitics $start_spef
  } else {
    set parasitics [update_parasitics]
  }
  note "start $start, [llength [$block getInsts]] instances, parasitics: $parasitics"
  report_slack eco_before "before the patch"

  # the same on global-route parasitics, which the repair step compares with
  if {$guided} {
    estimate_parasitics -global_routing
    report_slack eco_before_grt "before the patch, global-route parasitics"
  }
  set file [open $report_dir/eco_start_slack.txt w]
  puts $file [format "%.1f %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $file
} else {
  note "start $start, [llength [$block getInsts]] instances, edits only"
}
set_dont_use $dont_use

# The global router follows every edit from here. On a routed start it must be opened before
# the first edit, or the detailed router takes every net again.
if {$guided && !$edit_only} {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
}
set fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
if {$fillers} {
  remove_fillers
}
note "fillers removed: $fillers"

# The net that a new load of a port takes. The frozen flow put an input buffer (input*) between
# most input ports and their loads, and a new load takes that buffer's output, so that the port
# still meets only its buffer (sign-off electrical, port buffers).
proc port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match input* [$inst getName]] &&
        [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
      }
    }
  }
  return $net
}

# database net of a source: a frozen net by its driver, a port, or a constant
proc database_net {source} {
  global block
  set kind [lindex $source 0]
  if {$kind eq "port"} {
    return [port_net [lindex $source 1]]
  }
  foreach {cell pin} [lindex $source 1] {
    if {$cell eq ""} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL"} { return [port_net $pin] }
      continue
    }
    set inst [$block findInst [db_name $cell]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  utl::error FLW 70 "no net in the database for [lindex $source 1]"
}

set taken {}
foreach entry $patch_cells {
  lassign $entry cell master inputs outputs clock
  lappend taken $cell
  set new_master($cell) $master
  set new_inputs($cell) $inputs
  set new_outputs($cell) $outputs
  set new_clock($cell) $clock
}
note "cells taken from the patched netlist: [llength $taken], endpoints rewired: [llength $patch_rewired]"

# spare cells, free where their data inputs still sit on their island's tie
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\w+_\d+$} [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [string map {SDFH DFFHQN} [cell_function [[$inst getMaster] getName]]] $inst
  }
}

# Each taken cell is placed at the mean of what it connects to, found in rounds because a
# cell can connect only to other taken cells.
set fixed_points [dict create]
proc add_point {cell point} {
  global fixed_points
  dict lappend fixed_points $cell $point
}
set neighbours [dict create]
proc source_point {source} {
  set net [database_net $source]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [location [$driver getInst]]
}
foreach cell $taken {
  foreach {pin source} $new_inputs($cell) {
    switch -- [lindex $source 0] {
      db - port {
        set point [source_point $source]
        if {$point ne ""} { add_point $cell $point }
      }
      new {
        dict lappend neighbours $cell [lindex $source 1]
        dict lappend neighbours [lindex $source 1] $cell
      }
    }
  }
}
foreach entry $patch_rewired {
  lassign $entry name pin source
  set endpoint [$block findInst [db_name $name]]
  if {$endpoint eq "NULL"} { utl::error FLW 75 "rewired endpoint $name is not in the database" }
  if {[lindex $source 0] eq "new"} {
    add_point [lindex $source 1] [location $endpoint]
  }
}
array unset place
for {set round 0} {$round < 30} {incr round} {
  foreach cell $taken {
    set points [expr {[dict exists $fixed_points $cell] ? [dict get $fixed_points $cell] : {}}]
    if {[dict exists $neighbours $cell]} {
      foreach other [dict get $neighbours $cell] {
        if {[info exists place($other)]} { lappend points $place($other) }
      }
    }
    if {![llength $points]} continue
    set place($cell) [list [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
      [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
  }
}
# A new clock gate goes to the mean of the flops that it clocks, beside its clock buffer, as
# the tree's gates stand by their subtrees. At the mean of its enable and scan enable sources
# it stood 150 um from its flops, and took 65 ps to its buffer at FF.
foreach cell $taken {
  if {[cell_function $new_master($cell)] ne "ICG"} continue
  set points {}
  foreach other $taken {
    lassign $new_clock($other) kind clock_driver
    if {$kind eq "gate" && $clock_driver eq $cell && [info exists place($other)]} { lappend points $place($other) }
  }
  if {![llength $points]} continue
  set place($cell) [list [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
    [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
}
foreach cell $taken {
  if {![info exists place($cell)]} { utl::error FLW 74 "no place found for $cell" }
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched $net 1 }
}

# cells: a free spare of the same function within reach, else a new instance
set reach [ord::microns_to_dbu 40]
set created [dict create]
set from_spares {}
set resized_spares {}
set added {}
set index 0
foreach cell $taken {
  set master $new_master($cell)
  set function [cell_function $master]
  if {$function eq "DFFHQN"} {
    regexp {x(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt
    set master SDFHx${drive}_ASAP7_75t_$vt
    set name [db_name $cell]
  } elseif {$function eq "ICG"} {
    # the tree's own gates are ICGx5 in SLVT; an ICGx1 took 65 ps to its clock buffer at FF
    set master ICGx5_ASAP7_75t_SL
    set name [db_name $cell]
  } else {
    set name eco_gate_[incr index]
  }
  set inst ""
  if {[dict exists $spares $function]} {
    set best ""
    foreach spare [dict get $spares $function] {
      set gap [distance [location $spare] $place($cell)]
      if {$gap <= $reach && ($best eq "" || $gap < $best_gap)} {
        set best $spare
        set best_gap $gap
      }
    }
    if {$best ne ""} {
      set inst $best
      dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} { $iterm disconnect }
      }
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        lappend resized_spares $inst
      }
      if {$function eq "DFFHQN"} {
        lappend from_spares "[$inst getName] as $cell"
      } else {
        lappend from_spares "[$inst getName] as $master"
      }
    }
  }
  # an old register can hold the name that synthesis gave the new one
  if {$function in {DFFHQN ICG} && [$block findInst $name] ne "NULL"} {
    set name ${name}_eco
  }
  if {$inst eq ""} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend added $inst
  } elseif {$function eq "DFFHQN"} {
    $inst rename $name
  }
  dict set created $cell $inst
}
note "spares used: [llength $from_spares], of them swapped to another master: [llength $resized_spares]"
foreach line $from_spares {
  note "  spare $line"
}

# output nets; a spare flop keeps its scan output net
set net_index 0
foreach cell $taken {
  set inst [dict get $created $cell]
  foreach {pin net} $new_outputs($cell) {
    set iterm [$inst findITerm $pin]
    set db_net [$iterm getNet]
    if {$db_net eq "NULL"} {
      set db_net [odb::dbNet_create $block eco_net_[incr net_index]]
      $iterm connect $db_net
    }
    set new_net($cell/$pin) $db_net
  }
}

proc source_net {source near} {
  global new_net block db created tie_index
  switch -- [lindex $source 0] {
    db - port { return [database_net $source] }
    new { return $new_net([lindex $source 1]/[lindex $source 2]) }
  }
  set low [expr {[lindex $source 1] == 0}]
  set master [expr {$low ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
  set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[incr tie_index]]
  set net [odb::dbNet_create $block eco_tie_net_$tie_index]
  [$tie findITerm [expr {$low ? "L" : "H"}]] connect $net
  $tie setLocation {*}$near
  $tie setPlacementStatus PLACED
  lappend ::added $tie
  return $net
}
set tie_index 0

# inputs of the taken cells
foreach cell $taken {
  set inst [dict get $created $cell]
  foreach {pin source} $new_inputs($cell) {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [source_net $source $place($cell)]
  }
}

# rewired endpoints
set swept {}
foreach entry $patch_rewired {
  lassign $entry name pin source
  set name [db_name $name]
  set iterm [[$block findInst $name] findITerm $pin]
  lappend swept [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $source [location [$block findInst $name]]]
  touch [$iterm getNet]
}

# clock leaves by their gate, or core_clk where no gate is above them
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root ""
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm ne ""} {
    set root [$bterm getName]
  } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {_copy\d+$} [$inst getName] "" root
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  return [set clock_roots($net) $root]
}
# clock nets by root: {root {{net location instance} ...}} for the instances whose master
# matches pattern, and the entry nearest to a point
proc clock_pins {pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend found [clock_root $net] [list $net [location $inst] $inst]
  }
  return $found
}
proc nearest_entry {table root point} {
  set best ""
  foreach entry [dict get $table $root] {
    lassign $entry net location inst
    set gap [distance $location $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $entry
      set best_gap $gap
    }
  }
  return $best
}
set leaves [clock_pins SDFH*]
proc nearest_leaf {root point} {
  return [nearest_entry $::leaves $root $point]
}

# The frozen tree hangs each clock gate on a tap net, one level above the leaf buffers, and
# the gate's lift buffer takes the place of a leaf buffer, so that its flops are clocked with
# the ungated ones. A new gate hangs on the clock net of the nearest frozen gate under the same
# root: on a leaf net, as in the ECO run before this rule, its flops were clocked about 200 ps
# after their scan neighbours at FF on placement parasitics (hold -195.4 ps on their scan inputs).
set gates [clock_pins ICG*]
proc nearest_gate_net {root point} {
  return [nearest_entry $::gates $root $point]
}

# New flops hang on the nearest leaf of their gate's tree or on their new gate, and the new
# gate on the clock net of the nearest frozen gate (above). A flop goes into the scan chain
# ahead of the nearest flop on its leaf, or on any core_clk leaf where its gate is new, and
# shares that flop's scan enable branch.
foreach cell $taken {
  set function [cell_function $new_master($cell)]
  if {$function ni {DFFHQN ICG}} continue
  set inst [dict get $created $cell]
  lassign $new_clock($cell) kind clock_driver
  if {$kind eq "gate" && [dict exists $created $clock_driver]} {
    set gate_net [[[dict get $created $clock_driver] findITerm GCLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $gate_net
    set chain_root core_clk
  } else {
    set root $clock_driver
    set current [[$inst findITerm CLK] getNet]
    if {$function eq "ICG"} {
      lassign [nearest_gate_net $root $place($cell)] gate_clock_net location neighbour
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $gate_clock_net
      note "  clock: [$inst getName] on [$gate_clock_net getName], the clock net of [$neighbour getName]"
    } elseif {$current eq "NULL" || [clock_root $current] ne $root} {
      lassign [nearest_leaf $root $place($cell)] leaf_net
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $leaf_net
    }
    set chain_root $root
  }
  if {$function ne "DFFHQN" || $inst ni $added} continue
  set next [lindex [nearest_leaf $chain_root $place($cell)] 2]
  set scan_in [$next findITerm SI]
  touch [$scan_in getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$inst findITerm SI] connect [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  note "  scan: $cell ahead of [$next getName]"
}

# A new clock gate drives its flops through one clock buffer at their centre, as the tree
# builder gives the other gates a buffered subtree. The buffer is the leaf buffers' BUFx24,
# which drive up to 30 flops each; a BUFx6f took 65 ps to the new counter's 32 flops at FF.
set clock_buffers 0
set cell_of [dict create]
dict for {cell inst} $created {
  dict set cell_of $inst $cell
}
dict for {cell inst} $created {
  if {[cell_function $new_master($cell)] ne "ICG"} continue
  set gate_net [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $sinks]} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clkbuf_eco_[incr clock_buffers]]
  set leaf_net [odb::dbNet_create $block clknet_eco_$clock_buffers]
  $leaf_net setSigType CLOCK
  $gate_net setSigType CLOCK
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set owner [$iterm getInst]
    lassign [expr {[dict exists $cell_of $owner] ? $place([dict get $cell_of $owner]) : [location $owner]}] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $leaf_net
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  touch $gate_net
  touch $leaf_net
  note "  clock: [llength $sinks] flops of [$inst getName] behind [$buffer getName]"
}

# Dead gates go, from the rewired endpoints back, until a net still has a load. Registers,
# clock gates, macros and the spares' ties stay.
set removed {}
while {[llength $swept]} {
  set next_round {}
  foreach net [lsort -unique $swept] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|ICG)} $master]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next_round [$iterm getNet]
        touch [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    dict unset touched $net
    odb::dbNet_destroy $net
  }
  set swept $next_round
}
note "dead cells removed: [llength $removed]"

# New cells go to their place and are legalized with every other cell locked.
dict for {cell inst} $created {
  if {$inst in $added} {
    $inst setLocation {*}$place($cell)
    $inst setPlacementStatus PLACED
  }
}
set movable [concat $added $resized_spares]
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $movable || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set before [dict create]
foreach inst $movable {
  dict set before $inst [$inst getLocation]
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
set largest 0
dict for {inst point} $before {
  set gap [distance $point [$inst getLocation]]
  if {$gap > 0} { incr moved }
  set largest [expr {max($largest, $gap)}]
}
note [format "legalized: %d of %d new or resized cells moved, at most %.1f um" $moved [llength $movable] [ord::dbu_to_microns $largest]]
check_placement -verbose

# Every net whose pins changed or moved loses its wires, so that the detailed router takes
# it again.
foreach inst [concat $movable [dict values $created]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { touch [$iterm getNet] }
  }
}
set unrouted 0
dict for {net flag} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
note "nets touched: [dict size $touched], of them with wires taken off: $unrouted"

# the patched netlist before global routing, for an early equivalence check
write_db $build_dir/eco_1_edit.odb
if {$edit_only} {
  note "cells added: [llength $added]"
  close $record
  exit
}

# The incremental route is bounded and may leave congestion, because on the routed database
# it kept maze routing the changed nets for over 20 minutes. The detailed router takes what is
# left.
if {$guided} {
  global_route -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $report_dir/eco_congestion.rpt
}

global_connect
check_supplies
check_timing_setup
if {$guided} {
  estimate_parasitics -global_routing
  report_slack eco_patch "after the patch, global-route parasitics"
} else {
  estimate_parasitics -placement
  report_slack eco_patch "after the patch, placement parasitics"
}

note "cells added: [llength $added]"
foreach inst $added {
  note "  added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  note "  removed $line"
}
close $record
save_stage eco_1_patch.odb
