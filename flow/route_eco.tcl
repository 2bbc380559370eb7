source flow/common.tcl
source flow/routed.tcl

# Second repair round on the routed database, timed on the repaired database's own extraction.
# The first round (flow/route_repair.tcl) times the nets of the buffers that it adds without
# wires (EST-0027), so it takes them for cheaper than they are routed: on the eighth pass a hold
# buffer with nine loads on a ready fanout branch (62.5 ps at SS) left setup at -22.6 ps, and 4
# pins over the slew limit were on nets that its incremental route laid again. Here every net of
# the first round has its wire and its extracted parasitics, so the setup and slew repair see
# them; only this round's own new nets are timed without wire.
load_routed 5_3_repair.odb $flow_build/5_3_repair.spef
report_routed route_before_eco

snapshot_routed
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 4
# The hold margin covers the flow extraction's optimism at FF against sign-off's: on the eighth
# pass the worst hold read +2.2 ps after the first round and -8.7 ps in sign-off (a PLOAM staging
# scan path). The setup margin is wider than the first round's, because a new buffer's net has
# no wire here.
repair_hold_routed route_eco 15 30 2

# legalization, the incremental global route and, in sessions of their own, the detailed route,
# the saved database, its extraction and the timing report
reroute_changed route_eco 5_4_eco.odb $flow_build/5_4_eco.spef route_after_eco
