set output_pins {Y QN Q GCLK L H CON SN}

proc net_names {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set items [split [string range $text 1 end-1] ,]
  } else {
    set items [list $text]
  }
  set names {}
  foreach item $items {
    set item [string trim $item]
    if {[string index $item 0] eq "\\"} {
      set item [string range $item 1 end]
    } elseif {[regexp {^1'[bh]([01])$} $item -> bit]} {
      set item const$bit
    }
    lappend names $item
  }
  return $names
}

proc is_output {pin} {
  global output_pins
  regsub {\[\d+\]$} $pin "" base
  return [expr {$base in $output_pins || $base eq "rd_out"}]
}

# A flat Yosys netlist fills <prefix>_master, <prefix>_pins (bus pins by bit), <prefix>_driver
# (an empty cell for an input port) and <prefix>_outputs.
proc read_netlist {prefix path} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver ${prefix}_outputs outputs
  array unset master
  array unset pins
  array unset driver
  set outputs {}
  set file [open $path]
  set cell ""
  while {[gets $file line] >= 0} {
    if {$cell ne ""} {
      if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin text]} {
        set nets [net_names $text]
        set index [llength $nets]
        foreach net $nets {
          incr index -1
          set name [expr {[llength $nets] > 1 ? "$pin\[$index\]" : $pin}]
          lappend pins($cell) $name $net
          if {[is_output $name]} {
            set driver($net) [list $cell $name]
          }
        }
      } elseif {[string match "*);*" $line]} {
        set cell ""
      }
      continue
    }
    if {[regexp {^  (\w+) (\\\S+|\S+)\s+\($} $line -> cell_master name]} {
      set cell [lindex [net_names $name] 0]
      set master($cell) $cell_master
      set pins($cell) {}
    } elseif {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb port]} {
      set bits [list $port]
      if {$msb ne ""} {
        set bits {}
        for {set index $msb} {$index >= $lsb} {incr index -1} {
          lappend bits "$port\[$index\]"
        }
      }
      foreach bit $bits {
        if {$direction eq "input"} {
          set driver($bit) [list "" $bit]
        } else {
          lappend outputs $bit
        }
      }
    }
  }
  close $file
}

# function of a cell without drive strength and threshold flavour
proc cell_function {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master "" base
  return $base
}

proc is_register {master} { string match DFFHQN* $master }

# A register of the new netlist is known by the name of the old one that it stands for, or
# as new. Old registers keep their own names.
proc register_name {prefix cell} {
  global register_key
  if {[info exists register_key($prefix:$cell)]} { return $register_key($prefix:$cell) }
  return "reg:$cell"
}

# Every net gets an integer, from one table for both netlists, whose equality means that the
# nets are built from the same cells on the same register, clock gate, macro and port
# outputs. Buffers are transparent.
set key_count 0
proc key_id {key} {
  global key_ids key_count
  if {![info exists key_ids($key)]} {
    set key_ids($key) [incr key_count]
  }
  return $key_ids($key)
}

proc net_id {prefix net} {
  upvar #0 ${prefix}_sig sig ${prefix}_driver driver ${prefix}_master master ${prefix}_pins pins
  global register_key
  if {[info exists sig($net)]} { return $sig($net) }
  if {[string match const? $net]} {
    return [set sig($net) [key_id $net]]
  }
  if {![info exists driver($net)]} {
    return [set sig($net) [key_id "open:$prefix:$net"]]
  }
  lassign $driver($net) cell pin
  if {$cell eq ""} {
    return [set sig($net) [key_id "port:$net"]]
  }
  set function [cell_function $master($cell)]
  switch -glob -- $function {
    TIELO { set key const0 }
    TIEHI { set key const1 }
    DFFHQN { set key [register_name $prefix $cell] }
    ICG { set key "gate:$cell" }
    fakeram* { set key "macro:$cell/$pin" }
    BUF - HB* {
      return [set sig($net) [net_id $prefix [dict get $pins($cell) A]]]
    }
    default {
      set inputs {}
      foreach {input input_net} $pins($cell) {
        if {![is_output $input]} { lappend inputs "$input=[net_id $prefix $input_net]" }
      }
      set key "$function.$pin\([join [lsort $inputs] ,]\)"
    }
  }
  return [set sig($net) [key_id $key]]
}

proc clear_ids {prefix} {
  upvar #0 ${prefix}_sig sig
  array unset sig
}

# Cell functions from the slow-corner Liberty, as Tcl expressions on the input pin names
proc read_functions {platform} {
  global cell_expr
  foreach group {AO OA SIMPLE} {
    lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz
  }
  lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  foreach path $files {
    set file [open $path]
    zlib push gunzip $file
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*cell\s*\((\S+)\)} $line -> name]} {
        set cell [cell_function $name]
      } elseif {[regexp {^\s*pin\s*\((\w+)\)} $line -> pin]} {
      } elseif {[regexp {^\s*function\s*:\s*"(.*)"} $line -> text]} {
        set arguments [lsort -unique [regexp -all -inline {\m[A-Za-z]\w*\M} $text]]
        regsub -all {\m([A-Za-z]\w*)\M} $text {$\1} text
        set cell_expr($cell.$pin) $arguments
        proc simulate_$cell.$pin $arguments "expr {([string map {! ~ * & + |} $text]) & \$::pattern_mask}"
      }
    }
    close $file
  }
}

# Random simulation of a netlist on one word of pattern_bits patterns. A leaf is known by its
# name in leaf_value, common to both netlists, and gets its random word when first read.
# A leaf's word is a pool word, xor another one rotated, because drawing every word afresh
# took most of the run.
proc random_word {} {
  global pattern_bits pattern_mask random_pool
  if {![info exists random_pool]} {
    set random_pool {}
    for {set word 0} {$word < 256} {incr word} {
      set hex ""
      for {set bit 0} {$bit < $pattern_bits} {incr bit 32} {
        append hex [format %08x [expr {int(rand() * 4294967296)}]]
      }
      lappend random_pool [expr "0x$hex"]
    }
  }
  set first [lindex $random_pool [expr {int(rand() * 256)}]]
  set second [lindex $random_pool [expr {int(rand() * 256)}]]
  set shift [expr {1 + int(rand() * ($pattern_bits - 1))}]
  return [expr {($first ^ ($second << $shift) ^ ($second >> ($pattern_bits - $shift))) & $pattern_mask}]
}

proc leaf_value {name} {
  global leaf_values
  if {![info exists leaf_values($name)]} {
    set leaf_values($name) [random_word]
  }
  return $leaf_values($name)
}

proc net_value {prefix net} {
  upvar #0 ${prefix}_value value ${prefix}_driver driver ${prefix}_master master ${prefix}_pins pins
  global register_key cell_expr pattern_mask
  if {[info exists value($net)]} { return $value($net) }
  if {$net eq "const0"} { return [set value($net) 0] }
  if {$net eq "const1"} { return [set value($net) $pattern_mask] }
  if {![info exists driver($net)]} {
    return [set value($net) [leaf_value "open:$prefix:$net"]]
  }
  lassign $driver($net) cell pin
  if {$cell eq ""} {
    return [set value($net) [leaf_value "port:$net"]]
  }
  set function [cell_function $master($cell)]
  switch -glob -- $function {
    TIELO { return [set value($net) 0] }
    TIEHI { return [set value($net) $pattern_mask] }
    DFFHQN { return [set value($net) [leaf_value [register_name $prefix $cell]]] }
    ICG { return [set value($net) [leaf_value "gate:$cell"]] }
    fakeram* { return [set value($net) [leaf_value "macro:$cell/$pin"]] }
  }
  if {![info exists cell_expr($function.$pin)]} {
    error "no function for $master($cell) pin $pin"
  }
  set arguments [lmap input $cell_expr($function.$pin) {net_value $prefix [dict get $pins($cell) $input]}]
  return [set value($net) [simulate_$function.$pin {*}$arguments]]
}

# A value that is nearly constant tells too little. The first 1024 patterns are counted.
proc is_balanced {word} {
  set ones [string length [string map {0 ""} [format %llb [expr {$word & ((1 << 1024) - 1)}]]]]
  return [expr {$ones >= 16 && $ones <= 1008}]
}
