#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${THREADS:-4}
limit=${MODEL_SECONDS:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$out"
status=0

# buffer_ownership proves a liveness property, so it only needs stuck states,
# and sa_pipeline checks its drain by stuttering
check() {
  local name=$1
  local deadlock=$2
  local log=$out/$name.log

  rumur --threads "$threads" --deadlock-detection "$deadlock" \
    --colour off --output "$out/$name.c" "$here/$name.m" || return 1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$log" 2>&1
  local code=$?
  local elapsed=$((SECONDS - start))

  local explored
  explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | sed 's/^[[:space:]]*//')
  if [ "$code" -eq 124 ]; then
    echo "$name: FAIL, stopped after ${limit} s"
    return 1
  fi
  if [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$name: FAIL after ${elapsed} s, $explored (trace in $log)"
    grep -A2 'error trace for' "$log" | sed -n 3p
    return 1
  fi
  echo "$name: PASS in ${elapsed} s, $explored"
}

check buffer_ownership stuck || status=1
check sa_pipeline stuttering || status=1
check sa_switchover stuttering || status=1
exit $status
