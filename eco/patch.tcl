source flow/tree.tcl
source eco/stage.tcl
source eco/netlist.tcl
set start $::env(ECO_START)
set old_netlist $::env(ECO_START_NETLIST)
set new_netlist $build_dir/1_synth.v
set rtl_patch eco/rtl.patch
set top_rtl rtl/dtc.sv
set record [open $report_dir/eco.txt w]
read_libraries
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
set fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
if {$fillers} {
  remove_fillers
}
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1 }
  if {[llength [$net getGuides]]} { set guided 1 }
  if {$routed && $guided} break
}
load_timing
note "start $start, [llength [$block getInsts]] instances, $fillers fillers removed"
note "parasitics before: [update_parasitics]"
report_slack eco_before "before the patch"
set_dont_use $dont_use

# changed endpoints
source eco/compare.tcl
note "endpoints: $proved_by_structure equal in structure, $equal_by_value equal in value, [dict size $changed] changed"

# old nets by structure and by value, for the cones to read where they can
set by_structure [dict create]
foreach {net id} [array get old_sig] {
  dict lappend by_structure $id $net
}
set by_value [dict create]
foreach {net value} [array get old_value] {
  if {[is_balanced $value]} { dict lappend by_value [zlib crc32 [format %llx $value]] $net }
}

# the database net of an old net, through its driver's name
proc database_net {old_net} {
  global old_driver block
  if {![info exists old_driver($old_net)]} { return "" }
  lassign $old_driver($old_net) cell pin
  if {$cell eq ""} {
    set bterm [$block findBTerm $pin]
    return [expr {$bterm eq "NULL" ? "" : [$bterm getNet]}]
  }
  set inst [$block findInst [db_name $cell]]
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [$iterm getNet]
}

# A net of the new netlist is read from the database where an old net has its structure or,
# for a net that reads nothing of the patched instances, its value on every pattern.
# Otherwise its driver is taken in.
set taken {}
proc cone {net} {
  global cone_source new_driver new_master new_pins by_structure by_value taken
  if {[info exists cone_source($net)]} { return $cone_source($net) }
  if {$net in {const0 const1}} { return [set cone_source($net) $net] }
  set candidates {}
  set id [net_id new $net]
  if {[dict exists $by_structure $id]} { set candidates [dict get $by_structure $id] }
  set value [net_value new $net]
  set hash [zlib crc32 [format %llx $value]]
  if {[is_balanced $value] && ![reads_patch $net] && [dict exists $by_value $hash]} {
    lappend candidates {*}[dict get $by_value $hash]
  }
  foreach candidate $candidates {
    if {[net_value old $candidate] != $value} continue
    set found [database_net $candidate]
    if {$found ne ""} { return [set cone_source($net) [list db $found]] }
  }
  if {![info exists new_driver($net)] || [lindex $new_driver($net) 0] eq ""} {
    utl::error FLW 70 "net $net of the new netlist has no source in the database"
  }
  set cell [lindex $new_driver($net) 0]
  set function [cell_function $new_master($cell)]
  if {$function eq "TIELO"} { return [set cone_source($net) const0] }
  if {$function eq "TIEHI"} { return [set cone_source($net) const1] }
  if {$function eq "DFFHQN" && ![string match new:* [register_name new $cell]]} {
    utl::error FLW 71 "register $cell has no output net in the database"
  }
  set cone_source($net) [list new $net]
  if {$cell ni $taken} {
    lappend taken $cell
    foreach {pin input} $new_pins($cell) {
      if {![is_output $pin] && $pin ne "CLK"} { cone $input }
    }
  }
  return $cone_source($net)
}

# endpoints to rewire, and the cones behind them
set rewired {}
dict for {name entry} $changed {
  lassign $entry cell pin net
  if {$cell in $new_registers} continue
  if {$pin in {CLK SE}} {
    utl::error FLW 72 "the clock or scan enable of $name differs, which this stage does not change"
  }
  if {$cell eq ""} {
    utl::error FLW 73 "output $pin differs, which this stage does not change"
  }
  set source [cone $net]
  if {[cell_function $new_master($cell)] eq "DFFHQN"} {
    set cell [string range [register_name new $cell] 4 end]
  }
  lappend rewired [list [db_name $cell] $pin $source]
}
foreach cell $new_registers {
  if {$cell ni $taken} {
    lappend taken $cell
    foreach {pin input} $new_pins($cell) {
      if {![is_output $pin] && $pin ne "CLK"} { cone $input }
    }
  }
}
note "cells taken from the new netlist: [llength $taken], endpoints rewired: [llength $rewired]"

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
set loads [dict create]
foreach cell $taken {
  foreach {pin net} $new_pins($cell) {
    if {[is_output $pin] || $pin eq "CLK"} continue
    set source $cone_source($net)
    if {[lindex $source 0] eq "db"} {
      set driver [[lindex $source 1] getFirstOutput]
      if {$driver ne "NULL"} { add_point $cell [location [$driver getInst]] }
    } elseif {[lindex $source 0] eq "new"} {
      dict lappend loads [lindex $new_driver([lindex $source 1]) 0] $cell
    }
  }
}
foreach entry $rewired {
  lassign $entry name pin source
  if {[lindex $source 0] eq "new"} {
    add_point [lindex $new_driver([lindex $source 1]) 0] [location [$block findInst $name]]
  }
}
set neighbours [dict create]
dict for {driver cells} $loads {
  foreach cell $cells {
    dict lappend neighbours $driver $cell
    dict lappend neighbours $cell $driver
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
foreach cell $taken {
  if {![info exists place($cell)]} { utl::error FLW 74 "no place found for $cell" }
}

# The global router follows every edit from here, where the start has been routed.
if {$guided} {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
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
    set master [string map {_75t_R _75t_SL} $master]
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
  foreach {pin net} $new_pins($cell) {
    if {![is_output $pin]} continue
    set iterm [$inst findITerm $pin]
    set db_net [$iterm getNet]
    if {$db_net eq "NULL"} {
      set db_net [odb::dbNet_create $block eco_net_[incr net_index]]
      $iterm connect $db_net
    }
    set new_net($net) $db_net
  }
}

proc source_net {source near} {
  global new_net block db created tie_index
  switch -- [lindex $source 0] {
    db { return [lindex $source 1] }
    new { return $new_net([lindex $source 1]) }
  }
  set master [expr {$source eq "const0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
  set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[incr tie_index]]
  set net [odb::dbNet_create $block eco_tie_net_$tie_index]
  [$tie findITerm [expr {$source eq "const0" ? "L" : "H"}]] connect $net
  $tie setLocation {*}$near
  $tie setPlacementStatus PLACED
  lappend ::added $tie
  return $net
}
set tie_index 0

# inputs of the taken cells
foreach cell $taken {
  set inst [dict get $created $cell]
  foreach {pin net} $new_pins($cell) {
    if {[is_output $pin] || $pin eq "CLK"} continue
    [$inst findITerm $pin] connect [source_net $cone_source($net) $place($cell)]
  }
}

# rewired endpoints
set swept {}
foreach entry $rewired {
  lassign $entry name pin source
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
      set root [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  return [set clock_roots($net) $root]
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict lappend leaves [clock_root $net] [list $net [location $inst] $inst]
}
proc nearest_leaf {root point} {
  global leaves
  set best ""
  foreach entry [dict get $leaves $root] {
    lassign $entry net location inst
    set gap [distance $location $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $entry
      set best_gap $gap
    }
  }
  return $best
}

# New flops hang on the nearest leaf of their gate's tree or on their new gate, and the new
# gate on the nearest ungated core_clk leaf. A flop goes into the scan chain ahead of the
# nearest flop on its leaf, or on any core_clk leaf where its gate is new, and shares that
# flop's scan enable branch.
foreach cell $taken {
  set function [cell_function $new_master($cell)]
  if {$function ni {DFFHQN ICG}} continue
  set inst [dict get $created $cell]
  set clock_net [dict get $new_pins($cell) CLK]
  set clock_driver [lindex $new_driver($clock_net) 0]
  if {$clock_driver ne "" && [dict exists $created $clock_driver]} {
    set gate_net [[[dict get $created $clock_driver] findITerm GCLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $gate_net
    set chain_root core_clk
  } else {
    set root [expr {$clock_driver eq "" ? $clock_net : [db_name $clock_driver]}]
    set current [[$inst findITerm CLK] getNet]
    if {$current eq "NULL" || [clock_root $current] ne $root} {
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
# builder gives the other gates a buffered subtree.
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
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] clkbuf_eco_[incr clock_buffers]]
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
if {$guided} {
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
}

global_connect
check_supplies
check_timing_setup
note "parasitics after the patch: [update_parasitics]"
report_slack eco_patch "after the patch"

note "cells added: [llength $added]"
foreach inst $added {
  note "  added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  note "  removed $line"
}
close $record
save_stage eco_1_patch.odb
