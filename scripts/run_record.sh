#!/bin/bash
# Stage times, peak memory, database sums and detailed-routing violations of a flow build
#   usage: scripts/run_record.sh [FLOW_WORK]   (default build/flow)
# With MWD_RECORD_DEF=1 each database is also summed as DEF (about a minute each); the columns are
# file, file sum, DEF sum and the time the file was written.
set -uo pipefail
work=${1:-build/flow}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
results=$work/results/asap7/mwd
logs=$work/logs/asap7/mwd
if [ ! -d "$results" ] || [ ! -d "$logs" ]; then
  echo "run_record: FAIL no flow results under $work"
  exit 1
fi

for variant in $(ls "$results"); do
  echo "== $variant"

  # steps of the flow and of the ECO sessions, from their logs
  python3 "$flow_home/util/genElapsedTime.py" -d "$logs/$variant" 2>/dev/null | grep -v "^Log \|^$"
  for log in "$logs/$variant"/*.log; do
    grep -q "Elapsed time:" "$log" && continue
    [ -s "$log" ] || continue
    printf '%-34s ended %s (no elapsed line)\n' "$(basename "$log")" "$(date -r "$log" +%T)"
  done

  # databases, by file and by content
  # Two runs can write the same design in another internal order (run r15), so each database is
  # also summed as DEF, which lists the same content in the same order.
  for file in "$results/$variant"/*.odb "$results/$variant"/1_2_yosys.v; do
    [ -f "$file" ] || continue
    content=-
    if [ "${file##*.}" = odb ] && [ -n "${MWD_RECORD_DEF:-}" ]; then
      def=$(mktemp --suffix .def)
      echo "read_db $file; write_def $def" | openroad -no_init -exit > /dev/null 2>&1
      if [ -s "$def" ]; then
        content=$(md5sum < "$def" | cut -c1-32)
      else
        content=FAIL
      fi
      rm -f "$def"
    fi
    printf '%-34s %s  %s  %s\n' "$(basename "$file")" "$(md5sum < "$file" | cut -c1-32)" "$content" "$(date -r "$file" +%T)"
  done
  if [ -f "$results/$variant/1_2_yosys.v" ]; then
    printf '%-34s %s\n' "1_2_yosys.v without src" "$(grep -v '(\* src = ' "$results/$variant/1_2_yosys.v" | md5sum | cut -c1-32)"
  fi

  # detailed routing, violations after each pass
  for log in "$logs/$variant"/5_2_route.log "$logs/$variant"/eco_route_*.log; do
    [ -f "$log" ] || continue
    counts=$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' "$log" | paste -sd, -)
    printf '%-34s violations after each pass: %s\n' "$(basename "$log")" "${counts:-none reported}"
  done
done
