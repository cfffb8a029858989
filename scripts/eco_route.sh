#!/bin/bash
# Detailed routing of the ECO round (flow/eco_route.tcl), tried again when the router stops with
# DRT-1231 (a pin without access point) on a net that the repair did not touch: the wires of the
# named pins' nets come off too and the session runs again, and a pin named twice has the nets of
# all its instance's pins rerouted. Any other failure, or a third report of the same pin, ends it.
#   usage: scripts/eco_route.sh INPUT_ODB OUTPUT_ODB LOG_DIR TRIES COMMAND...
# COMMAND runs one session; it gets MWD_ECO_INPUT, MWD_ECO_OUTPUT, MWD_ECO_REROUTE and
# MWD_ECO_ROUTE_LOG in its environment and must write its log to MWD_ECO_ROUTE_LOG (the flow's
# run target does, with LOG_DIR = LOG_DIR and RUN_LOG_NAME_STEM, which this script sets).
set -uo pipefail
if [ $# -lt 5 ]; then
  echo "usage: $0 INPUT_ODB OUTPUT_ODB LOG_DIR TRIES COMMAND..." >&2
  exit 2
fi
input=$1 output=$2 logs=$3 tries=$4
shift 4
list=$logs/eco_reroute.txt
mkdir -p "$logs"
echo "# pins whose nets the ECO routing takes up again (scripts/eco_route.sh)" > "$list"
rm -f "$output"
for try in $(seq 1 "$tries"); do
  log=$logs/eco_route_$try.log
  echo "eco_route: try $try of $tries, $(grep -vc '^#' "$list") pins listed"
  RUN_LOG_NAME_STEM=eco_route_$try MWD_ECO_INPUT=$input MWD_ECO_OUTPUT=$output MWD_ECO_REROUTE=$list \
    MWD_ECO_ROUTE_LOG=$log "$@"
  status=$?
  if [ "$status" -eq 0 ] && [ -s "$output" ] && grep -q "^eco_route: wires taken off" "$log"; then
    echo "eco_route: routed at try $try"
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | sort -u)
  if [ -z "$pins" ]; then
    echo "eco_route: try $try failed (exit $status) without DRT-1231, see $log" >&2
    exit 1
  fi
  while read -r pin; do
    inst=${pin%/*}
    if grep -qxF "$inst/*" "$list"; then
      echo "eco_route: $pin lost its access point again with all its instance's nets rerouted" >&2
      exit 1
    elif grep -qxF "$pin" "$list"; then
      echo "$inst/*" >> "$list"
      echo "eco_route: $pin again: all nets of $inst are routed again"
    else
      echo "$pin" >> "$list"
      echo "eco_route: $pin has no access point: its net is routed again"
    fi
  done <<< "$pins"
done
echo "eco_route: not routed after $tries tries, see $logs" >&2
exit 1
