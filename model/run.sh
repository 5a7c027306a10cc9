#!/bin/sh
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$model_dir/../build/model}
threads=${MODEL_THREADS:-4}
limit=300
passed=0
failed=0

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found (Debian package rumur)"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build"

# Generate, compile and run one model. Returns the verifier's status, or 124
# when it ran past the limit.
check() {
  name=$1
  source=$2
  rumur --quiet --threads "$threads" --deadlock-detection off \
    --output "$build/$name.c" "$source" || return 2
  cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 2
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
}

summary() {
  grep -E 'rules fired in' "$build/$1.log" | tail -n 1 | sed 's/^[[:space:]]*//'
}

# MODELS

for name in messages compare; do
  check "$name" "$model_dir/$name.m"
  status=$?
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model $name: pass, $(summary "$name")"
    passed=$((passed + 1))
  else
    echo "model $name: FAIL (status $status), see $build/$name.log"
    failed=$((failed + 1))
  fi
done

# FIXES TAKEN OUT

# Each line takes one fix out of a model, which must then fail with an error
# trace. A copy that runs clean means the properties no longer see that fix.
while read -r name source edit; do
  sed "$edit" "$model_dir/$source" > "$build/$name.m"
  if cmp -s "$model_dir/$source" "$build/$name.m"; then
    echo "without $name: FAIL, the edit matched nothing"
    failed=$((failed + 1))
    continue
  fi
  check "$name" "$build/$name.m"
  status=$?
  if [ "$status" -eq 1 ] && grep -q 'error trace' "$build/$name.log"; then
    reason=$(grep -A 2 'error trace for' "$build/$name.log" | tail -n 1 |
      sed -e 's/^[[:space:]]*//' -e 's/[^ ]*\.m:[0-9.-]*: //')
    echo "without $name: caught, $reason"
    passed=$((passed + 1))
  else
    echo "without $name: FAIL (status $status), see $build/$name.log"
    failed=$((failed + 1))
  fi
done <<'EOF'
release_key messages.m s/if e.state = LIVE & e.key = key then/if e.state = LIVE then/
free_after_request_word messages.m s/all := e.requested;/all := true;/
drained_from_every_slice messages.m s/all := all & e.drained\[t\];/all := all | e.drained[t];/
release_to_every_slice messages.m s/        push_path(t, w);/        if t = 0 then push_path(t, w); end;/
miss_same_cycle_release compare.m s/if r.released & r.release_id = e then/if false then/
miss_previous_release compare.m s/if previous.released & previous.release_id = e then/if false then/
miss_previous_allocation compare.m s/previous.allocations\[q\].id = e &/false \& previous.allocations[q].id = e \&/
miss_same_cycle_allocation compare.m s/if q < p & r.allocations\[q\].valid/if false \& r.allocations[q].valid/
release_previous_release compare.m s/if previous.released & previous.release_id = stage.release.id then/if false then/
release_previous_allocation compare.m s/previous.allocations\[q\].id = stage.release.id &/false \& previous.allocations[q].id = stage.release.id \&/
EOF

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
