#!/usr/bin/env bash
# Proves a final netlist equal to a synthesized one, register by register: every register's
# next state (its D pin where each clock gate above it passes the clock) and every output but
# the scan outputs, from matching register and macro outputs, with scan_en and test_mode free.
# ABC's iprove decides the miter as one; PASS only on its UNSATISFIABLE.
# usage: scripts/eco_equiv.sh DATABASE SYNTH_NETLIST WORK_DIR [FAULT_REGISTER]
set -uo pipefail
db=$1
synth=$2
work=$3
fault=${4:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work/lib"
fail() { echo "eco_equiv: FAIL: $*"; exit 1; }
for tool in openroad yosys yosys-abc python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f "$db" ] || fail "missing database $db"
[ -f "$synth" ] || fail "missing netlist $synth"

# the final netlist, as the database holds it
echo "read_db $db
write_verilog $work/final.v" > "$work/write_netlist.tcl"
openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
  fail "write_verilog ($work/write_netlist.log)"

python3 scripts/eco_equiv.py --first "$synth" --second "$work/final.v" --first-out "$work/gold.v" \
  --second-out "$work/gate.v" --record "$work/cut.txt" ${fault:+--fault "$fault"} || fail "cutting the netlists"
cat "$work/cut.txt"

# the combinational cells' functions; registers, clock gates and macros are cut above, and
# a cell that no Liberty defines with a function stops hierarchy -check
libs=""
for group in AO OA SIMPLE INVBUF; do
  for vt in R L SL; do
    file=$(ls "$platform"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz 2> /dev/null | head -n 1)
    [ -n "$file" ] || fail "no Liberty for $group $vt"
    zcat "$file" > "$work/lib/${group}_${vt}.lib" || fail "zcat $file"
    libs="$libs read_liberty -ignore_miss_func $work/lib/${group}_${vt}.lib;"
  done
done
yosys -q -l "$work/yosys.log" -p "$libs
  read_verilog $work/gold.v; rename dtc gold;
  read_verilog $work/gate.v; rename dtc gate;
  hierarchy -check; flatten;
  miter -equiv -flatten gold gate miter; hierarchy -top miter;
  techmap; aigmap; opt_clean; write_aiger $work/miter.aig" > /dev/null 2>&1 || fail "yosys ($work/yosys.log)"

timeout "${ECO_EQUIV_TIMEOUT_S:-5400}" yosys-abc -c "&r $work/miter.aig; &ps; &put; iprove" > "$work/abc.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "ABC timed out ($work/abc.log)"
[ $status -eq 0 ] || fail "ABC exit $status ($work/abc.log)"
verdict=$(grep -E "^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)" "$work/abc.log" | tail -n 1)
echo "abc: $verdict"
case "$verdict" in
  UNSATISFIABLE*) echo "eco_equiv: PASS: the final netlist equals the synthesized one" ;;
  SATISFIABLE*) fail "the netlists differ" ;;
  *) fail "no verdict from ABC ($work/abc.log)" ;;
esac
