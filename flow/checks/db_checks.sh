#!/usr/bin/env bash
# Targets of a routed level that the sign-off command does not measure
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: bash flow/checks/db_checks.sh LEVEL ODB [--partition ODB] [--power FOLDER]"
  echo "       bash flow/checks/db_checks.sh --self-test [PARTITION_ODB [POWER_FOLDER]]"
  exit 2
}

checks=flow/checks
partition_odb=build/eq_port/results/asap7/eq_port/eco/6_final.odb
failed=()

openroad_python() {
  openroad -no_init -no_splash -python -exit "$@"
}

# A check passes only if it ends cleanly with a PASS line and no FAIL line.
run() {
  local name=$1
  shift
  local output
  output=$("$@" 2>&1)
  local code=$?
  echo "$output"
  if [ "$code" -ne 0 ] || ! grep -q '^PASS ' <<< "$output" || grep -q '^FAIL ' <<< "$output"; then
    if ! grep -q '^FAIL ' <<< "$output"; then
      echo "FAIL $name: no result, exit status $code"
    fi
    failed+=("$name")
  fi
}

# A negative case passes when the check ends with status 1 and a FAIL line that holds the pattern.
expect_fail() {
  local name=$1
  local pattern=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local code=$?
  grep -e '^PASS ' -e '^FAIL ' <<< "$output"
  if [ "$code" -eq 1 ] && grep '^FAIL ' <<< "$output" | grep -q -F -e "$pattern"; then
    echo "PASS self-test $name: the check failed on its bad input"
  else
    echo "FAIL self-test $name: exit status $code, no FAIL line with '$pattern'"
    failed+=("self-test $name")
  fi
}

over_limit() {
  openroad_python "$checks/channels.py" "$1" | sed -n 's/.* \([0-9]*\) of [0-9]* macros with a gap over the limit.*/\1/p'
}

self_test() {
  local good=${1:-$partition_odb}
  local power=${2:-build/signoff/eq_port}
  local bad=build/dbchecks/self_test
  rm -rf "$bad"
  mkdir -p "$bad"
  if ! openroad_python "$checks/bad_inputs.py" "$good" "$bad"; then
    echo "FAIL self-test: bad databases not written from $good"
    exit 1
  fi

  # Databases
  expect_fail "hold buffers" "FAIL hold buffers" openroad_python "$checks/hold_buffers.py" "$bad/hold.odb"
  expect_fail "SLVT" "FAIL SLVT" openroad_python "$checks/vt_share.py" "$bad/slvt.odb"
  expect_fail "utilization" "target 30% at most" openroad_python "$checks/utilization.py" "$good" --max-pct 30
  expect_fail "missing database" "cannot read" openroad_python "$checks/utilization.py" "$bad/none.odb"
  expect_fail "channels" "FAIL channels" openroad_python "$checks/channels.py" "$bad/channels.odb"

  # The emptied channels must add failures to any that the good database already has.
  local before after
  before=$(over_limit "$good")
  after=$(over_limit "$bad/channels.odb")
  if [ -n "$before" ] && [ -n "$after" ] && [ "$after" -gt "$before" ]; then
    echo "PASS self-test emptied channels: $before macros with a gap over the limit before, $after after"
  else
    echo "FAIL self-test emptied channels: '$before' macros with a gap over the limit before, '$after' after"
    failed+=("self-test emptied channels")
  fi

  # Power tables with one SRAM left out and one SRAM at no power
  local table=$power/power/instances.tsv
  local sram
  sram=$(awk -F '\t' '$2 == "fakeram7_128x64" { print $1; exit }' "$table" 2> /dev/null)
  if [ -z "$sram" ]; then
    echo "FAIL self-test macro power: no fakeram7_128x64 in $table"
    failed+=("self-test macro power")
    return
  fi
  for case in missing zero; do
    mkdir -p "$bad/$case/power"
    cp "$power/report.json" "$bad/$case/"
  done
  awk -F '\t' -v sram="$sram" '$1 != sram' "$table" > "$bad/missing/power/instances.tsv"
  awk -F '\t' -v OFS='\t' -v sram="$sram" '$1 == sram { $3 = $4 = $5 = $6 = 0 } { print }' "$table" \
    > "$bad/zero/power/instances.tsv"
  expect_fail "macro power missing" ", 1 missing" \
    openroad_python "$checks/macro_power.py" "$good" signoff/eq_port.toml "$bad/missing/power/instances.tsv"
  expect_fail "macro power zero" "lowest 0.000 + " \
    openroad_python "$checks/macro_power.py" "$good" signoff/eq_port.toml "$bad/zero/power/instances.tsv"
}

if [ "${1:-}" = "--self-test" ]; then
  self_test "${2:-}" "${3:-}"
  echo "${#failed[@]} of the self-tests failed ${failed[*]}"
  [ "${#failed[@]}" -eq 0 ]
  exit
fi

[ $# -ge 2 ] || usage
level=$1
odb=$2
shift 2
power=build/signoff/$level
while [ $# -gt 0 ]; do
  case $1 in
    --partition) partition_odb=$2; shift 2 ;;
    --power) power=$2; shift 2 ;;
    *) usage ;;
  esac
done

case $level in
  eq_port)
    run "hold buffers" openroad_python "$checks/hold_buffers.py" "$odb"
    run "SLVT" openroad_python "$checks/vt_share.py" "$odb"
    run "utilization" openroad_python "$checks/utilization.py" "$odb"
    run "channels" openroad_python "$checks/channels.py" "$odb"
    ;;
  sheki_eq)
    run "hold buffers" openroad_python "$checks/hold_buffers.py" "$odb"
    run "SLVT" openroad_python "$checks/vt_share.py" "$odb" --partition "$partition_odb"
    run "channels" openroad_python "$checks/channels.py" "$odb"
    ;;
  *)
    usage
    ;;
esac
run "macro power" openroad_python "$checks/macro_power.py" "$odb" "signoff/$level.toml" "$power/power/instances.tsv"

echo "${#failed[@]} of the database checks failed ${failed[*]}"
[ "${#failed[@]}" -eq 0 ]
