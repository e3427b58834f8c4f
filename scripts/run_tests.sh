#!/usr/bin/env bash
# Runs the named test steps, each as a make target or a command, and ends with
# one line 'test: N passed, N failed'. Usage: scripts/run_tests.sh STEP ...
set -uo pipefail

log_dir=${TEST_LOG_DIR:-build/test}
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

for step in "$@"; do
  log=$log_dir/$step.log
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "$verdict  $step  $(( $(date +%s) - start )) s  ($log)"
  if [ "$verdict" = FAIL ]; then
    tail -15 "$log" | sed 's/^/    /'
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
