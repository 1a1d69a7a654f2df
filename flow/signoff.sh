#!/usr/bin/env bash
# make signoff: both levels from synthesis to their routed ECO, signoff run in full on each ECO
# result, then the project's own checks.
#
# The partition goes first, since the top is placed on its routed views. Its ECO and sign-off then
# run beside the top's flow, and the top's ECO waits for the partition's ECO views. Every step that
# can run does, and the script fails if any step failed. Each step writes its log to
# build/signoff-logs/STEP.log.
#
# Thread counts are pinned, since a run repeats exactly only at the same count: the partition's
# runs were made on 8 threads (run P9) and the top's on 12 (run T13, ECO E5). EQ_PORT_CORES,
# SHEKI_EQ_CORES and SIGNOFF_CORES change them.
set -uo pipefail
cd "$(dirname "$0")/.."

EQ_PORT_CORES=${EQ_PORT_CORES:-8}
SHEKI_EQ_CORES=${SHEKI_EQ_CORES:-12}
# The partition's sign-off runs beside the top's flow, on the cores that the flow leaves.
EQ_PORT_SIGNOFF_CORES=${EQ_PORT_SIGNOFF_CORES:-3}
SIGNOFF_CORES=${SIGNOFF_CORES:-12}
MAKE=${MAKE:-make}
logs=build/signoff-logs
mkdir -p "$logs"
rm -f "$logs"/*.status

# step NAME COMMAND...: runs one step into its log and records its result and time
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$(date -u '+%F %T') $name started"
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  local result=pass
  [ "$code" -eq 0 ] || result=fail
  echo "$result $((SECONDS - start)) $code" > "$logs/$name.status"
  echo "$(date -u '+%F %T') $name: $result after $((SECONDS - start)) s (exit $code, $logs/$name.log)"
  return "$code"
}

status=0
if ! step eq_port-flow $MAKE --no-print-directory eq_port-abstract FLOW_CORES="$EQ_PORT_CORES"; then
  echo "signoff: the partition's flow failed, and nothing else can run"
  exit 1
fi

# partition ECO, its views and its sign-off, beside the top's flow
(
  step eq_port-eco $MAKE --no-print-directory eq_port-eco-abstract FLOW_CORES="$EQ_PORT_CORES" || exit 1
  step eq_port-signoff signoff run signoff/eq_port.toml -j "$EQ_PORT_SIGNOFF_CORES"
) &
partition=$!

step sheki_eq-flow $MAKE --no-print-directory sheki_eq-final FLOW_CORES="$SHEKI_EQ_CORES"
top_flow=$?
wait "$partition" || status=1
[ "$top_flow" -eq 0 ] || status=1

if [ "$top_flow" -eq 0 ] && grep -qs '^pass' "$logs/eq_port-eco.status"; then
  if step sheki_eq-eco $MAKE --no-print-directory sheki_eq-eco FLOW_CORES="$SHEKI_EQ_CORES"; then
    step sheki_eq-signoff signoff run signoff/sheki_eq.toml -j "$SIGNOFF_CORES" || status=1
    # The own checks read both sign-off runs (their drop reports), so they come last.
    step own-checks bash flow/checks/own_checks.sh || status=1
  else
    status=1
  fi
else
  echo "signoff: the top's ECO, its sign-off and the own checks did not run, since a step that they need failed"
  status=1
fi

echo
printf '%-18s %-8s %8s\n' step result seconds
for name in eq_port-flow eq_port-eco eq_port-signoff sheki_eq-flow sheki_eq-eco sheki_eq-signoff own-checks; do
  if [ -f "$logs/$name.status" ]; then
    read -r result seconds code < "$logs/$name.status"
  else
    result='not run'; seconds=-
    status=1
  fi
  printf '%-18s %-8s %8s\n' "$name" "$result" "$seconds"
done
for name in eq_port-signoff sheki_eq-signoff; do
  [ -f "$logs/$name.log" ] && echo "$name: $(grep -E '^SIGNOFF ' "$logs/$name.log" | tail -n 1)"
done
[ -f "$logs/own-checks.log" ] && tail -n 1 "$logs/own-checks.log"
exit "$status"
