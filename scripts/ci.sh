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

# A step that runs beside the others, and whose result is counted when finish is called with its name.
begin() {
  local name=$1
  shift
  echo "== $name (beside the next steps): $*"
  ( start=$SECONDS; "$@" >"build/ci/$name.log" 2>&1; echo "$? $((SECONDS - start))" >"build/ci/$name.status" ) &
}

finish() {
  local name=$1
  wait
  local code=1 seconds=0
  if [ -f "build/ci/$name.status" ]; then
    read -r code seconds <"build/ci/$name.status"
  fi
  echo "== $name"
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $seconds s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# FUNCTION
# The 1.2 GHz grade's bench repeats the 1.125 GHz one at 833 ps, and runs beside the other steps.
rm -f build/ci/top_function_1200.status
begin top_function_1200 signoff run signoff/gongga_mcl_1200.toml --only lock,design,bench --out build/signoff/ci_top_1200
step top_function signoff run signoff/gongga_mcl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step slice_function signoff run signoff/mcl_slice.toml --only lock,design --out build/signoff/ci_slice

# SPEED GRADES
# Coverage and mutants are left to the 1.125 GHz runs above, which share the RTL and benches.
step design_grades python3 scripts/design_grades.py --check
step slice_function_1200 signoff run signoff/mcl_slice_1200.toml --only lock,design --out build/signoff/ci_slice_1200

# FOUR-STATE CHECK
step xcheck make xcheck
step xcheck_fails_on_bad_input make xcheck-bad

# REGISTER PORT
# Splits that a core reset beginning at a handshake edge can leave, which RTL simulation of the top cannot make.
step reg_port_bench make reg-port-bench
step reg_port_bench_fails_on_bad_input make reg-port-bench-bad

# FREEZE BOUNDARY
# The bench's freeze_peak test must fail on a MERGE_PEAK that stops one edge late.
step freeze_test_fails_on_bad_input make freeze-bad

# SLICE THROUGH PLACEMENT
step slice_place make place-slice
step slice_floorplan_targets make check-floorplan
step floorplan_check_fails_on_bad_input make check-floorplan-bad
step slice_equivalence make equivalence-slice
step slice_early signoff run signoff/mcl_slice.toml --early build/mcl_slice/3_place.def --out build/signoff/ci_slice_early

# TOP CONSTRAINTS
step top_synth make synth-top TOP_SYNTH_ALONE=1
step top_early signoff run signoff/gongga_mcl.toml --early build/gongga_mcl/1_synth.v --out build/signoff/ci_top_early

finish top_function_1200

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
