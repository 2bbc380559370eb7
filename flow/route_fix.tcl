source flow/common.tcl
source flow/routed.tcl
source flow/route_fix_procs.tcl

# The last violations of the routed database, each mended where it lies, on the extraction of
# the second round's route, and a third pass of the setup resizer. The two repair rounds leave
# a few misses that the resizer does not take: on the tenth pass one hold endpoint at FF, where
# the second round's hold repair stopped at +0.7 ps under its 15 ps margin (RSZ-0064) because
# its 30 ps setup margin kept buffers off the path, and three pins over the slew limit at SS,
# which stayed over after both rounds' slew repair. This stage names each miss, the cell it
# adds or resizes and why, in reports/route_fix.txt, and routes the changed nets on top of the
# kept wires.
load_routed 5_4_eco.odb $flow_build/5_4_eco.spef
report_routed route_before_fix

snapshot_routed
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set fix_report [open $report_dir/route_fix.txt w]
# Pins within 10% of the 320 ps limit at SS, the second round's margin, count as misses.
fix_slew_routed $fix_report 288.0 30.0
# Setup gets a third pass of the resizer, now that the second round's cells have their wires and
# extracted parasitics: on the eleventh pass the first round's route left -50.6 ps (ninth and
# tenth: -21.3 and -24.5) on the paths from axis_tready to the egress slice's read select copies.
repair_timing -setup -setup_margin 2 -repair_tns 100 -max_passes 4
puts $fix_report [format "setup: after the resizer %.1f ps (flow extraction of the second round, new nets without wire)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
# Hold is mended to 5 ps at FF, on the path's input pin with the most setup slack, if that pin
# has 30 ps of setup slack at SS for the buffer's delay (about 20 ps) and its wire. The flow's
# extraction read the tenth pass's hold miss 1.6 ps worse than sign-off's.
fix_hold_routed $fix_report 5.0 30.0
close $fix_report

# legalization of the new and resized cells, the incremental global route and, in sessions of
# their own, the detailed route on top of the kept wires, the saved database, its extraction and
# the timing report
reroute_changed route_fix 5_5_fix.odb $flow_build/5_5_fix.spef route_after_fix kept
