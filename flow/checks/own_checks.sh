#!/usr/bin/env bash
# The project's own checks of both levels, after their sign-off runs
# A failing check is open, not failed, while signoff/pending holds a row with its key.
set -uo pipefail
cd "$(dirname "$0")/../.."

EQ_PORT_ODB=build/eq_port/results/asap7/eq_port/eco/6_final.odb
SHEKI_EQ_ODB=build/sheki_eq/results/asap7/sheki_eq/eco/6_final.odb
PENDING=${PENDING:-signoff/pending}
out=build/checks
mkdir -p "$out"

failed=0
opened=0

# check KEY COMMAND...: runs one check and judges its exit status against the pending list
check() {
  local key=$1
  shift
  local log="$out/${key//:/_}.log"
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local code=$?
  local time=$((SECONDS - start))
  if [ "$code" -eq 0 ]; then
    if [ -f "$PENDING" ] && grep -q "^$key[[:space:]]" "$PENDING"; then
      echo "FAIL  $key passes, so its row in $PENDING must go ($log, ${time} s)"
      failed=$((failed + 1))
    else
      echo "PASS  $key ($log, ${time} s)"
    fi
  elif [ -f "$PENDING" ] && grep -q "^$key[[:space:]]" "$PENDING"; then
    echo "OPEN  $key, exit $code, pending ($log, ${time} s)"
    opened=$((opened + 1))
  else
    echo "FAIL  $key, exit $code ($log, ${time} s)"
    tail -5 "$log" | sed 's/^/        /'
    failed=$((failed + 1))
  fi
}

# The runner itself must fail a failing check that has no pending row.
if [ "${1:-}" = "--self-test" ]; then
  PENDING=/dev/null
  check own:self_test:failing false
  if [ "$failed" -ne 1 ]; then
    echo "FAIL  self-test: a failing check without a pending row was not counted"
    exit 1
  fi
  echo "PASS  self-test: a failing check without a pending row fails the run"
  exit 0
fi

check own:sheki_eq:fourstate bash tests/fourstate/run.sh
check own:eq_port:scan_self_test bash tests/scan/run.sh --self-test "$EQ_PORT_ODB"
check own:eq_port:scan bash tests/scan/run.sh eq_port "$EQ_PORT_ODB"
check own:sheki_eq:scan bash tests/scan/run.sh sheki_eq "$SHEKI_EQ_ODB" "$EQ_PORT_ODB"
check own:checks:db_self_test bash flow/checks/db_checks.sh --self-test "$EQ_PORT_ODB" build/signoff/eq_port
check own:eq_port:db_checks bash flow/checks/db_checks.sh eq_port "$EQ_PORT_ODB" --power build/signoff/eq_port
check own:sheki_eq:db_checks bash flow/checks/db_checks.sh sheki_eq "$SHEKI_EQ_ODB" \
  --partition "$EQ_PORT_ODB" --power build/signoff/sheki_eq
check own:checks:flat_self_test bash flow/checks/flat_timing.sh --self-test
check own:sheki_eq:flat_timing bash flow/checks/flat_timing.sh

echo "own checks: $failed failed, $opened open"
[ "$failed" -eq 0 ]
