# usage: VIEWS_DIR=build/views/dtc VIEWS_NAME=dtc VIEWS_CELL=dtc VIEWS_MODE=func openroad -exit -no_init -threads 1 scripts/check_view_sdc.tcl
source flow/common.tcl

foreach variable {VIEWS_DIR VIEWS_NAME VIEWS_CELL VIEWS_MODE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "sdc: FAIL $variable is not set"
    exit 1
  }
}
set dir $::env(VIEWS_DIR)
set name $::env(VIEWS_NAME)
set sdc ${name}_$::env(VIEWS_MODE).sdc

# the netlist and parasitics views alone, as a top reads them for flat timing
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $ram_masters {
  read_lef $platform/lef/$ram.lef
}
read_libraries
read_verilog $dir/$name.v
# the block's top module, the same in both revisions
link_design $::env(VIEWS_CELL)
read_spef -corner slow $dir/${name}_SS.spef
read_spef -corner fast $dir/${name}_FF.spef

if {[catch {tee -variable log [list read_sdc $dir/$sdc]} message]} {
  puts "sdc: FAIL $sdc does not read on $name.v: $message"
  exit 1
}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
set_propagated_clock [all_clocks]
puts [format "sdc: %s on %s.v, %d names that match nothing, setup WNS %.1f ps, hold WNS %.1f ps" $sdc $name $unmatched \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$unmatched} {
  puts "sdc: FAIL $sdc names objects that $name.v lacks"
  exit 1
}
