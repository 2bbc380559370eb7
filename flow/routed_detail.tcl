# One detailed route attempt after a routed repair round, in a session of its own (see
# route_in_sessions in flow/routed.tcl): from the round's database after its incremental global
# route to the routed database, its extraction and its timing report.
source flow/common.tcl
source flow/routed.tcl

read_libraries
read_db $build_dir/$::env(ROUTED_IN)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7

route_detailed_session

# saved before the extraction, which would drop the router's patches (flow/rcx_guard.tcl)
save_stage $::env(ROUTED_OUT)
extract_routed $::env(ROUTED_SPEF)
read_routed_constraints
report_routed $::env(ROUTED_REPORT)
