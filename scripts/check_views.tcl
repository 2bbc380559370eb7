# usage: VIEWS_DIR=build/views/dtc VIEWS_NAME=dtc VIEWS_CELL=dtc openroad -exit -no_init -threads 1 scripts/check_views.tcl
source flow/common.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc stop {message} {
  puts "FAIL $message"
  puts "views: FAIL"
  exit 1
}

foreach variable {VIEWS_DIR VIEWS_NAME VIEWS_CELL} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { stop "$variable is not set" }
}
set dir $::env(VIEWS_DIR)
set name $::env(VIEWS_NAME)
# the cell that every view describes, the block's top module
set cell $::env(VIEWS_CELL)
set modes {func shift capture}
set corners {SS FF}
set files [list $dir/$name.gds $dir/$name.lef $dir/$name.v $dir/${name}_power.v]
foreach mode $modes {
  lappend files $dir/${name}_$mode.sdc
  foreach corner $corners { lappend files $dir/${name}_${mode}_$corner.lib }
}
foreach corner $corners { lappend files $dir/${name}_$corner.spef }
foreach file $files {
  if {![file exists $file] || [file size $file] == 0} { stop "$file is missing or empty" }
}

proc differ {first second} {
  set apart {}
  foreach item $first { if {$item ni $second} { lappend apart $item } }
  foreach item $second { if {$item ni $first} { lappend apart $item } }
  return [lrange $apart 0 4]
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $dir/$name.lef
set abstract [[ord::get_db] findMaster $cell]
if {$abstract eq "NULL"} { stop "$dir/$name.lef holds no macro $cell" }
set lef_pins {}
set supplies {}
foreach mterm [$abstract getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set signal_pins [lsort $lef_pins]
set lef_pins [lsort [concat $lef_pins $supplies]]
set obstructed [lsort -unique [lmap box [$abstract getObstructions] { [$box getTechLayer] getName }]]
puts [format "lef: %s %s, %.3f x %.3f um, %d signal pins, supplies %s, obstructions on %s" $cell [$abstract getType] \
  [ord::dbu_to_microns [$abstract getWidth]] [ord::dbu_to_microns [$abstract getHeight]] [llength $signal_pins] \
  [join [lsort $supplies] ,] [join $obstructed ,]]
if {[$abstract getType] ne "BLOCK"} { fail "the abstract is of class [$abstract getType], not BLOCK" }
if {[lsort $supplies] ne {VDD VSS}} { fail "the abstract has supply pins [lsort $supplies], not VDD and VSS" }
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructed} { fail "the abstract has no obstruction on $layer" }
}

# signal pins against the pin map, by bus and edge
set width [$abstract getWidth]
set height [$abstract getHeight]
set placed {}
foreach mterm [$abstract getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set bus [regsub {\[\d+\]$} [$mterm getName] {}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box xMax] >= $width} {
        set edge east
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box yMin] <= 0} {
        set edge south
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box yMax] >= $height} {
        set edge north
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        fail "[$mterm getName] has a shape off the die edge"
        continue
      }
      dict lappend placed "$bus $edge" [list [[$box getTechLayer] getName] [ord::dbu_to_microns $along]]
    }
  }
}
set lef_rows {}
dict for {key shapes} $placed {
  set positions [lsort -real [lmap shape $shapes { lindex $shape 1 }]]
  dict set lef_rows $key [list [llength $shapes] [join [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] ", "] \
    [format %.3f [lindex $positions 0]] [format %.3f [lindex $positions end]]]
}
set pin_map doc/pin_map.rst
if {![file exists $pin_map]} { stop "$pin_map is missing" }
set source [open $pin_map]
set entries [regexp -all -inline -line {^   [* ] - (.*)$} [read $source]]
close $source
set entries [lmap {line entry} $entries { set entry }]
set map_rows {}
foreach {port bits edge layers from to} [lrange $entries 6 end] {
  dict set map_rows "[string trim $port `] $edge" [list $bits $layers $from $to]
}
set moved 0
foreach key [lsort -unique [concat [dict keys $lef_rows] [dict keys $map_rows]]] {
  set lef [expr {[dict exists $lef_rows $key] ? [dict get $lef_rows $key] : "none"}]
  set map [expr {[dict exists $map_rows $key] ? [dict get $map_rows $key] : "none"}]
  if {$lef ne $map} {
    incr moved
    if {$moved <= 5} { fail "pins $key: abstract {$lef}, pin map {$map} (bits, layers, from, to)" }
  }
}
puts "lef: [dict size $lef_rows] pin groups by edge against [dict size $map_rows] rows of $pin_map, $moved differ"
if {$moved > 5} { fail "[expr {$moved - 5}] more pin groups differ from $pin_map" }

# timing models
read_libraries
# the models of one block share their cell name, so the timer compares their arcs as corners
suppress_message STA 1111
proc port_bits {cell} {
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} { lappend bits [[$members next] name] }
      $members finish
    } else {
      lappend bits [$port name]
    }
  }
  $ports finish
  return [lsort $bits]
}
set arc_counts {}
foreach mode $modes {
  foreach corner $corners process {slow fast} {
    set library ${name}_${mode}_$corner
    read_liberty -corner $process $dir/$library.lib
    set model [[sta::find_liberty $library] find_liberty_cell $cell]
    if {$model eq "NULL"} { fail "$library.lib holds no cell $cell"; continue }
    set roles {}
    foreach arcs [$model timing_arc_sets] { dict incr roles [$arcs role] }
    set counts [lmap role {setup hold "Reg Clk to Q"} { expr {[dict exists $roles $role] ? [dict get $roles $role] : 0} }]
    puts [format "lib: %s, %d pins, %d setup, %d hold and %d clock-to-output arcs" $library \
      [llength [port_bits $model]] {*}$counts]
    set differ [differ [port_bits $model] $lef_pins]
    if {[llength $differ]} { fail "$library.lib and the abstract differ in the pins $differ" }
    if {0 in $counts} { fail "$library.lib lacks setup, hold or clock-to-output arcs" }
    dict set arc_counts $mode $corner $counts
    if {![dict exists $arc_counts $mode [lindex $corners 0]] || [dict get $arc_counts $mode [lindex $corners 0]] ne $counts} {
      fail "$library.lib has other arcs than the [lindex $corners 0] model of $mode"
    }

    # write_timing_model counts the clock port's driving cell into every arc
    set model_sdc $dir/model/${mode}_$corner.sdc
    if {![file exists $model_sdc]} {
      fail "$model_sdc, the constraints of $library.lib, is missing"
      continue
    }
    set source [open $model_sdc]
    set drivers [regexp -all -line {^\s*set_driving_cell\s} [read $source]]
    close $source
    if {$drivers} { fail "$library.lib was written with $drivers set_driving_cell commands in $model_sdc" }
  }
}

# netlist, linked against the cells of both corners
foreach lef [list {*}[lmap vt {R L SL} { format $platform/lef/asap7sc7p5t_28_%s_1x_220121a.lef $vt }] \
    {*}[lmap ram $ram_masters { format $platform/lef/%s.lef $ram }]] {
  read_lef $lef
}
read_verilog $dir/$name.v
link_design $cell
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
puts "verilog: $name.v links with [llength [$block getInsts]] instances and [llength $ports] ports"
set differ [differ $ports $signal_pins]
if {[llength $differ]} { fail "$name.v and the abstract's signal pins differ in $differ" }
set physical 0
foreach inst [$block getInsts] {
  set signals [lmap mterm [[$inst getMaster] getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
  }]
  if {![llength $signals]} { incr physical }
}
if {$physical} { fail "$name.v keeps $physical cells without a signal pin (taps, fill)" }

# parasitics of each corner on the netlist
foreach corner $corners process {slow fast} {
  set spef $dir/${name}_$corner.spef
  set nets 0
  set source [open $spef]
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr nets }
  }
  close $source
  tee -quiet -variable log [list read_spef -corner $process $spef]
  set unknown [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  # report_parasitic_annotation covers only the command scene, which is set to each corner in
  # turn. Left at the first corner, it missed a net dropped from the fast SPEF.
  sta::set_cmd_scene [sta::find_scene $process]
  tee -quiet -variable annotation [list report_parasitic_annotation -report_unannotated]
  # drivers whose net reaches no other pin (the tree's dummy loads, unused outputs) need none
  set bare 0
  foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set iterm [$block findITerm $driver]
    if {$iterm eq "NULL"} { incr bare; continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr bare }
  }
  puts "spef: ${name}_$corner.spef, $nets nets, $unknown not in the netlist, $bare drivers of loaded nets without parasitics"
  if {$nets == 0} { fail "${name}_$corner.spef has no nets" }
  if {$unknown} { fail "${name}_$corner.spef names $unknown nets or pins that $name.v lacks" }
  if {$bare} { fail "$bare drivers of loaded nets have no parasitics in ${name}_$corner.spef" }
}

# Each mode's constraints must stand alone. The model sessions read them on the database and
# stop on a name that matches nothing.
foreach mode $modes {
  set source [open $dir/${name}_$mode.sdc]
  set text [read $source]
  close $source
  set sourced [regexp -all -line {^\s*source\s} $text]
  set notes [regexp -all -line {^# port delays on \S+ count from its mean arrival} $text]
  puts "sdc: ${name}_$mode.sdc, $sourced sourced files, $notes notes of the mean arrival"
  if {$sourced} { fail "${name}_$mode.sdc sources another file" }
  if {!$notes} { fail "${name}_$mode.sdc has no note of the clock latency convention" }
}

if {[llength $failures]} {
  puts "views: FAIL [llength $failures] checks"
  exit 1
}
puts "views: PASS"
