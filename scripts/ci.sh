#!/usr/bin/env bash
# Run each landing target in turn and count them; a later target still runs after a failure.
set -uo pipefail

passed=0
failed=0
failures=()
for target in "$@"; do
  start=$(date +%s)
  echo "=== $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== $target FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
