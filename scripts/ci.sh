#!/usr/bin/env bash
# Run the landing targets in lanes side by side and count them.
#
#   scripts/ci.sh [--first "TARGET ..."] LANE ...
#
# --first names targets made once before the lanes start: the prerequisites that several lanes share, so that
# no two lanes make the same file. Each LANE is one argument, a list of words: those with '=' are make
# settings for that lane (a thread count, for example), the others are targets, made in turn. A later target
# of a lane still runs after a failure. Each target's output goes to its own log under CI_LOGS, and every
# log is printed once all lanes have ended, in the order given.
set -uo pipefail

logs=${CI_LOGS:-build/ci/logs}
rm -rf "$logs"
mkdir -p "$logs"

first=()
if [ "${1:-}" = "--first" ]; then
  read -r -a first <<< "$2"
  shift 2
fi
if [ "$#" -eq 0 ]; then
  echo "ci.sh: no lane given"
  exit 2
fi

passed=0
failed=0
failures=()

# make TARGET with SETTINGS into its log, and write its result line
run_target() {
  local target=$1
  shift
  local start
  start=$(date +%s)
  if make --no-print-directory "$@" "$target" > "$logs/$target.log" 2>&1; then
    echo "=== $target passed in $(( $(date +%s) - start )) s" > "$logs/$target.result"
  else
    echo "=== $target FAILED in $(( $(date +%s) - start )) s" > "$logs/$target.result"
  fi
}

count() {
  local target=$1
  echo "=== $target"
  cat "$logs/$target.log"
  if [ ! -f "$logs/$target.result" ]; then
    echo "=== $target FAILED: no result"
    failed=$((failed + 1))
    failures+=("$target")
    return
  fi
  cat "$logs/$target.result"
  if grep -q ' passed in ' "$logs/$target.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$target")
  fi
}

start=$(date +%s)
for target in "${first[@]}"; do
  run_target "$target"
  count "$target"
done

# the lanes
order=()
pids=()
lane_number=0
for lane in "$@"; do
  lane_number=$((lane_number + 1))
  settings=()
  targets=()
  for word in $lane; do
    if [[ "$word" == *=* ]]; then
      settings+=("$word")
    else
      targets+=("$word")
      order+=("$word")
    fi
  done
  echo "lane $lane_number: ${targets[*]}${settings[*]:+ (${settings[*]})}"
  (
    for target in "${targets[@]}"; do
      run_target "$target" "${settings[@]}"
    done
  ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

for target in "${order[@]}"; do
  count "$target"
done

if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
