#!/usr/bin/env bash
# After the frozen flow's make has stopped in the ECO build: the routed repair round whose detailed
# route left violations (FLW-0069 in its session log) is routed again by eco/route_retry.tcl, on
# top of its kept wires, in at most three sessions. A session that stops at DRT-1231 (a pin without
# access point) is run again with that pin's net stripped too; one that ends with violations hands
# its database and the nets in them to the next. Any other stop is passed on.
# usage: eco/route_retry.sh DTC_BUILD FLOW_BUILD THREADS
set -uo pipefail
dtc=$1
flow=$2
threads=$3
for entry in 5_3_repair:route_repair 5_4_eco:route_eco 5_5_fix:route_fix; do
  round=${entry%%:*}
  stage=${entry#*:}
  grt=$dtc/${round}_grt.odb
  odb=$dtc/$round.odb
  [ -f "$grt" ] && { [ ! -f "$odb" ] || [ "$grt" -nt "$odb" ]; } || continue
  if ! grep -qs "FLW-0069" "$flow/reports/${stage}_session_guides.log" "$flow/reports/${stage}_session_kept.log"; then
    echo "eco: $round stopped, and not on violations left by its detailed route"
    exit 1
  fi
  echo "eco: $round left violations in its detailed route; routed again on top of its kept wires"
  # every net's guides of the round's global route, which the clean retry gives back to its database
  all_guides=$flow/${round}_all.guide
  ECO_RETRY_GRT=$grt ECO_RETRY_NETS="*" ECO_RETRY_PINS="" ECO_RETRY_GUIDES=$all_guides \
    openroad -exit -no_init -threads 1 -log "$flow/logs/${round}_guides_all.log" eco/route_guides.tcl > /dev/null 2>&1 ||
    { tail -n 5 "$flow/logs/${round}_guides_all.log"; exit 1; }
  input=${round}_grt.odb
  nets=""
  pins=""
  for attempt in 1 2 3; do
    log=$flow/logs/${round}_retry_$attempt.log
    guides=""
    if [ "$input" != "${round}_grt.odb" ]; then
      guides=$flow/${round}_retry_$attempt.guide
      ECO_RETRY_GRT=$grt ECO_RETRY_NETS="$nets" ECO_RETRY_PINS="$pins" ECO_RETRY_GUIDES=$guides \
        openroad -exit -no_init -threads 1 -log "$flow/logs/${round}_guides_$attempt.log" eco/route_guides.tcl > /dev/null 2>&1 ||
        { tail -n 5 "$flow/logs/${round}_guides_$attempt.log"; exit 1; }
    fi
    DTC_BUILD=$dtc FLOW_BUILD=$flow ECO_RETRY_ROUND=$round ECO_RETRY_ATTEMPT=$attempt ECO_RETRY_IN=$input \
      ECO_RETRY_NETS="$nets" ECO_RETRY_PINS="$pins" ECO_RETRY_GUIDES="$guides" ECO_RETRY_ALL_GUIDES=$all_guides \
      openroad -exit -no_init -threads "$threads" -log "$log" eco/route_retry.tcl > /dev/null 2>&1
    status=$?
    grep -h "FLW-009[26]" "$log"
    pin=$(grep -o "DRT-1231\] Pin [^ ]* does not" "$log" | head -n 1 | awk '{print $3}')
    if [ $status -ne 0 ] && [ -n "$pin" ]; then
      echo "eco: $round retry $attempt stopped at DRT-1231 on $pin"
      pins="$pins $pin"
      continue
    fi
    [ $status -eq 0 ] || { tail -n 5 "$log"; exit 1; }
    if grep -q "FLW-0092\] $round retry $attempt: 0 violations" "$log"; then
      exit 0
    fi
    nets=$(grep -o "net:[^ ]*" "$flow/reports/${stage}_retry_drc_$attempt.rpt" | sed 's/^net://; s/\\//g' | sort -u | tr '\n' ' ')
    input=${round}_retry.odb
    pins=""
  done
  echo "eco: $round retry left violations after three sessions"
  exit 1
done
echo "eco: the flow stopped before or after its routed rounds"
exit 1
