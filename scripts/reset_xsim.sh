#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/reset_xsim.sh [--break no_cfg_reset|short_core_reset] [--seed N]" >&2
  exit 2
}

break_mode=""
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --break)
      [ $# -ge 2 ] || usage
      case "$2" in
        no_cfg_reset|short_core_reset) break_mode="$2" ;;
        *) usage ;;
      esac
      shift 2
      ;;
    --seed) [ $# -ge 2 ] || usage; seed="$2"; shift 2 ;;
    *) usage ;;
  esac
done

cd "$(dirname "$0")/.." || exit 2

out=build/xsim
mkdir -p "$out" || exit 2
name=reset_xsim${break_mode:+_$break_mode}
log="$out/$name.log"
rm -f "$log" "$out/$name.vvp"

# kit memory model
# Icarus cannot parse the edge-sensitive path in the model's specify block, so
# the block is cut out of a build copy and the functional part is used as it is.
kit_ram="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
if [ ! -f "$kit_ram" ]; then
  echo "reset_xsim: no $kit_ram (FLOW_HOME is '${FLOW_HOME:-}')" >&2
  exit 2
fi
sed '/^[[:space:]]*specify\b/,/^[[:space:]]*endspecify\b/d' "$kit_ram" > "$out/fakeram_256x64.v" || exit 2
if grep -q specify "$out/fakeram_256x64.v" || ! grep -q '^module fakeram_256x64' "$out/fakeram_256x64.v"; then
  echo "reset_xsim: could not remove the specify block of $kit_ram" >&2
  exit 2
fi

# compile
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || exit 2
mapfile -t rtl_files <<< "$rtl"
if ! iverilog -g2012 -gsupported-assertions -s reset_xsim_tb -o "$out/$name.vvp" \
    tests/xsim/reset_xsim_tb.sv \
    tests/xsim/ICGx1_ASAP7_75t_L.v \
    tests/xsim/tie_cells.v \
    "$out/fakeram_256x64.v" \
    rtl/models/fakeregfile_128x64.sv \
    "${rtl_files[@]}" > "$out/$name.compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/$name.compile.log" | awk '!seen[$0]++' >&2
  echo "reset_xsim: compile failed, see $out/$name.compile.log" >&2
  exit 2
fi

# run
timeout "${RESET_XSIM_TIMEOUT:-600}" vvp -n "$out/$name.vvp" +seed="$seed" ${break_mode:++break=$break_mode} > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 124 ]; then
  echo "reset_xsim: vvp timed out after ${RESET_XSIM_TIMEOUT:-600} s" >&2
  exit 2
fi
if [ $status -ne 0 ]; then
  echo "reset_xsim: vvp exited with status $status" >&2
  exit 2
fi

# status 1 is kept for a FAIL line, so a broken build never counts as the
# expected failure of a break run
final=$(tail -n 1 "$log")
case "$final" in
  PASS:*) exit 0 ;;
  FAIL:*) exit 1 ;;
  *)
    echo "reset_xsim: no PASS or FAIL line at the end of $log" >&2
    exit 2
    ;;
esac
