read_db $::env(DTC_BUILD)/6_final.odb

# signal and clock wiring with macros and cells; no power grid and no fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true

set die [[ord::get_db_block] getDieArea]
save_image -width 760 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  [expr {[info exists ::env(ROUTED_IMAGE)] ? $::env(ROUTED_IMAGE) : "runs/dtc-routed.png"}]
exit
