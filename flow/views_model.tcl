source flow/common.tcl
set name $::env(VIEWS_NAME)
set mode $::env(VIEWS_MODE)
set process $::env(VIEWS_CORNER)

# Liberty of this corner alone, because with a second corner loaded the model takes the slow
# corner's clock-to-output at the fast corner too
suppress_message STA 1111
suppress_message STA 1212
foreach vt {R L SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach ram $ram_masters {
  read_liberty $platform/lib/NLDM/$ram.lib
}

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The model's copy of the mode's constraints has no set_driving_cell, because
# write_timing_model counts the clock port's driving cell into every arc, and the top times its
# own drivers into the model's pins. scan_en is held at the scan flops instead of the port,
# because OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave
# every register behind a clock gate out of the shift model.
set view [open $::env(VIEWS_SDC)]
set lines [split [read $view] \n]
close $view
set scan_hold {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]}
set sdc $::env(VIEWS_MODEL_SDC)
set copy [open $sdc w]
foreach line $lines {
  if {[string match set_driving_cell* $line]} continue
  if {$line eq {set_case_analysis 1 [get_ports scan_en]}} { set line $scan_hold }
  puts $copy $line
}
close $copy

tee -variable sdc_log [list read_sdc $sdc]
if {[regexp -line {^\[WARNING STA-\d+\].*not found} $sdc_log line]} {
  utl::error FLW 60 "$sdc matches nothing with: $line"
}
set_propagated_clock [all_clocks]

# the cell is the block's top module in both revisions, and the library is named after the views
write_timing_model -library_name ${name}_${mode}_${process} -cell_name $::env(VIEWS_CELL) $::env(VIEWS_LIB)
