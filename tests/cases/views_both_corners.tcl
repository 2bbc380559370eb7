source flow/common.tcl
read_libraries
read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_SPEF_SS)
read_spef -corner fast $::env(VIEWS_SPEF_FF)
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

# the fast model from a session that holds the slow corner too
write_timing_model -scene fast -library_name $::env(VIEWS_NAME)_func_FF -cell_name $::env(VIEWS_CELL) $::env(VIEWS_LIB)
