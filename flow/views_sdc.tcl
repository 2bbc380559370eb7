source flow/common.tcl
set mode $::env(VIEWS_MODE)
read_libraries
read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_SPEF_SS)
read_spef -corner fast $::env(VIEWS_SPEF_FF)

# the mode with its port budgets counted from the built tree, at both corners
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc constraints/$mode.sdc]
if {[regexp -line {^\[WARNING STA-\d+\].*not found} $sdc_log line]} {
  utl::error FLW 61 "constraints/$mode.sdc matches nothing with: $line"
}

# The view stands alone: sourced files are written in place, and the mean-arrival procedure is
# replaced by the reference pin that it picks on this layout.
proc expand {file out} {
  set source [open $file]
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^source (constraints/\S+)$} $line -> inner]} {
      expand $inner $out
    } elseif {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
      continue
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      set words [at_mean_arrival $clock]
      set slow [mean_clock_arrival $clock slow]
      set fast [mean_clock_arrival $clock fast]
      if {[llength $words] == 4} {
        set pin [sta::get_full_name [lindex $words 3]]
        puts $out [format "# port delays on %s count from its mean arrival at the registers, %.1f ps at SS and %.1f ps at FF" \
          $clock $slow $fast]
        puts $out "# with this layout's parasitics and propagated clocks. $pin is the register clock pin nearest that mean."
        puts $out "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      } else {
        puts $out "# $clock reaches no register in this mode, so its delays count from the ideal clock edge."
        puts $out "set $name \[list -clock $clock\]"
      }
    } else {
      puts $out $line
    }
  }
  close $source
}

set out [open $::env(VIEWS_SDC) w]
puts $out "# written by flow/views_sdc.tcl from constraints/$mode.sdc"
expand constraints/$mode.sdc $out
close $out
