#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [--build DIR] [--reordered] LEVEL DESIGN [PARTITION_DESIGN...]" >&2
  echo "  each design is a netlist (.v) or a database (.odb) of its level" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
build=$root/build
run=design
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$(cd "$2" && pwd); shift 2 ;;
    --reordered) run=reordered; shift ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 2 ] || usage
level=$1
shift
compile_limit=${SCAN_COMPILE_LIMIT:-1800}
run_limit=${SCAN_RUN_LIMIT:-600}

out=$build/scan/$level.$run
rm -rf "$out"
mkdir -p "$out"

# netlists, written from a database where one is given
netlists=()
modules=()
designs=("$@")
for design in "$@"; do
  if [ ! -s "$design" ]; then
    echo "scan: no design $design" >&2
    exit 1
  fi
  module=$(basename "$(dirname "$design")")
  case "$design" in
    *.odb)
      netlist=$out/$module.v
      SCAN_DATABASE=$design SCAN_NETLIST=$netlist \
        openroad -exit -no_init -no_splash "$root/tests/scan/write_netlist.tcl" > "$out/$module.write.log" 2>&1 || {
        tail -20 "$out/$module.write.log" >&2
        echo "scan: cannot write a netlist from $design" >&2
        exit 1
      }
      ;;
    *)
      netlist=$design
      ;;
  esac
  netlists+=("$netlist")
  modules+=("$(grep -m1 -oP '^module \K\w+' "$netlist")")
done

if [ "${modules[0]}" != "$level" ]; then
  echo "scan: the first design is ${modules[0]}, not $level" >&2
  exit 1
fi

# chain order of every level in the run, the level's own first
# The clock tree stage stitches the chains again, so a database from that
# stage on has the order of scan_chains_tree.txt.
chain_files=()
chains=()
for index in "${!modules[@]}"; do
  design=${designs[$index]}
  file=$(dirname "$design")/scan_chains.txt
  case "$(basename "$design")" in
    [4-6]_*) file=$(dirname "$design")/scan_chains_tree.txt ;;
  esac
  if [ ! -s "$file" ]; then
    echo "scan: no chain order $file for $design" >&2
    exit 1
  fi
  chain_files+=("$file")
  chains+=(--chains "${modules[$index]}=$file")
done

# the bad input: two neighbouring flops of one chain change places
if [ "$run" = reordered ]; then
  python3 "$root/tests/cases/reorder_scan_chain.py" "${chain_files[0]}" \
    "${netlists[0]}" "$out/reordered.v" > "$out/reorder.log"
  netlists[0]=$out/reordered.v
fi

# cell models
# The functions come from the Liberty of each threshold voltage, except the
# clock gate's, which is modelled by hand.
script=""
for vt in R L SL; do
  for file in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_TT_nldm_2*.lib*; do
    case "$file" in
      *.gz) zcat "$file" > "$out/$(basename "$file" .gz)"; file=$out/$(basename "$file" .gz) ;;
    esac
    script+="read_liberty -ignore_miss_func $file; "
  done
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null 2>&1 || {
  tail -20 "$out/cells.log" >&2
  echo "scan: cannot build cell models" >&2
  exit 1
}
rm -f "$out"/*.lib
# taps, fill and decaps have no Liberty and no function
grep -ohP '^\s*\K(TAPCELL|DECAP|FILLER)\w*(?=\s)' "${netlists[@]}" | sort -u |
  sed 's/.*/module &(); endmodule/' > "$out/physical.v"
models=("$out/cells.v" "$out/physical.v" "$root/tests/scan/clock_gate.v" "$platform/verilog/fakeram_256x128.v"
  "$platform/verilog/fakeram7_256x32.v")

# bench
python3 "$root/tests/scan/bench.py" --top "${modules[0]}" "${chains[@]}" --bench "$out/scan_tb.sv" \
  "${netlists[@]}" | tee "$out/bench.log"

# compile and run
status=0
start=$(date +%s)
# Optimizing the C++ of a flat netlist takes ten times longer than compiling
# it at -O0, and the shift then runs in under a second all the same.
timeout "$compile_limit" verilator --binary --timing -j 4 --top-module scan_tb -Mdir "$out/obj" \
  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  "${models[@]}" "${netlists[@]}" "$out/scan_tb.sv" > "$out/compile.log" 2>&1 || status=$?
echo "scan: compile took $(( $(date +%s) - start )) s"
if [ "$status" -eq 124 ]; then
  echo "scan: compile exceeded $compile_limit s" >&2
  exit 1
fi
if [ "$status" -ne 0 ]; then
  grep -m20 -E '%Error' "$out/compile.log" >&2 || tail -20 "$out/compile.log" >&2
  echo "scan: compile failed" >&2
  exit 1
fi

start=$(date +%s)
timeout "$run_limit" "$out/obj/Vscan_tb" > "$out/sim.log" 2>&1 || status=$?
echo "scan: run took $(( $(date +%s) - start )) s"
grep -E '^(error|SCAN)' "$out/sim.log" || true
if [ "$status" -eq 124 ]; then
  echo "scan: simulation exceeded $run_limit s" >&2
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "scan: simulation exited with $status" >&2
  exit 1
fi

if [ "$run" = design ]; then
  grep -q '^SCAN PASS' "$out/sim.log" || { echo "scan: $level fails, see $out/sim.log" >&2; exit 1; }
  echo "scan: $level passes"
else
  # the moved flops must be found by name, not only through some mismatch
  grep -q '^SCAN FAIL' "$out/sim.log" || { echo "scan: the reordered chain passed" >&2; exit 1; }
  grep -qF -f <(sed -n 's/^moved //p' "$out/reorder.log") "$out/sim.log" ||
    { echo "scan: no report of the moved flops, see $out/sim.log" >&2; exit 1; }
  echo "scan: the reordered chain of $level fails as expected"
fi
