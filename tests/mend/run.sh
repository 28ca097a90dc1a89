#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: tests/mend/run.sh powerup|lock_limit [--rtl DIR] [--out DIR] [--id HEX] [--runs DIRECTED RANDOM]" >&2
  exit 2
}

[ $# -ge 1 ] || usage
test_name=$1
shift
case "$test_name" in
  powerup|lock_limit) ;;
  *) usage ;;
esac

rtl=rtl
out=build/mend/$test_name
identity=""
directed_runs=8
random_runs=64
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || usage; rtl=${2%/}; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=${2%/}; shift 2 ;;
    --id) [ $# -ge 2 ] || usage; identity=$2; shift 2 ;;
    --runs) [ $# -ge 3 ] || usage; directed_runs=$2; random_runs=$3; shift 3 ;;
    *) usage ;;
  esac
done

cd "$(dirname "$0")/../.." || exit 2

# status 1 is kept for a judged failure, so a broken build or run never
# counts as the expected failure of a faulted copy
setup_failure() {
  echo "FAIL: setup: $test_name: $*"
  exit 2
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || setup_failure "no $tool on PATH"
done
mkdir -p "$out" || setup_failure "cannot make $out"

# kit memory model
# The specify block is cut out of a build copy, as for the reset simulation.
kit_ram="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || setup_failure "no $kit_ram (FLOW_HOME is '${FLOW_HOME:-}')"
sed '/^[[:space:]]*specify\b/,/^[[:space:]]*endspecify\b/d' "$kit_ram" > "$out/fakeram_256x64.v" || setup_failure "cannot copy $kit_ram"
if grep -q specify "$out/fakeram_256x64.v" || ! grep -q '^module fakeram_256x64' "$out/fakeram_256x64.v"; then
  setup_failure "could not remove the specify block of $kit_ram"
fi

# design files, from design.json with rtl/ moved to the RTL under test
listing=$(RTL="$rtl" python3 -c '
import json, os
rtl = os.environ["RTL"]
for name in json.load(open("design.json"))["files"]:
    print(rtl + name[len("rtl"):] if name.startswith("rtl/") else name)
') || setup_failure "cannot read design.json"
mapfile -t rtl_files <<< "$listing"
for file in "${rtl_files[@]}" "$rtl/models/fakeregfile_128x64.sv"; do
  [ -f "$file" ] || setup_failure "no $file"
done

# build
top=${test_name}_tb
rm -rf "$out/obj"
begin=$SECONDS
if ! verilator --binary -j 4 --timescale 1ps/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style --output-split 3000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module "$top" -Mdir "$out/obj" -o "$top" \
    "tests/mend/$top.sv" \
    tests/xsim/ICGx1_ASAP7_75t_L.v \
    tests/xsim/tie_cells.v \
    "$out/fakeram_256x64.v" \
    "$rtl/models/fakeregfile_128x64.sv" \
    "${rtl_files[@]}" > "$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -n 20 >&2
  setup_failure "build failed, see $out/build.log"
fi
echo "$test_name: built $rtl in $((SECONDS - begin)) s"

# one simulation, its status 0 on PASS, 1 on FAIL and 2 when it did not run
simulate() {
  local log=$1
  shift
  timeout 60 "$out/obj/$top" +verilator+quiet "$@" > "$log" 2>&1
  local status=$?
  local final
  final=$(grep -E '^(PASS|FAIL):' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    echo "timed out after 60 s" >> "$log"
    return 2
  fi
  case "$final" in
    PASS:*) [ $status -eq 0 ] && return 0 || return 2 ;;
    "FAIL: setup:"*) return 2 ;;
    FAIL:*) return 1 ;;
  esac
  grep -q 'Assertion failed' "$log" && return 1
  return 2
}

case "$test_name" in
  powerup)
    passed=0
    failed=0
    broken=0
    unrequested=0
    first=""
    seeds=()
    for ((run = 1; run <= directed_runs; run++)); do seeds+=("$run:1"); done
    for ((run = 1; run <= random_runs; run++)); do seeds+=("$((100 + run)):0"); done
    for item in "${seeds[@]}"; do
      seed=${item%:*}
      directed=${item#*:}
      log="$out/seed_$seed.log"
      simulate "$log" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" +directed="$directed" \
        ${identity:++id=$identity}
      status=$?
      final=$(grep -E '^(PASS|FAIL):' "$log" | tail -n 1)
      [ -n "$final" ] || final="FAIL: powerup seed $seed ended without a result; first: $(grep -m 1 '%Error' "$log")"
      echo "  $final"
      case $status in
        0) passed=$((passed + 1)) ;;
        1)
          failed=$((failed + 1))
          grep -q 'access the host did not make' "$log" && unrequested=$((unrequested + 1))
          [ -n "$first" ] || first="seed $seed: ${final##*first: }"
          ;;
        *)
          broken=$((broken + 1))
          [ -n "$first" ] || first="seed $seed did not run: ${final:-see $log}"
          ;;
      esac
    done
    total=${#seeds[@]}
    if [ $failed -gt 0 ]; then
      echo "FAIL: powerup: $failed of $total power-ups failed, $unrequested with an access the host did not make ($first)"
      exit 1
    fi
    if [ $broken -gt 0 ]; then
      echo "FAIL: setup: powerup: $broken of $total power-ups did not run ($first)"
      exit 2
    fi
    echo "PASS: powerup: $passed power-ups ($directed_runs directed, $random_runs random), no access the host did not make and every register at its reset value"
    exit 0
    ;;

  lock_limit)
    log="$out/lock_limit.log"
    simulate "$log" +verilator+seed+1 +verilator+rand+reset+0
    status=$?
    grep -E '^(attempt|window|note|ERROR|SETUP)' "$log" | sed 's/^/  /'
    final=$(grep -E '^(PASS|FAIL):' "$log" | tail -n 1)
    if [ $status -eq 2 ]; then
      case "$final" in
        "FAIL: setup:"*) echo "$final" ;;
        *) echo "FAIL: setup: lock_limit: the simulation did not finish, see $log" ;;
      esac
      exit 2
    fi
    echo "${final:-FAIL: lock_limit: design assertion, see $log}"
    exit $status
    ;;
esac
