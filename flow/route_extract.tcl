source flow/common.tcl
read_libraries
read_db $build_dir/5_2_route.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The repair stage reads this file in a session of its own: after an extraction in the same
# session, the detailed router found millions of shorts against the kept wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/5_2_route.spef
