source flow/common.tcl
source flow/routed.tcl

load_routed 5_2_route.odb $flow_build/5_2_route.spef
set block [ord::get_db_block]
report_routed route_before_repair

snapshot_routed

# Every edit from here on is inside one incremental global route.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# port capture lift
# Input budgets count from the mean register arrival, while a setup check takes the capture clock
# at its early, derated arrival, which on this tree is 40 to 65 ps before that mean. Registers that capture
# a failing path from an input port get a delay buffer in front of their clock pins, chosen so that
# their latest arrival stays within 45 ps of the mean (the port skew limit is 50 ps).
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock==1"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set port_capture [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} continue
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} continue
  set register [$end instance]
  set clock_pin [get_pins [get_full_name $register]/CLK]
  if {[llength $clock_pin] != 1} continue
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend port_capture $leaf $clock_pin
}
set lift_count 0
dict for {leaf pins} $port_capture {
  set pins [lsort -unique $pins]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  set headroom [expr {$register_mean + 45.0 - $latest}]

  # A lift delays the launch from the same registers too. On the fourth pass it moved the miss from
  # axis_tready to axis_tuser, so the lift may take no more than the registers' output slack.
  foreach pin $pins {
    foreach output [get_pins -of_objects [$pin instance] -filter "direction==output"] {
      set headroom [expr {min($headroom, [get_property $output slack_max] - 5.0)}]
    }
  }
  if {$headroom >= 40.0} {
    set lift_master BUFx4_ASAP7_75t_SL
  } elseif {$headroom >= 26.0} {
    set lift_master BUFx6f_ASAP7_75t_SL
  } else {
    continue
  }
  incr lift_count
  set driver [[[$block findNet $leaf] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  insert_buffer -net $leaf -load_pins $pins -buffer_cell $lift_master \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_port_lift_$lift_count -net_name clknet_port_lift_$lift_count
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
}
utl::info FLW 64 [format "%d port capture leaves lifted, register mean %.1f ps" $lift_count $register_mean]

# tie cells
# Besides the spare islands' own ties (dont_touch, left as they are), synthesis leaves one TIELO
# cell for every constant load of the block, and the scan stitch takes the scan output off it:
# on the sixth pass it drove six flop inputs over 361 um, at 0.41 ns of slew at SS (limit
# 0.32). Each load gets a tie cell of its own beside it (five more on the sixth pass's database).
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  if {[llength [get_cells -quiet -filter "ref_name == $cell" *]] == 0} continue
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# slew and capacitance, setup, then hold with setup protected
# The hold margin covers the 10 ps by which this extraction reads hold at FF better than
# sign-off's. The slew margin of 10% is for the nets that the incremental route below takes
# again beside the changed cells: on the sixth pass 38 pins that met the 0.32 ns limit before
# the stage broke it after (scan enable and scan chain nets, at up to 0.342 ns).
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
# The setup margin keeps hold buffers off paths with little setup slack. The resizer times a
# buffer's new nets without wires here (EST-0027: no estimated parasitics), so it takes them
# for cheaper than they are routed: on the eighth pass's routed database the ready paths to the
# slice's read select copies met hold at FF by 12.7 ps and setup at SS by 8.0 ps before this
# repair, and by 24.2 ps and -40.7 ps after it.
repair_hold_routed route 15 20 5

# legalization, the incremental global route and, in sessions of their own, the detailed route,
# the saved database, its extraction and the timing report
reroute_changed route_repair 5_3_repair.odb $flow_build/5_3_repair.spef route_after_repair
