#!/usr/bin/env bash
# Landing checks, run in three groups side by side; each step counts as passed or failed.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

ENGINE_RESULTS=build/copy_engine/results/asap7/copy_engine/base
TOP_RESULTS=build/copy_top/results/asap7/copy_top/base

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$OUT/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >>"$OUT/steps.txt"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $OUT/$name.log" >>"$OUT/steps.txt"
    tail -20 "$OUT/$name.log" | sed "s/^/  $name: /"
  fi
}

# A signoff run passes on PASS, OPEN or PARTIAL; its exit code says so.
verdict() {
  signoff run "$@"
}

# FUNCTION
# Coverage and mutants take longest, most of it building the mutated bench, so they run beside the benches.
function_group() {
  step lock signoff lock
  step top_bench verdict signoff/copy_top.toml --only lock,design,bench --out "$OUT/top_bench" -j 4
  step engine_bench verdict signoff/copy_engine.toml --only lock,design,bench --out "$OUT/engine_bench" -j 4
}

mutants_group() {
  step coverage_mutants verdict signoff/copy_top.toml --only coverage,mutants --out "$OUT/coverage_mutants" -j 4
}

# PARTITION THROUGH GLOBAL PLACEMENT, THEN THE TOP'S SYNTHESIS ON ITS EARLY VIEWS
layout_group() {
  step engine_place make -f flow/Makefile place CPUS=4-11 THREADS=8
  step engine_placed_checks make -f flow/Makefile check-placed CPUS=4-11 THREADS=8
  step engine_floorplan make -f flow/Makefile check-floorplan CPUS=4-11 THREADS=8
  step engine_early verdict signoff/copy_engine.toml --early "$ENGINE_RESULTS/3_place.odb" --out "$OUT/engine_early" -j 4
  step engine_views make -f Makefile copy_top-early-views COPY_ENGINE_EARLY="$PWD/$ENGINE_RESULTS/3_place.odb" \
    COPY_TOP_CPUS=4-11 COPY_TOP_THREADS=4
  step top_synth make -f Makefile copy_top-synth COPY_ENGINE_VIEWS="$PWD/build/copy_top/engine_views" \
    COPY_TOP_CPUS=4-11 COPY_TOP_THREADS=8
  step top_early verdict signoff/copy_top.toml --early "$TOP_RESULTS/1_2_yosys.v" -D engine_views=build/copy_top/engine_views \
    --out "$OUT/top_early" -j 4
}

function_group &
mutants_group &
layout_group &
wait

cat "$OUT/steps.txt"
passed=$(grep -c '^PASS' "$OUT/steps.txt")
failed=$(grep -c '^FAIL' "$OUT/steps.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
