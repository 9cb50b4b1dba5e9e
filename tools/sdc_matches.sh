#!/usr/bin/env bash
# =============================================================================
# sdc_matches.sh : fail a layout log that shows an unmatched constraint
# =============================================================================

# The place-and-route tool reports an SDC object that matches nothing as a
# warning (STA-0349, STA-0363, STA-0366 and similar "not found" lines) and an
# exception with an empty list as "does nothing" (STA-0471, STA-0473).
set -u

if [ $# -eq 0 ]; then
  echo "usage: $0 LOG..." >&2
  exit 2
fi

status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "FAIL $log is missing or empty"
    status=1
    continue
  fi
  if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing)' "$log"; then
    echo "FAIL $log has constraints that match nothing"
    status=1
  else
    echo "PASS $log: every constraint matches"
  fi
done
exit $status
