#!/bin/sh
# =============================================================================
# ci_steps.sh : run named steps, log each, count passes and failures
# =============================================================================

# Usage: ci_steps.sh LOG_DIR "name=command" ...
# Every step runs even after a failure, and the last line is the count.

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0

for step in "$@"; do
  name=${step%%=*}
  command=${step#*=}
  log="$log_dir/$(echo "$name" | tr ' ' '_').log"
  start=$(date +%s)
  if sh -c "$command" > "$log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-5s %-28s %5d s  %s\n' "$verdict" "$name" "$(( $(date +%s) - start ))" "$log"
  if [ "$verdict" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
