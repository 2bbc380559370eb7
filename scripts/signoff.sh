#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
final=build/dtc/6_final.odb
own=build/signoff-own
passed=0
failed=0
names=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $1: pass"
  else
    failed=$((failed + 1))
    names+=("$1")
    echo "== $1: FAIL"
  fi
}

step() {
  local name=$1
  shift
  echo "== $name"
  "$@"
  record "$name" $?
}

# a check that must fail on its bad input
fault() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$own/$name.log" 2>&1; then
    record "$name" 0
  else
    tail -n 5 "$own/$name.log"
    record "$name" 1
  fi
}

# the flow to GDS, then the whole sign-off
make route gds || { echo "signoff: the flow stopped before the GDS"; exit 1; }
mkdir -p "$own"
step sign-off signoff run signoff/dtc.toml -j "$jobs" --out build/signoff/dtc ${SIGNOFF_ARGS:-}

# own checks on the final database, with sign-off's parasitics where they are needed
spef_slow=$(ls build/signoff/dtc/parasitics/*SS*.spef 2> /dev/null | head -n 1)
spef_fast=$(ls build/signoff/dtc/parasitics/*FF*.spef 2> /dev/null | head -n 1)
step scan scripts/check_scan.sh "$final" "$own/scan"
step reset scripts/check_reset_x.sh "$own/reset_x"
step floorplan make check-floorplan PLACED_DB="$final"
step vt env PLACED_DB="$final" openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl
step clock-tree make check-clock-tree CLOCK_DB="$final" CLOCK_SPEF_SLOW="$spef_slow" CLOCK_SPEF_FAST="$spef_fast"

# each own check on a bad input
fault floorplan-fault make check-floorplan-fault PLACED_DB="$final"
fault vt-fault make check-vt-fault
fault clock-tree-fault make check-clock-tree-fault CLOCK_DB="$final"
echo "== scan-fault"
SCAN_DB="$final" FAULTY_DB="$own/broken_chain.odb" FAULT=si \
  openroad -exit -no_init -threads 1 tests/scan/break_chain.tcl > "$own/break_chain.log" 2>&1
if [ $? -eq 0 ] && ! scripts/check_scan.sh "$own/broken_chain.odb" "$own/scan_fault" > "$own/scan-fault.log" 2>&1; then
  record scan-fault 0
else
  record scan-fault 1
fi

# hand-off views of the frozen design, with sign-off's parasitics
step views make -j2 views

# the late change as an ECO on the frozen database, its sign-off, own checks and views
eco=build/eco/dtc/6_final.odb
eco_own=$own/eco
mkdir -p "$eco_own"
# the patch step reads the flow's extraction of the frozen database (ECO_START_SPEF in eco/eco.mk),
# as the ECO layout on record did
step eco-flow make eco-rtl eco-synth eco-route eco-gds
step eco-check make eco-check
step eco-check-fault make eco-check-fault
step eco-sign-off signoff run signoff/dtc_eco.toml -j "$jobs" --out build/signoff/dtc_eco ${SIGNOFF_ARGS:-}
eco_slow=$(ls build/signoff/dtc_eco/parasitics/*SS*.spef 2> /dev/null | head -n 1)
eco_fast=$(ls build/signoff/dtc_eco/parasitics/*FF*.spef 2> /dev/null | head -n 1)
step eco-scan scripts/check_scan.sh "$eco" "$eco_own/scan"
step eco-reset scripts/check_reset_x.sh "$eco_own/reset_x" build/eco/rtl
step eco-floorplan make check-floorplan PLACED_DB="$eco"
step eco-vt env PLACED_DB="$eco" openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl
step eco-clock-tree make check-clock-tree CLOCK_DB="$eco" CLOCK_SPEF_SLOW="$eco_slow" CLOCK_SPEF_FAST="$eco_fast"
# the stand-in for sign-off's equiv on the ECO (README, pending sign-off items), and its bad input
step eco-equiv make check-eco-equiv
fault eco-equiv-fault make check-eco-equiv-fault
step eco-views make -j2 views VIEWS_BUILD=build/eco/dtc VIEWS_NAME=dtc_eco

echo "failed steps: ${names[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
