#!/bin/bash
# runs each named make target as a check and prints one tally line;
# each group of targets after a -- runs in turn, side by side with the others
set -u

cd "$(dirname "$0")/.."
mkdir -p build/checks

foreground=()
chains=()
for argument in "$@"; do
  if [ "$argument" = "--" ]; then chains+=(""); continue; fi
  if [ ${#chains[@]} -eq 0 ]; then foreground+=("$argument"); else chains[-1]+=" $argument"; fi
done

run_check() {
  local check=$1
  local log="build/checks/${check//\//_}.log"
  local start=$(date +%s)
  local result=FAIL
  (make --no-print-directory "$check" > "$log" 2>&1; status=$?; times > "$log.times"; exit $status) && result=pass

  # processor time of the check, user and system time of the subshell's children
  local processor=$(sed -n 2p "$log.times" | awk '{ total = 0; for (i = 1; i <= 2; i++) { split($i, part, "m"); total += part[1] * 60 + part[2] } printf "%d", total }')
  echo "$result $(( $(date +%s) - start )) ${processor:-0}" > "$log.result"
}

report() {
  local check=$1
  local log="build/checks/${check//\//_}.log"
  local result seconds processor
  if [ -f "$log.result" ]; then read -r result seconds processor < "$log.result"; else result=FAIL; seconds=0; processor=0; fi
  printf '%-24s %s  %5d s  %6d s of processor time\n' "$check" "$result" "$seconds" "$processor"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$check")
    tail -n 25 "$log" 2>/dev/null | sed 's/^/    /'
  fi
}

rm -f build/checks/*.result

# the long chains start first
for chain in "${chains[@]}"; do
  (for check in $chain; do run_check "$check"; done) &
done

passed=0
failed=0
failures=()
for check in "${foreground[@]}"; do
  run_check "$check"
  report "$check"
done

wait
for chain in "${chains[@]}"; do
  for check in $chain; do report "$check"; done
done

echo
for check in "${failures[@]}"; do echo "failed: $check"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
