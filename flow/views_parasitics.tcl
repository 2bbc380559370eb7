source flow/common.tcl
read_db $::env(VIEWS_DB)
set slow_spef $::env(VIEWS_SPEF_SS)
set fast_spef $::env(VIEWS_SPEF_FF)

# The tree-stage database has no wires, so it can only be estimated. Such a SPEF serves to try
# the view targets and is never handed off. With both corners loaded, estimate_parasitics
# writes one file for each, named after the corner.
if {$::env(VIEWS_PARASITICS) eq "estimate"} {
  read_libraries
  source $platform/setRC.tcl
  set source [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
  set base [file rootname $slow_spef]
  estimate_parasitics $source -spef_file $base.spef
  file rename -force ${base}_slow.spef $slow_spef
  file rename -force ${base}_fast.spef $fast_spef
  exit
}

# the kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $slow_spef
file copy -force $slow_spef $fast_spef
