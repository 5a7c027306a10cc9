#!/usr/bin/env bash
# Runs each landing step in turn, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# FUNCTION
step top_function signoff run signoff/gongga_mcl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step slice_function signoff run signoff/mcl_slice.toml --only lock,design --out build/signoff/ci_slice

# FOUR-STATE CHECK
step xcheck make xcheck
step xcheck_fails_on_bad_input make xcheck-bad

# SLICE THROUGH PLACEMENT
step slice_place make place-slice
step slice_floorplan_targets make check-floorplan
step floorplan_check_fails_on_bad_input make check-floorplan-bad
step slice_equivalence make equivalence-slice
step slice_early signoff run signoff/mcl_slice.toml --early build/mcl_slice/3_place.def --out build/signoff/ci_slice_early

# TOP CONSTRAINTS
step top_synth make synth-top
step top_early signoff run signoff/gongga_mcl.toml --early build/gongga_mcl/1_synth.v --out build/signoff/ci_top_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
