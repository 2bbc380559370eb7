source flow/common.tcl
load_stage 3_place.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at the resistance of the thin layers, while the tree is
# routed on M4 to M7, so the tree is sized with M5.
set_wire_rc -clock -layer M5

# macros off the clock net
# The tree builder would put the fakerams on a macro tree of their own and clock them well
# before the flops, so their clock pins are taken off the net here and hung on the register
# tree below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins $iterm
  $iterm disconnect
}

# SLVT clock cells
# Every path between branches carries 5% OCV on the clock delay below their common point, and
# with RVT buffers and gates the mean register arrival was about 700 ps at SS. The clock gates
# are swapped to their SLVT twin of the same footprint, and the tree is built of SLVT buffers.
set icg_swaps 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG*_ASAP7_75t_R $name]} continue
  $inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_SL} $name]]
  incr icg_swaps
}
utl::info FLW 50 "$icg_swaps clock gates swapped to SLVT"

# With BUFx8 in the list, each level of the register tree took 45 to 90 ps over the long M5
# wires, and the mean register arrival was 761 ps, with 5% OCV on all of it past the root.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock slew on wide leaves
# The registers behind some clock gates are spread over 100 um by their data, so one leaf
# buffer drives a long net, and the clock slew at SS reached 190 ps. A leaf net of registers
# whose worst clock slew is over 60 ps at SS is split by position between its buffer and a
# second one of the same kind from the same parent net, in rounds. Both buffers move to the
# middle of their registers, since the tree builder leaves some leaf buffers 50 um or more
# from their registers, beside a dummy load that stays on the first net.
proc split_slow_leaves {round} {
  global block
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver_term [$net getFirstOutput]
    if {$driver_term eq "NULL"} continue
    set driver [$driver_term getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set points {}
    set worst 0.0
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      set pin [sta::find_pin [$iterm getName]]
      if {![get_property $pin is_register_clock]} {
        set registers_only 0
        break
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      set box [$iterm getBBox]
      lappend points [list $iterm [$box xCenter] [$box yCenter]]
    }
    if {!$registers_only || $worst <= 60.0 || [llength $points] < 2} continue
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    incr split
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_${round}_$split]
    set split_net [odb::dbNet_create $block clknet_split_${round}_$split]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $split_net
    foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] inst [list $driver $buffer] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point iterm x y
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $buffer} {
          $iterm disconnect
          $iterm connect $split_net
        }
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
  }
  estimate_parasitics -placement
  return $split
}

foreach round {1 2 3} {
  set split [split_slow_leaves $round]
  utl::info FLW 51 "clock slew round $round: $split leaf nets split"
  if {$split == 0} break
}

# leaf balance
# The builder balances each clock gate's subtree only roughly against the others and against
# the ungated registers. A leaf net whose registers arrive more than 12 ps before the 85th
# percentile of all registers gets a buffer between its driver and those registers, and the
# check repeats until none is left below. The buffer is chosen by the gap, because a BUFx4 of
# RVT takes about 58 ps at SS and overshot most gaps. Clock buffers on the net stay where they
# are, so that a lift never delays a subtree below it.
proc register_leaf_nets {} {
  set sums [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict update sums $net entry {
      dict lappend entry iterms $iterm
      dict lappend entry arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $sums
}

proc percentile {fraction} {
  set all [lsort -real [concat {*}[lmap entry [dict values [register_leaf_nets]] {dict get $entry arrivals}]]]
  return [lindex $all [expr {int($fraction * [llength $all])}]]
}

set leaf_target [percentile 0.85]
utl::info FLW 47 [format "leaf balance target %.1f ps" $leaf_target]
set lifted 0
foreach round {1 2 3 4} {
  set added 0
  dict for {net entry} [register_leaf_nets] {
    set values [dict get $entry arrivals]
    set gap [expr {$leaf_target - [tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$gap < 12.0} continue
    if {$gap < 35.0} {
      set lift_master BUFx6f_ASAP7_75t_SL
    } elseif {$gap < 50.0} {
      set lift_master BUFx4_ASAP7_75t_SL
    } else {
      set lift_master BUFx4_ASAP7_75t_R
    }
    incr lifted
    incr added
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lift_master] clkbuf_lift_$lifted]
    set lift_net [odb::dbNet_create $block clknet_lift_$lifted]
    $lift_net setSigType CLOCK
    foreach iterm [dict get $entry iterms] {
      $iterm disconnect
      $iterm connect $lift_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $lift_net
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 48 "leaf balance round $round: $added buffers"
  estimate_parasitics -placement
  if {$added == 0} break
}

foreach round {4 5 6} {
  set split [split_slow_leaves $round]
  utl::info FLW 51 "clock slew round $round: $split leaf nets split"
  if {$split == 0} break
}

# register mean arrival of core_clk at the slow corner
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock==1"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 40 [format "core_clk register mean arrival %.1f ps over %d clock pins" $register_mean [llength $arrivals]]

# arrival at every ungated core_clk tree net, from one timing update, with the box of its pins
set tree_nets {}
foreach net [$block getNets] {
  if {![string match clknet_*core_clk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lappend tree_nets [list $net $box [get_property $pin arrival_max_rise]]
}

# macro clock buffers
# Each macro gets its own buffer at its clock pin, fed from a tree net within 50 um whose
# arrival clocks the macro about 50 ps (the fakeram hold time) before the register mean, so that
# the macro inputs need no hold buffers. The delay from the tree net to the macro pin is first
# taken as 35 ps, then twice measured and the feed chosen again.
set macro_lead 50.0
set reach [ord::microns_to_dbu 50]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
proc pick_tree_net {pin_box wanted} {
  global tree_nets reach
  set best ""
  set best_error 1e9
  foreach entry $tree_nets {
    lassign $entry net box arrival
    lassign $box x_min y_min x_max y_max
    set dx [expr {max(0, $x_min - [$pin_box xCenter], [$pin_box xCenter] - $x_max)}]
    set dy [expr {max(0, $y_min - [$pin_box yCenter], [$pin_box yCenter] - $y_max)}]
    if {$dx + $dy > $reach} continue
    set error [expr {abs($arrival - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 41 "no core_clk tree net within reach of a macro clock pin"
  }
  return $best
}
proc feed_arrival {net} {
  global tree_nets
  return [lindex [lsearch -inline -index 0 $tree_nets $net] 2]
}
set macro_buffers {}
foreach iterm $macro_pins {
  set pin_box [$iterm getBBox]
  regsub -all {[\\\[\]\.]+} [[$iterm getInst] getName] _ base
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$base]
  set macro_net [odb::dbNet_create $block clknet_macro_$base]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu 3]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [pick_tree_net $pin_box [expr {$register_mean - $macro_lead - 35.0}]]
  lappend macro_buffers [list $iterm [$buffer findITerm A]]
}
foreach round {1 2} {
  estimate_parasitics -placement
  set choices {}
  foreach entry $macro_buffers {
    lassign $entry iterm input
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set delay [expr {[get_property $pin arrival_max_rise] - [feed_arrival [$input getNet]]}]
    lappend choices [list $input [pick_tree_net [$iterm getBBox] [expr {$register_mean - $macro_lead - $delay}]]]
  }
  foreach entry $choices {
    lassign $entry input net
    if {[$input getNet] eq $net} continue
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  set pin [get_pins [[[lindex $entry 0] getInst] getName]/clk]
  utl::info FLW 42 [format "%s clocked %.1f ps before the register mean" [get_full_name $pin] \
    [expr {$register_mean - [get_property $pin arrival_max_rise]}]]
}

# trunk rule
# Every core_clk tree net above the leaf level gets double width and double spacing on M6 and
# M7, where the trunk runs.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M6 M7} {
  set tech_layer [$tech findLayer $layer]
  lappend widths $layer [expr {2.0 * [ord::dbu_to_microns [$tech_layer getWidth]]}]
  lappend spacings $layer [expr {2.0 * [ord::dbu_to_microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets 0
foreach net [concat [$block findNet core_clk] [lmap entry $tree_nets {lindex $entry 0}]] {
  if {[string match *leaf* [$net getName]] || [string match clknet_macro_* [$net getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
utl::info FLW 43 "clock_trunk rule on $trunk_nets core_clk nets"

source flow/tree_report.tcl
report_tree_levels $report_dir/cts_levels.txt

save_stage 4_1_cts.odb
