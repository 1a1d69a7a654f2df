#!/usr/bin/env bash
# Scan shift simulation of the gate-level netlist of eq_port or sheki_eq
set -uo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PARTITION_DEFAULT=build/eq_port/results/asap7/eq_port/eco/6_final.odb
SIMULATION_LIMIT=1500

usage() {
  echo "usage: bash tests/scan/run.sh eq_port DATABASE_OR_NETLIST"
  echo "       bash tests/scan/run.sh sheki_eq DATABASE_OR_NETLIST [PARTITION_DATABASE_OR_NETLIST]"
  echo "       bash tests/scan/run.sh --self-test [PARTITION_DATABASE_OR_NETLIST]"
  exit 2
}

# cell models
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
models=("$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v tb/models/*.sv)
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "FAIL  cell model $model not found"
    exit 1
  fi
done

# Writes the netlist of a database, or copies a netlist, to $2
netlist_of() {
  local input=$1 netlist=$2
  if [ ! -f "$input" ]; then
    echo "FAIL  $input not found"
    return 1
  fi
  case "$input" in
    *.odb)
      if ! SCAN_DATABASE="$input" SCAN_NETLIST="$netlist" \
          openroad -threads 2 -no_init -exit tests/scan/write_netlist.tcl > "$netlist.log" 2>&1 \
          || [ ! -s "$netlist" ]; then
        cat "$netlist.log"
        echo "FAIL  no netlist written from $input"
        return 1
      fi
      ;;
    *.v)
      cp "$input" "$netlist"
      ;;
    *)
      echo "FAIL  $input is neither an .odb database nor a .v netlist"
      return 1
      ;;
  esac
  echo "netlist $netlist from $input"
}

# Traces, simulates and reports one level: check LEVEL CHAINS OUT NETLIST...
check() {
  local level=$1 chains=$2 out=$3
  shift 3
  local netlists=("$@")
  local netlist_arguments=()
  for netlist in "${netlists[@]}"; do
    netlist_arguments+=(--netlist "$netlist")
  done
  rm -rf "$out"
  mkdir -p "$out"

  # trace
  if ! python3 tests/scan/scan_chains.py trace --level "$level" "${netlist_arguments[@]}" \
      --models "${models[@]}" --chains "$chains" --out "$out" > "$out/trace.log" 2>&1; then
    cat "$out/trace.log"
    echo "FAIL  $level: trace did not run"
    return 1
  fi
  grep -v '^scan_in' "$out/trace.log"

  # build
  mapfile -t cells < "$out/cells.f"
  if ! iverilog -g2012 -s scan_tb -I "$out" -o "$out/scan.vvp" \
      "${cells[@]}" "${netlists[@]}" tests/scan/scan_tb.sv > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "FAIL  $level: compile"
    return 1
  fi

  # shift
  local start=$SECONDS
  timeout "$SIMULATION_LIMIT" vvp -n "$out/scan.vvp" > "$out/sim.log" 2>&1
  local code=$?
  echo "simulation ended with status $code after $((SECONDS - start)) s, log in $out/sim.log"
  if [ "$code" -ne 0 ]; then
    tail -n 5 "$out/sim.log"
  fi

  # report
  python3 tests/scan/scan_chains.py report --out "$out" --log "$out/sim.log"
  local verdict=$?
  if [ "$code" -ne 0 ]; then
    return 1
  fi
  return $verdict
}

chains_of() {
  case "$1" in
    eq_port) echo 0,1,2,3 ;;
    sheki_eq) seq -s, 0 19 ;;
  esac
}

# Each broken copy must fail on its own chain, in the expected way, and nowhere else
expect_break() {
  local out=$1 chain=$2 expected=$3
  local status="$out/status.txt"
  if [ ! -f "$status" ]; then
    echo "FAIL  self-test: $out has no chain status"
    return 1
  fi
  if ! grep -qE "^$chain FAIL $expected\$" "$status"; then
    echo "FAIL  self-test: chain $chain did not fail as expected ($expected)"
    return 1
  fi
  if [ "$(grep -c ' PASS$' "$status")" -ne 3 ]; then
    echo "FAIL  self-test: the three unbroken chains did not all pass"
    return 1
  fi
  echo "self-test: chain $chain failed as expected, the other three passed"
}

# break_and_check FAULT CHAIN EXPECTED: the copy must fail, and only on CHAIN
break_and_check() {
  local fault=$1 chain=$2 expected=$3 out=build/scan/self_test
  echo "== $fault on chain $chain"
  python3 tests/scan/scan_chains.py break --netlist "$out/eq_port.v" --trace "$out/intact" \
    --chain "$chain" --fault "$fault" --out "$out/$fault.v" || return 1
  if check eq_port 0,1,2,3 "$out/$fault" "$out/$fault.v"; then
    echo "FAIL  self-test: the netlist with $fault on chain $chain passed"
    return 1
  fi
  expect_break "$out/$fault" "$chain" "$expected"
}

self_test() {
  local input=$1 out=build/scan/self_test
  mkdir -p "$out"
  netlist_of "$input" "$out/eq_port.v" || return 1

  echo "== intact"
  if ! check eq_port 0,1,2,3 "$out/intact" "$out/eq_port.v"; then
    echo "FAIL  self-test: the intact netlist does not pass, so the breaks prove nothing"
    return 1
  fi

  # The scan input moves to the data input, so the chain stops one flop short of it. A scan
  # enable tied low or left open keeps every chain connection, so only the simulation can see
  # it, as wrong bits or as unknown bits.
  break_and_check scan-input 1 "trace" || return 1
  break_and_check enable-low 2 "simulation wrong [1-9][0-9]* unknown [0-9]+" || return 1
  break_and_check enable-open 3 "simulation wrong [0-9]+ unknown [1-9][0-9]*" || return 1

  echo "self-test: PASS"
}

# arguments
if [ $# -ge 1 ] && [ "$1" = --self-test ]; then
  [ $# -le 2 ] || usage
  self_test "${2:-$PARTITION_DEFAULT}"
  exit $?
fi
[ $# -ge 2 ] || usage
level=$1
input=$2
case "$level" in
  eq_port) [ $# -eq 2 ] || usage ;;
  sheki_eq) [ $# -le 3 ] || usage ;;
  *) usage ;;
esac

out=build/scan/$level
mkdir -p "$out"
netlist_of "$input" "$out/$level.v" || exit 1
netlists=("$out/$level.v")

# The partition's own netlist stands in every copy of the eq_port macro, so the partition
# chains are shifted through the top as well.
if [ "$level" = sheki_eq ]; then
  partition=${3:-$PARTITION_DEFAULT}
  netlist_of "$partition" "$out/eq_port.v" || exit 1
  netlists+=("$out/eq_port.v")
fi

check "$level" "$(chains_of "$level")" "$out/run" "${netlists[@]}"
