# Register names of the ECO database brought to the patched synthesis, so that the sign-off's
# equiv and rtl checks pair each register with the one of the same meaning.
#
# The counters' event registers are one unpacked array, logic [2:0] counter_event [COUNTERS],
# which synthesis flattens from its last element: bit b of counter c is counter_event[3 *
# (COUNTERS - 1 - c) + b]. The ECO adds counter 21 (COUNTERS from 21 to 22), so the new
# counter's event bits take the names 0 to 2, and each frozen register counter_event[k] holds
# the bit that the patched synthesis names counter_event[k + 3]. The patch step kept the frozen
# names and gave a new register whose name a frozen one held the suffix _eco. This step moves
# every frozen event register to its patched name, and the new one to the name without the
# suffix. It renames cells only: no master, place or wire changes.
#
# The step runs once on a database: where no _eco event register is left, it has run already
# and changes nothing.

# the event register names of a synthesized netlist
proc event_registers {path} {
  set netlist [open $path]
  set names [dict create]
  foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*DFFHQN\w*\s+\\?(u_regs\.counter_event\S+)} $line -> cell]} {
      dict set names $cell 1
    }
  }
  close $netlist
  if {[dict size $names] == 0} {
    utl::error FLW 71 "no event register found in $path"
  }
  return $names
}
set patched [event_registers $::env(ECO_NAMES_SYNTH)]
set frozen_names [event_registers $::env(ECO_NAMES_FROZEN)]

read_db $::env(ECO_NAMES_DB)
set block [ord::get_db_block]
set prefix {u_regs.counter_event\[}
set new_eco {}
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $prefix $name] != 0} continue
  set eco [string match *_eco $name]
  if {![regexp {^u_regs\.counter_event\\\[(\d+)\\\](\$_[A-Z0-9_]+?)$} [regsub {_eco$} $name {}] -> index suffix]} {
    utl::error FLW 70 "event register name not understood: $name"
  }
  # a frozen register keeps a name of the frozen synthesis without the suffix; the patch's
  # new registers have the suffix or a name that the frozen synthesis does not have
  if {!$eco && [dict exists $frozen_names [string map {\\ {}} $name]]} {
    lappend frozen [list $inst $index $suffix]
  } else {
    lappend new_eco [list $inst $index $suffix]
  }
}
set left [llength [lsearch -all -glob [lmap item $new_eco {[lindex $item 0] getName}] *_eco]]
if {$left == 0} {
  puts "names: no _eco event register, the names are the patched synthesis's already"
  exit
}

# two passes, because a frozen register's patched name can be another frozen register's name
set renamed 0
foreach item $frozen {
  lassign $item inst index suffix
  $inst rename "${prefix}${index}\\\]${suffix}_names"
}
foreach item $frozen {
  lassign $item inst index suffix
  set name "${prefix}[expr {$index + 3}]\\\]${suffix}"
  $inst rename $name
  incr renamed
}
foreach item $new_eco {
  lassign $item inst index suffix
  set name "${prefix}${index}\\\]${suffix}"
  if {[$inst getName] eq $name} continue
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 72 "$name is still held by another cell"
  }
  $inst rename $name
  incr renamed
}

# every event register now carries a name of the patched synthesis, and no two share one
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $prefix $name] != 0} continue
  set plain [string map {\\ {}} $name]
  if {![dict exists $patched $plain]} {
    utl::error FLW 73 "$plain is not a register of the patched synthesis"
  }
  lappend names $plain
}
if {[llength $names] != [dict size $patched]} {
  utl::error FLW 74 "[llength $names] event registers in the database, [dict size $patched] in the patched synthesis"
}
puts "names: $renamed event registers renamed, [llength $names] of [dict size $patched] patched names held"
write_db $::env(ECO_NAMES_DB).tmp
file rename -force $::env(ECO_NAMES_DB).tmp $::env(ECO_NAMES_DB)
