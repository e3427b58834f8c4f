#!/usr/bin/env bash
# Full build and sign-off of both levels (make signoff), in lanes that run
# side by side, each lane a run of scripts/run_tests.sh:
#   1. the partition's build;
#   2. the partition's sign-off and own checks, beside
#   3. the top's build on the partition's abstract;
#   4. the top's sign-off, once lane 2 has ended (its levels check reads the
#      partition's sign-off report), beside
#   5. flat timing, the top's own checks and the hand-off views.
# A lane whose inputs failed to build is not run, and its steps count as
# failed. The last line counts the steps of all lanes:
# 'test: N passed, N failed'.
# Usage: scripts/signoff_all.sh, with the steps of each lane in
# SIGNOFF_LANE1 to SIGNOFF_LANE5 (the Makefile sets them).
set -uo pipefail

dir=${TEST_LOG_DIR:-build/signoff-all}
mkdir -p "$dir"
rm -f "$dir"/lane*.txt

for n in 1 2 3 4 5; do
  var=SIGNOFF_LANE$n
  if [ -z "${!var:-}" ]; then
    echo "signoff_all: $var is empty" >&2
    exit 2
  fi
done

start=$(date +%s)
lane() { # lane NUMBER STEP ...
  local n=$1
  shift
  echo "lane $n started $(date -u '+%F %T') UTC: $*" > "$dir/lane$n.txt"
  TEST_LOG_DIR=$dir scripts/run_tests.sh "$@" >> "$dir/lane$n.txt" 2>&1
  local rc=$?
  echo "lane $n ended $(date -u '+%F %T') UTC" >> "$dir/lane$n.txt"
  return $rc
}
not_run() { # not_run NUMBER REASON STEP ...
  local n=$1 reason=$2
  shift 2
  {
    for step in "$@"; do echo "NOT RUN  $step  ($reason)"; done
    echo "test: 0 passed, $# failed"
  } > "$dir/lane$n.txt"
}

read -r -a lane1 <<< "$SIGNOFF_LANE1"
read -r -a lane2 <<< "$SIGNOFF_LANE2"
read -r -a lane3 <<< "$SIGNOFF_LANE3"
read -r -a lane4 <<< "$SIGNOFF_LANE4"
read -r -a lane5 <<< "$SIGNOFF_LANE5"

if lane 1 "${lane1[@]}"; then
  lane 2 "${lane2[@]}" &
  pid2=$!
  if lane 3 "${lane3[@]}"; then
    wait "$pid2"
    lane 4 "${lane4[@]}" &
    pid4=$!
    lane 5 "${lane5[@]}"
    wait "$pid4"
  else
    not_run 4 "the top's build failed" "${lane4[@]}"
    not_run 5 "the top's build failed" "${lane5[@]}"
    wait "$pid2"
  fi
else
  not_run 2 "the partition's build failed" "${lane2[@]}"
  not_run 3 "the partition's build failed" "${lane3[@]}"
  not_run 4 "the partition's build failed" "${lane4[@]}"
  not_run 5 "the partition's build failed" "${lane5[@]}"
fi

passed=0
failed=0
for n in 1 2 3 4 5; do
  cat "$dir/lane$n.txt"
  counts=$(sed -n 's/^test: \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$dir/lane$n.txt")
  if [ -z "$counts" ]; then
    echo "signoff_all: lane $n has no count line"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + ${counts% *}))
  failed=$((failed + ${counts#* }))
done
echo "wall time: $(( $(date +%s) - start )) s"
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
