#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
time_limit=${FOUR_STATE_TIME_LIMIT:-120}

case "${1:-}" in
  "")
    run=design
    expect="FOUR-STATE PASS"
    expect_error=
    ;;
  --unreset)
    run=unreset
    expect="FOUR-STATE FAIL"
    expect_error="^error: host_rx[0-3]_valid is unknown"
    ;;
  *)
    echo "usage: $0 [--unreset]" >&2
    exit 2
    ;;
esac

out=$root/build/four_state/$run
rm -rf "$out"
mkdir -p "$out/kit"

# design sources
source_root=$root
if [ "$run" = unreset ]; then
  source_root=$out/source
  mkdir -p "$source_root"
  cp -r "$root/rtl" "$source_root/"
  patch -p1 -d "$source_root" < "$root/tests/cases/four_state_unreset.patch" > "$out/patch.log"
fi

sources=()
for file in $(jq -r '.files[]' "$root/designs/llr_top.json"); do
  sources+=("$source_root/$file")
done

# kit models
# icarus cannot parse the ifnone edge paths of the sequential cells or the
# fakeram clock-to-output path, so only those specify lines are dropped. the
# rest of each specify block stays, because the cells take their delayed_*
# inputs from the $setuphold checks.
sed '/^[[:space:]]*ifnone[[:space:]]*(.*edge/d' \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for macro in fakeram_256x128 fakeram7_256x32; do
  sed '/(posedge clk \*> rd_out)/d' "$kit/$macro.v" > "$out/kit/$macro.v"
done
models=(
  "$out/kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$out/kit/fakeram_256x128.v"
  "$out/kit/fakeram7_256x32.v"
)

# compile and run
status=0
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
  "${sources[@]}" "${models[@]}" "$root/tests/four_state/four_state_tb.sv" \
  > "$out/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  cat "$out/compile.log" >&2
  echo "four_state: compile failed" >&2
  exit 1
fi

start=$(date +%s)
timeout "$time_limit" vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1 || status=$?
echo "four_state: $run run took $(( $(date +%s) - start )) s" >> "$out/sim.log"
grep -E '^(error|ERROR|info|FOUR-STATE|[0-9]+ checks)' "$out/sim.log" || true
if [ "$status" -eq 124 ]; then
  echo "four_state: simulation exceeded $time_limit s" >&2
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "four_state: simulation exited with $status" >&2
  exit 1
fi

if ! grep -q "^$expect" "$out/sim.log"; then
  echo "four_state: expected $expect, see $out/sim.log" >&2
  exit 1
fi
# the fault must be found by itself, not only through a failure of the design
if [ -n "$expect_error" ] && ! grep -q "$expect_error" "$out/sim.log"; then
  echo "four_state: no report of the patched fault, see $out/sim.log" >&2
  exit 1
fi
echo "four_state: $run gives $expect as expected"
