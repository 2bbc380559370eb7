read_netlist old $old_netlist
read_netlist new $new_netlist
read_functions $platform
utl::info FLW 61 "netlists read: [array size old_master] and [array size new_master] cells"

set pattern_bits 8192
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
expr {srand(20261221)}

proc registers {prefix} {
  upvar #0 ${prefix}_master master
  set cells {}
  foreach cell [array names master] {
    if {[is_register $master($cell)]} { lappend cells $cell }
  }
  return $cells
}

# Synthesis numbers some registers, keeps one name of a merged group, and flattens register
# arrays by an index that moves when the array grows, so a name can stand for another
# register in the other netlist. Registers named in one netlist only are first paired by the
# value of their data input with all of them held at 0, which also pairs registers that read
# their own output. Then every new register is matched to the old one whose data input has
# the same value and clock, where no register of that name does, until the matching holds.
array unset register_key
set old_registers [dict create]
foreach cell [registers old] {
  dict set old_registers $cell 1
}
set new_only {}
foreach cell [registers new] {
  if {![dict exists $old_registers $cell]} {
    set register_key(new:$cell) held
    lappend new_only $cell
  }
}
set old_only {}
foreach cell [registers old] {
  if {![info exists new_master($cell)] || ![is_register $new_master($cell)]} {
    set register_key(old:$cell) held
    lappend old_only $cell
  }
}
set leaf_values(held) 0

proc data_key {prefix cell} {
  global data_keys
  if {[info exists data_keys($prefix:$cell)]} { return $data_keys($prefix:$cell) }
  set data_keys($prefix:$cell) [data_value_key $prefix $cell]
}
proc data_value_key {prefix cell} {
  global pattern_mask
  set pins [set ::${prefix}_pins($cell)]
  set data [net_value $prefix [dict get $pins D]]
  if {$data == 0 || $data == $pattern_mask} { return "" }
  set hex [format %llx $data]
  return "[zlib crc32 $hex]:[string length $hex],[net_id $prefix [dict get $pins CLK]]"
}
proc unique_keys {prefix cells} {
  set by_key [dict create]
  foreach cell $cells {
    set key [data_key $prefix $cell]
    if {$key ne ""} { dict lappend by_key $key $cell }
  }
  dict for {key found} $by_key {
    if {[llength $found] > 1} { dict unset by_key $key }
  }
  return $by_key
}
set old_keys [unique_keys old $old_only]
set paired 0
dict for {key found} [unique_keys new $new_only] {
  if {[dict exists $old_keys $key]} {
    set register_key(new:[lindex $found 0]) "reg:[lindex [dict get $old_keys $key] 0]"
    incr paired
  } else {
    set register_key(new:[lindex $found 0]) "new:[lindex $found 0]"
  }
}
foreach cell $new_only {
  if {$register_key(new:$cell) eq "held"} { set register_key(new:$cell) "new:$cell" }
}
foreach cell $old_only {
  unset register_key(old:$cell)
}
utl::info FLW 67 "registers named in one netlist only: [llength $old_only] old, [llength $new_only] new, $paired paired"

proc match_rounds {} {
  global register_key old_registers
  for {set round 1} {$round <= 6} {incr round} {
    foreach prefix {old new} {
      array unset ::${prefix}_value
      clear_ids $prefix
    }
    array unset ::data_keys
    set claimed [dict create]
    set open_new {}
    foreach cell [registers new] {
      set name [register_name new $cell]
      set old_cell [string range $name 4 end]
      if {[string match reg:* $name] && [data_key new $cell] eq [data_key old $old_cell] && [data_key new $cell] ne ""} {
        dict set claimed $old_cell $cell
      } else {
        lappend open_new $cell
      }
    }
    set by_key [unique_keys old [lmap cell [registers old] {expr {[dict exists $claimed $cell] ? [continue] : $cell}}]]
    set moves 0
    foreach cell $open_new {
      set key [data_key new $cell]
      set name [register_name new $cell]
      set kept [string range $name 4 end]
      if {$key ne "" && [dict exists $by_key $key]} {
        set wanted "reg:[lindex [dict get $by_key $key] 0]"
      } elseif {[string match reg:* $name] && [dict exists $old_registers $kept] && ![dict exists $claimed $kept]} {
        set wanted $name
      } elseif {[dict exists $old_registers $cell] && ![dict exists $claimed $cell]} {
        set wanted "reg:$cell"
      } else {
        set wanted "new:$cell"
      }
      if {$wanted ne $name} {
        set register_key(new:$cell) $wanted
        incr moves
      }
    }
    utl::info FLW 65 "register matching round $round: [dict size $claimed] matched in value, $moves renamed"
    if {$moves == 0} break
  }
}

match_rounds

# Registers that are numbered in both netlists and whose data input has changed are paired by
# a named output net, or else by the registers that they feed, where each is the other's best
# match over half of them.
foreach prefix {old new} {
  foreach cell [array names ${prefix}_pins] {
    foreach {pin net} [set ${prefix}_pins($cell)] {
      if {![is_output $pin]} { lappend ${prefix}_loads($net) $cell }
    }
  }
}
proc fed_registers {prefix cell} {
  upvar #0 ${prefix}_pins pins ${prefix}_loads loads ${prefix}_master master
  set found [dict create]
  set queue [list [dict get $pins($cell) QN]]
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < 5000} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || ![info exists loads($net)]} continue
    dict set seen $net 1
    foreach load $loads($net) {
      set function [cell_function $master($load)]
      if {$function eq "DFFHQN"} {
        dict set found [register_name $prefix $load] 1
      } elseif {$function eq "ICG" || [string match fakeram* $function]} {
        dict set found $load 1
      } else {
        foreach {pin output} $pins($load) {
          if {[is_output $pin]} { lappend queue $output }
        }
      }
    }
  }
  return [dict keys $found]
}
proc overlap {first second} {
  set common [llength [lmap name $first {expr {$name in $second ? 1 : [continue]}}]]
  return [expr {2.0 * $common / max(1, [llength $first] + [llength $second])}]
}
set claimed_old [dict create]
foreach cell [registers new] {
  dict set claimed_old [string range [register_name new $cell] 4 end] 1
}
set open_old [lmap cell $old_only {expr {[dict exists $claimed_old $cell] ? [continue] : $cell}}]
set open_new [lmap cell $new_only {expr {[string match new:* [register_name new $cell]] ? $cell : [continue]}}]
set old_fed [dict create]
foreach cell $open_old {
  dict set old_fed $cell [fed_registers old $cell]
}
set new_fed [dict create]
foreach cell $open_new {
  dict set new_fed $cell [fed_registers new $cell]
}
proc best_match {cell fed candidates candidate_fed} {
  set best ""
  set best_score 0.5
  foreach candidate $candidates {
    set score [overlap $fed [dict get $candidate_fed $candidate]]
    if {$score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  return $best
}
set paired 0
set by_output [dict create]
foreach cell $open_new {
  dict set by_output [dict get $new_pins($cell) QN] $cell
}
foreach cell $open_old {
  set output [dict get $old_pins($cell) QN]
  if {![regexp {^_\d+_$} $output] && [dict exists $by_output $output]} {
    set register_key(new:[dict get $by_output $output]) "reg:$cell"
    incr paired
    continue
  }
  set match [best_match $cell [dict get $old_fed $cell] $open_new $new_fed]
  if {$match ne "" && [best_match $match [dict get $new_fed $match] $open_old $old_fed] eq $cell} {
    set register_key(new:$match) "reg:$cell"
    incr paired
  }
}
utl::info FLW 68 "[llength $open_old] old and [llength $open_new] new registers left, $paired paired by the registers they feed"
if {$paired} match_rounds

# register and clock gate names of the old netlist, as leaves of a cone
set old_leaves {}
foreach cell [array names old_master] {
  set function [cell_function $old_master($cell)]
  if {$function eq "DFFHQN"} {
    dict set old_leaves "reg:$cell" 1
  } elseif {$function eq "ICG"} {
    dict set old_leaves "gate:$cell" 1
  }
}

# whether a net of the new netlist reads a register or clock gate that the old one lacks
proc reads_new_leaf {net} {
  global new_driver new_master new_pins register_key old_leaves new_leaf
  if {[info exists new_leaf($net)]} { return $new_leaf($net) }
  set new_leaf($net) 0
  if {![info exists new_driver($net)]} { return 0 }
  lassign $new_driver($net) cell pin
  if {$cell eq ""} { return 0 }
  set function [cell_function $new_master($cell)]
  if {$function eq "DFFHQN"} {
    return [set new_leaf($net) [expr {![dict exists $old_leaves [register_name new $cell]]}]]
  }
  if {$function eq "ICG"} {
    return [set new_leaf($net) [expr {![dict exists $old_leaves "gate:$cell"]}]]
  }
  if {[string match fakeram* $function]} { return 0 }
  foreach {input input_net} $new_pins($cell) {
    if {![is_output $input] && [reads_new_leaf $input_net]} {
      return [set new_leaf($net) 1]
    }
  }
  return 0
}

# whether a net of the new netlist reads a register inside a patched instance or a new one
proc reads_patch {net} {
  global new_driver new_master new_pins reads_patch_memo
  if {[info exists reads_patch_memo($net)]} { return $reads_patch_memo($net) }
  set reads_patch_memo($net) 0
  if {![info exists new_driver($net)]} { return 0 }
  lassign $new_driver($net) cell pin
  if {$cell eq ""} { return 0 }
  set function [cell_function $new_master($cell)]
  if {$function in {DFFHQN ICG}} {
    return [set reads_patch_memo($net) [expr {[reads_new_leaf $net] || [inside_patch [register_name new $cell]]}]]
  }
  if {[string match fakeram* $function]} { return 0 }
  foreach {input input_net} $new_pins($cell) {
    if {![is_output $input] && [reads_patch $input_net]} {
      return [set reads_patch_memo($net) 1]
    }
  }
  return 0
}

# endpoint names: register, clock gate and macro inputs by the cell's name or key, and outputs
proc endpoints {prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_outputs outputs
  global register_key
  set result [dict create]
  foreach cell [array names master] {
    set function [cell_function $master($cell)]
    if {$function ni {DFFHQN ICG} && ![string match fakeram* $function]} continue
    set name [expr {$function eq "DFFHQN" ? [register_name $prefix $cell] : $cell}]
    foreach {pin net} $pins($cell) {
      if {[is_output $pin]} continue
      dict set result $name/$pin [list $cell $pin $net]
    }
  }
  foreach port $outputs {
    dict set result port:$port [list "" $port $port]
  }
  return $result
}
set old_endpoints [endpoints old]
set new_endpoints [endpoints new]

# instances of the modules that the RTL patch changes, from the patch and the top's RTL
set patched_modules {}
set file [open $rtl_patch]
foreach line [split [read $file] \n] {
  if {[regexp {^\+\+\+ b/rtl/(\w+)\.sv} $line -> module]} { lappend patched_modules $module }
}
close $file
set patched_instances {}
set file [open $top_rtl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(\w+)\s+(?:#\(.*\)\s*)?(u_\w+)\s*\(} $line -> module instance] && $module in $patched_modules} {
    lappend patched_instances $instance
  }
}
close $file
utl::info FLW 69 "patched instances: $patched_instances"
proc inside_patch {name} {
  global patched_instances
  regsub {^(reg|new):} $name "" name
  if {![regexp {^(u_\w+)\.} $name -> instance]} { return 1 }
  return [expr {$instance in $patched_instances}]
}

# An endpoint has changed where its cone differs in structure and also in value, or where
# the value cannot tell, because it reads a new register or lies inside a patched instance.
# Random patterns miss a change that needs one exact address (the new register decode took
# none of 8,192), so inside those instances a change of structure is enough. Outside them
# the patch reaches an endpoint only through outputs that are registers or read a new one.
set changed [dict create]
set new_registers {}
set proved_by_structure 0
set equal_by_value 0
dict for {name entry} $new_endpoints {
  lassign $entry cell pin net
  if {![dict exists $old_endpoints $name]} {
    if {$pin in {D ENA}} { lappend new_registers $cell }
    if {$pin eq "D" && [string match reg:* $name]} {
      utl::error FLW 66 "$cell stands for [string range $name 4 end] but has no endpoint there"
    }
    dict set changed $name $entry
    continue
  }
  set old_net [lindex [dict get $old_endpoints $name] 2]
  if {[net_id old $old_net] == [net_id new $net]} {
    incr proved_by_structure
    continue
  }
  set value [net_value new $net]
  if {$value == [net_value old $old_net] && ![reads_new_leaf $net] && ![inside_patch $name]} {
    incr equal_by_value
    continue
  }
  dict set changed $name $entry
}
set removed [lmap name [dict keys $old_endpoints] {
  expr {[dict exists $new_endpoints $name] ? [continue] : $name}
}]
if {[llength $removed]} {
  utl::error FLW 62 "[llength $removed] endpoints of the frozen netlist are gone, for example [lindex $removed 0]"
}
utl::info FLW 63 "[dict size $new_endpoints] endpoints: $proved_by_structure equal in structure, $equal_by_value equal in value on $pattern_bits patterns, [dict size $changed] changed"
utl::info FLW 64 "[llength $new_registers] new registers and clock gates"
