#!/usr/bin/env bash
# Rebuilds the slice and the top from the checkout to GDS, runs the sign-off command on each level in both speed
# grades and the project's own checks, and ends with every verdict. Exits 0 only on SIGNOFF PASS in all four runs
# and no failed check.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-6}
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the recorded figures.
read -r -a extra <<< "${SIGNOFF_ARGS:-}"
mkdir -p build/make_signoff
passed=0
failed=0
failures=()
verdicts=()

step() {
  local name=$1
  shift
  local log=build/make_signoff/$name.log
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

# A level is signed off only on SIGNOFF PASS. Its verdict line is kept for the summary.
signoff_level() {
  local name=$1
  local log=build/make_signoff/signoff_$name.log
  local start=$SECONDS
  echo "== signoff_$name: signoff run signoff/$name.toml -j $jobs ${extra[*]}"
  signoff run "signoff/$name.toml" -j "$jobs" "${extra[@]}" >"$log" 2>&1
  local verdict
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1)
  verdicts+=("$name: ${verdict:-no verdict}")
  grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) " "$log" | sed 's/^/   | /'
  if [[ "$verdict" == "SIGNOFF PASS "* ]]; then
    passed=$((passed + 1))
    echo "   $verdict in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("signoff_$name")
    echo "   ${verdict:-no verdict} in $((SECONDS - start)) s"
  fi
}

# SLICE
# The top's sign-off in each grade rests on the slice's run in the same grade, so the slice comes first.
step slice make slice
signoff_level mcl_slice
signoff_level mcl_slice_1200

# TOP
step top make gds-top image-top
step handoff make handoff
step handoff_views make check-handoff
step bump_sources make check-bumps
signoff_level gongga_mcl
signoff_level gongga_mcl_1200

# OWN CHECKS
# The timing checks run in both grades themselves.
step xcheck make xcheck
step reg_port_bench make reg-port-bench
step flat_timing make check-flat-timing
step clock_tree make check-clock-tree
step utilization make check-utilization
step slvt make check-slvt
step channels make check-channels
step scan_shift make check-scan
step spare_groups make check-spares
step revision_cells make check-revision
step base_layers make check-base
step bus_plan make check-bus-plan
step floorplan_targets make check-floorplan

echo
for verdict in "${verdicts[@]}"; do
  echo "verdict $verdict"
done
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
