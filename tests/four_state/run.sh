#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

run=design
expect="FOUR-STATE PASS"
expect_error=
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --unreset)
      run=unreset
      expect="FOUR-STATE FAIL"
      expect_error="^error: host_rx[0-3]_valid is unknown"
      shift
      ;;
    --netlist)
      [ $# -ge 2 ] || { echo "$0: --netlist needs a file" >&2; exit 2; }
      [ -f "$2" ] || { echo "$0: no netlist $2" >&2; exit 1; }
      netlists+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")")
      shift 2
      ;;
    *)
      echo "usage: $0 [--unreset] [--netlist FILE]..." >&2
      exit 2
      ;;
  esac
done

# each netlist replaces the RTL of the modules it defines
replaced=()
for netlist in "${netlists[@]}"; do
  for module in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$netlist"); do
    if [ ! -f "$root/rtl/$module.sv" ]; then
      echo "$0: $netlist defines $module, which has no RTL file" >&2
      exit 1
    fi
    replaced+=("rtl/$module.sv")
  done
done
time_limit=${FOUR_STATE_TIME_LIMIT:-120}
if [ ${#netlists[@]} -gt 0 ]; then
  time_limit=${FOUR_STATE_TIME_LIMIT:-600}
  [ "$run" = design ] || { echo "$0: --unreset and --netlist do not combine" >&2; exit 2; }
  run=netlist-$(printf '%s\n' "${replaced[@]}" | sed 's|rtl/||; s|\.sv||' | sort | paste -sd- -)
fi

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
  if printf '%s\n' "${replaced[@]}" | grep -qx "$file"; then
    continue
  fi
  sources+=("$source_root/$file")
done

# The kit has Verilog models of its RVT cells only. LVT and SLVT cells have the
# same functions, so each netlist is copied with RVT cell names, and the
# physical-only cells come from the kit's empty modules.
mkdir -p "$out/netlist"
for index in "${!netlists[@]}"; do
  netlist=${netlists[$index]}
  copy=$out/netlist/$index-$(basename "$netlist")
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  sources+=("$copy")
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
if [ ${#netlists[@]} -gt 0 ]; then
  models+=(
    "$kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$kit/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$kit/stdcell/empty.v"
  )
fi

# compile and run
# The design is read as synthesis reads it, without its simulation-only
# assertions, whose concurrent form Icarus does not take.
status=0
iverilog -g2012 -DSYNTHESIS -s four_state_tb -o "$out/four_state.vvp" \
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
