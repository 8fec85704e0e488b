#!/bin/bash
# Tile and top testbenches at other track counts

set -euo pipefail
cd "$(dirname "$0")/.."

sizes=${SIZES:-"6 12 13"}
jobs=${JOBS:-4}
tests="workload slot_reuse chain parity edges record_stall reset random labels"
build=build/tile_bench/sizes

# Collect the tile sources from its design description
if [ -z "${TILE_FILES:-}" ]; then
  if [ ! -f designs/pfl_tile.json ]; then
    echo "run_sizes: designs/pfl_tile.json not found and TILE_FILES not set" >&2
    exit 1
  fi
  TILE_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pfl_tile.json"))["files"]))')
fi
models=$(ls rtl/sim/*.v)

failed=0
for size in $sizes; do
  # Build the bench for this size
  object=$build/n$size
  mkdir -p "$object"
  echo "run_sizes: building the tile bench for $size tracks"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --timescale 1ns/1ps -DPFL_NUM_TRACKS="$size" --top-module pfl_tile_tb \
      -Mdir "$object" -o sim $models $TILE_FILES tb/pfl_tile_tb.sv > "$object/build.log" 2>&1; then
    tail -20 "$object/build.log"
    echo "run_sizes: $size tracks: build FAILED"
    failed=1
    continue
  fi

  # Run every test and keep the figures of the workload
  for test in $tests; do
    log=$object/$test.log
    "$object/sim" +test="$test" +seed=1 +verilator+quiet > "$log" 2>&1 || true
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "run_sizes: $size tracks: $test passed"
    else
      grep -e 'ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | head -5
      echo "run_sizes: $size tracks: $test FAILED (log $log)"
      failed=1
    fi
    if [ "$test" = workload ]; then
      grep '^FIGURE' "$log" | sed "s/^/n$size /" || true
    fi
  done
done

# Top bench: short regions at 6 tracks, the odd-size pad word at 13
top_sizes=${TOP_SIZES:-"6 13"}
top_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pfl_top.json"))["files"]))')
for size in $top_sizes; do
  object=$build/top_n$size
  mkdir -p "$object"
  echo "run_sizes: building the top bench for $size tracks"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j "$jobs" \
      --timescale 1ns/1ps -DPFL_NUM_TRACKS="$size" --top-module pfl_top_tb \
      -Mdir "$object" -o sim $models $top_files tb/pfl_top_tb.sv > "$object/build.log" 2>&1; then
    tail -20 "$object/build.log"
    echo "run_sizes: top at $size tracks: build FAILED"
    failed=1
    continue
  fi
  for test in $(ls tests/cases/top/n$size | sed -n 's/_info\.hex$//p'); do
    log=$object/$test.log
    "$object/sim" +test="$test" +verilator+quiet > "$log" 2>&1 || true
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "run_sizes: top at $size tracks: $test passed"
    else
      grep -e 'ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | head -5
      echo "run_sizes: top at $size tracks: $test FAILED (log $log)"
      failed=1
    fi
    grep '^FIGURE' "$log" | sed "s/^/top n$size /" || true
  done
done

if [ "$failed" -ne 0 ]; then
  echo "run_sizes: FAILED"
  exit 1
fi
echo "run_sizes: all sizes passed"
