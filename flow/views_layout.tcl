source flow/common.tcl
read_db $::env(VIEWS_DB)

# abstract with every layer that the block uses obstructed
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Cells with no signal pin (taps, fill, decap) have no function, so the plain netlist leaves
# them out. The copy with supply pins keeps every cell, as placed in the layout.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
    }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
write_verilog -include_pwr_gnd $::env(VIEWS_VERILOG_POWER)
