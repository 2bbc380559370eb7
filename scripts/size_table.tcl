set synth_db [expr {[info exists ::env(SIZE_DB)] ? $::env(SIZE_DB) : "build/dtc/1_synth.odb"}]
read_db $synth_db
set block [ord::get_db_block]

# units: the top-level instances, and inside the reassembly the instances below it
proc unit_of_name {name} {
  set path [split [regsub -all {\\} $name {}] .]
  if {[llength $path] < 2} { return top }
  set top [lindex $path 0]
  if {$top eq "u_reassembly" && [llength $path] > 2} {
    switch -glob -- [lindex $path 1] {
      u_context_table { return u_reassembly.u_context_table }
      u_desc_queue { return u_reassembly.u_desc_queue }
      g_ring_bank* { return u_reassembly.g_ring_bank }
      g_frag* { return u_reassembly.g_frag }
    }
  }
  if {$top eq "u_reassembly"} { return u_reassembly.other }
  if {[string match u_*_reset_sync $top]} { return reset_sync }
  return $top
}

# flops, clock gates and macros keep their hierarchical names in the flat database
set unit [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^_[0-9]+_$} $name]} {
    dict set unit $name [unit_of_name $name]
  }
}

proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads [[$load getInst] getName] }
    }
    if {[llength [$net getBTerms]]} { lappend loads "" }
  }
  return $loads
}

# A few flops that synthesis rebuilt after naming are called _N_ as well. Each takes the unit
# with most of the named flops, clock gates, macros and ports that its output reaches.
proc majority {votes} {
  set best unloaded
  set most 0
  dict for {candidate count} $votes {
    if {$count > $most} {
      set best $candidate
      set most $count
    }
  }
  return $best
}

set rebuilt {}
foreach inst [$block getInsts] {
  if {![dict exists $unit [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    lappend rebuilt $inst
  }
}
foreach inst $rebuilt {
  set votes [dict create]
  set seen [dict create]
  set front [loads_of $inst]
  while {[llength $front]} {
    set next {}
    foreach load $front {
      if {$load eq ""} {
        dict incr votes top
      } elseif {[dict exists $unit $load]} {
        dict incr votes [dict get $unit $load]
      } elseif {![dict exists $seen $load]} {
        dict set seen $load 1
        lappend next {*}[loads_of [$block findInst $load]]
      }
    }
    set front $next
  }
  set rebuilt_unit([$inst getName]) [majority $votes]
}
foreach inst $rebuilt {
  dict set unit [$inst getName] $rebuilt_unit([$inst getName])
}

# Synthesis names every gate _N_. A gate is charged to the unit whose flops, clock gates,
# macros or ports it feeds, and to the unit with most of those loads when it feeds several.
# Gates are taken in reverse order of the logic, each once all the gates it feeds are charged.
set pending [dict create]
set feeders [dict create]
set ready {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unit $name]} continue
  set loads [loads_of $inst]
  dict set load_list $name $loads
  set open 0
  foreach load $loads {
    if {$load ne "" && ![dict exists $unit $load]} {
      incr open
      dict lappend feeders $load $name
    }
  }
  dict set pending $name $open
  if {$open == 0} { lappend ready $name }
}
for {set next 0} {$next < [llength $ready]} {incr next} {
  set name [lindex $ready $next]
  set votes [dict create]
  foreach load [dict get $load_list $name] {
    dict incr votes [expr {$load eq "" ? "top" : [dict get $unit $load]}]
  }
  dict set unit $name [majority $votes]
  if {[dict exists $feeders $name]} {
    foreach feeder [dict get $feeders $name] {
      dict incr pending $feeder -1
      if {[dict get $pending $feeder] == 0} { lappend ready $feeder }
    }
  }
}

set rows {u_frame_sync u_bwmap u_ploam u_delineate u_port_filter u_reassembly.u_context_table
  u_reassembly.u_desc_queue u_reassembly.g_ring_bank u_reassembly.g_frag u_reassembly.other
  u_egress u_regs reset_sync top unloaded}
set labels {u_reassembly.other "``u_reassembly``, the rest" reset_sync "reset synchronizers" top "top level and ports"
  unloaded "driving nothing" total total}
set columns {cells flops inverters buffers gates area macros}
foreach row [concat $rows total] {
  foreach column $columns { dict set count $row $column 0 }
}

# the flops have only a QN output, so synthesis puts an inverter behind many of them
proc behind_flop {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match DFF* [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $unit [$inst getName]]} {
    error "[$inst getName] lies on a combinational loop"
  }
  set row [dict get $unit [$inst getName]]
  if {$row ni $rows} {
    error "[$inst getName] is in $row, which has no row in the table"
  }
  if {[$master isBlock]} {
    set kinds macros
  } else {
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch -glob -- [$master getName] {
      DFF* - SDF* { set kind flops }
      INV* { set kind [expr {[behind_flop $inst] ? "inverters" : ""}] }
      BUF* { set kind buffers }
      ICG* { set kind gates }
      default { set kind "" }
    }
    set kinds [concat cells $kind]
    foreach target [list $row total] { dict set count $target area [expr {[dict get $count $target area] + $area}] }
  }
  foreach target [list $row total] {
    foreach kind $kinds { dict set count $target $kind [expr {[dict get $count $target $kind] + 1}] }
  }
}

# the rows as a reStructuredText list-table, in the order of the data flow
proc number {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,}
}
set lines [list ".. list-table::" "   :header-rows: 1" "" "   * - unit"]
foreach heading {cells flops "inverters behind flops" buffers "clock gates" "cell area (um2)" macros} {
  lappend lines "     - $heading"
}
foreach row [concat $rows total] {
  if {$row ne "total" && [dict get $count $row cells] == 0 && [dict get $count $row macros] == 0} continue
  lappend lines "   * - [expr {[dict exists $labels $row] ? [dict get $labels $row] : "``$row``"}]"
  foreach column $columns {
    set value [dict get $count $row $column]
    lappend lines "     - [number [expr {$column eq "area" ? [format %.0f $value] : $value}]]"
  }
}

set table_file [expr {[info exists ::env(SIZE_TABLE)] ? $::env(SIZE_TABLE) : "build/flow/reports/size_table.rst"}]
set table [open $table_file w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
