set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(DTC_BUILD)] ? $::env(DTC_BUILD) : "build/dtc"}]
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $flow_build/reports
file mkdir $build_dir $report_dir

set ram_masters {fakeram7_256x256 fakeram_256x128 fakeram7_128x64}
# macro x on both the site grid (0.054 um) and the M5 tracks (0.048 um)
set macro_grid 0.432
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Liberty at SS and FF for every threshold flavour; the fakeram views are typical only and
# serve both corners.
proc read_libraries {} {
  global platform ram_masters
  # the kit's libraries differ in a few arcs between corners and time some output pins
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt {R L SL} {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    foreach ram $ram_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
    }
  }
}

# Every stage reads the database of the one before, with the flow's constraints. A name in
# the constraints that matches nothing stops the stage.
proc load_stage {odb} {
  global platform dont_use build_dir
  read_libraries
  read_db $build_dir/$odb
  tee -variable sdc_log {read_sdc constraints/flow.sdc}
  if {[regexp -line {^\[WARNING STA-\d+\].*not found} $sdc_log line]} {
    utl::error FLW 1 "constraints/flow.sdc matches nothing with: $line"
  }
  source $platform/setRC.tcl
  # the platform gives M8 and M9 no resistance, which stops power grid analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use
}

proc save_stage {odb} {
  global build_dir
  write_db $build_dir/$odb.tmp
  file rename -force $build_dir/$odb.tmp $build_dir/$odb
}

# Every supply pin of every instance must sit on a net, or the cell is unpowered in the layout.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 2 "[llength $open] supply pins are unconnected, for example [lindex $open 0]"
  }
}

# check_setup must be clean: no unconstrained endpoint, unclocked register, port without a
# delay, combinational loop or stray generated clock.
proc check_timing_setup {} {
  tee -variable setup_log {check_setup -verbose}
  if {[regexp -line {^Warning: There (are|is) .*} $setup_log line]} {
    utl::error FLW 3 "check_setup: $line"
  }
}

# Macros lie inside the core, on the placement grid (x on the macro grid, y on a row or flush
# with the top of the core), with their pins on the M4 tracks, and overlap nothing.
proc check_macros {} {
  global macro_grid
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      utl::error FLW 20 "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % [ord::microns_to_dbu $macro_grid]
        || ([$box yMin] - [$core yMin]) % $row_height && [$box yMax] != [$core yMax]} {
      utl::error FLW 21 "[$inst getName] is off the placement grid"
    }
    set pin [[$inst findITerm clk] getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch} {
      utl::error FLW 22 "[$inst getName] has its pins off the M4 tracks"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        utl::error FLW 23 "[$first getName] overlaps [$second getName]"
      }
    }
  }
}

# Global placement can leave a cell deep inside a macro, where the free rows lie beyond the
# detailed placer's default reach of about 27 um: a flop of the bitmap match logic sat 27 um
# inside BM3 (DPL-0036). Every legalization may reach across the core instead (in um).
set dpl_displacement {2000 400}
proc legalize {} {
  global dpl_displacement
  detailed_placement -max_displacement $dpl_displacement
}
