#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()
times=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "== $name: FAIL"
  fi
}

# each step writes its own log, and its wall time goes into the summary
timed() {
  local name=$1
  shift
  local begin=$SECONDS
  "$@" > "build/ci/steps/$name.log" 2>&1
  local status=$?
  echo "ci: $name took $((SECONDS - begin)) s, ended at $SECONDS s" >> "build/ci/steps/$name.log"
  return $status
}

finish() {
  local name=$1
  local job=$2
  wait "$job"
  local status=$?
  echo "== $name"
  cat "build/ci/steps/$name.log"
  times+=("$(tail -n 1 "build/ci/steps/$name.log")")
  record "$name" $status
}

# a run that ends in anything but PASS, OPEN or PARTIAL fails the step
signoff_step() {
  local out=$1
  shift
  signoff run signoff/dtc.toml --out "$out" "$@" > "$out.log" 2>&1
  local status=$?
  cat "$out.log"
  [ "$status" -eq 0 ] && tail -n 1 "$out.log" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

placed=build/dtc/3_3_scan_stitch.odb
mkdir -p build/ci/steps
echo "ci: started $(date -u +%FT%TZ), $(uptime)"

# The RTL checks run beside synthesis and the grid stage, which use one core most of the
# time, and end before global placement takes its eight threads.
timed function signoff_step build/ci/function -j 6 --only lock,design,bench,coverage,mutants &
function_job=$!

# the flow through scan stitching after global placement, then the floorplan and chain check
timed flow make ci-flow &
flow_job=$!
finish flow $flow_job
ls -l --time-style=+%T build/flow/logs/*.log build/flow/logs/asap7/dtc/base/*.log 2> /dev/null | awk '{ print $6, $7 }'

# The early run times each mode and corner in its own process, so nine jobs take the nine
# at once. The shift simulation runs beside it on the same database.
timed early signoff_step build/ci/early -j 9 --early "$placed" &
early_job=$!
timed scan scripts/check_scan.sh "$placed" &
scan_job=$!
finish scan $scan_job
finish early $early_job
finish function $function_job

echo "ci: ended $(date -u +%FT%TZ), $(uptime)"
printf '%s\n' "${times[@]}"
echo "failed steps: ${names[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
