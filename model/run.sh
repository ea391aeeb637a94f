#!/bin/sh
# Builds and checks the Murphi models. Exits non-zero if any check fails.

set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

status=0
for model in retry replay_pipeline; do
  log="$build/$model.log"

  # two threads, never -march=native
  if ! rumur --threads 2 "$here/$model.m" --output "$build/$model.c" > "$log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread >> "$log" 2>&1; then
    echo "$model: build failed, see $log"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$model" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ "$code" -eq 124 ]; then
    verdict="FAIL (no verdict within $limit s)"
  elif [ "$code" -eq 0 ] && grep -q "No error found" "$log"; then
    verdict="PASS"
  else
    verdict="FAIL ($(grep -m 1 -A 2 'error trace\|violated' "$log" | tr -s ' \t\n' ' '))"
  fi
  case $verdict in PASS) ;; *) status=1 ;; esac
  echo "$model: ${states:-unknown} states, $seconds s, $verdict"
done
exit $status
