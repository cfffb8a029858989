#!/bin/bash
# Bad inputs that the scan shift simulation must reject: scripts/scan_shift_case.sh DATABASE FOLDER
# FOLDER holds a passed run of scripts/scan_shift.sh on DATABASE, whose build and chain table are reused.
set -o pipefail

database=$1
folder=$2
rejected=0
missed=0

# check_rejected LABEL LOG STATUS PATTERN...: the run failed and its log has every pattern
check_rejected() {
  local label=$1 log=$2 status=$3
  shift 3
  local pattern
  if [ "$status" -eq 0 ]; then
    echo "MISSED $label: the run passed"
    missed=$((missed + 1))
    return
  fi
  for pattern in "$@"; do
    if ! grep -qE "$pattern" "$log"; then
      echo "MISSED $label: no line matches '$pattern' in $log"
      missed=$((missed + 1))
      return
    fi
  done
  echo "rejected $label"
  rejected=$((rejected + 1))
}

if [ -z "$database" ] || [ -z "$folder" ] || ! grep -qs '^scan_shift: PASS' "$folder/scan_shift.log" \
  || [ ! -x "$folder/obj/mwd_scan_tb" ]; then
  echo "scan_shift_case: FAIL $folder holds no passed Verilator run of scripts/scan_shift.sh"
  exit 1
fi
cases=$folder/cases
mkdir -p "$cases"

# database cases
scripts/scan_shift.sh "$database" "$cases/open" tests/cases/scan_chain_open.tcl > "$cases/open.log" 2>&1
check_rejected "tests/cases/scan_chain_open.tcl, chain 9 cut open" "$cases/open.log" $? \
  '^FAIL chain 9 splits or stops after [0-9]+ flops' '^FAIL [0-9]+ scan flops are on no chain' \
  '^scan_shift: FAIL the chain trace'

scripts/scan_shift.sh "$database" "$cases/unclocked" tests/cases/scan_flop_unclocked.tcl > "$cases/unclocked.log" 2>&1
check_rejected "tests/cases/scan_flop_unclocked.tcl, a flop of chain 21 without clock" "$cases/unclocked.log" $? \
  '^scan_netlist: 32 chains' '^chain 21: .* bits wrong' '^scan_shift: FAIL \(1 of 32 chains'

# chain table cases, made from the passed table and run on its build
table=$folder/scan_chains.csv
run() {
  timeout 600 "$folder/obj/mwd_scan_tb" +verilator+rand+reset+2 +chains="$1" > "$2" 2>&1
}

grep -v '^7,' "$table" > "$cases/table_missing.csv"
run "$cases/table_missing.csv" "$cases/table_missing.log"
check_rejected "chain 7 left out of the table" "$cases/table_missing.log" $? \
  '^chain  7: missing' '^scan_shift: FAIL \(1 of 32 chains missing'

sed 's/^7,[0-9]*,/7,six hundred,/' "$table" > "$cases/table_unparsed.csv"
run "$cases/table_unparsed.csv" "$cases/table_unparsed.log"
check_rejected "an unreadable length in the table" "$cases/table_unparsed.log" $? '^scan_shift: FAIL unparsed line: 7,six'

awk -F, -v OFS=, '$1 == "12" { $2 = $2 + 1 } { print }' "$table" > "$cases/table_longer.csv"
run "$cases/table_longer.csv" "$cases/table_longer.log"
check_rejected "chain 12 one flop longer than built" "$cases/table_longer.log" $? \
  '^chain 12: .* bits wrong' '^scan_shift: FAIL \(1 of 32 chains do not shift'

awk -F, -v OFS=, '$1 == "3" { $6 = 1 - $6 } { print }' "$table" > "$cases/table_parity.csv"
run "$cases/table_parity.csv" "$cases/table_parity.log"
check_rejected "chain 3 with the wrong inversion" "$cases/table_parity.log" $? \
  '^chain  3: .* bits wrong' '^scan_shift: FAIL \(1 of 32 chains do not shift'

echo "scan_shift_case: $rejected passed, $missed failed"
[ $missed -eq 0 ]
