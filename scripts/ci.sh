#!/usr/bin/env bash
# =============================================================================
# ci.sh : checks run on every landing
# =============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-4}
LOGS=$BUILD/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# Each step writes its own log and counts once
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run passes on exit 0 with a verdict line, and fails on anything else
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  if [ $status -ne 0 ]; then
    return $status
  fi
  grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.out"
}

# =============================================================================
# Function
# =============================================================================

step tools make tools-present BUILD="$BUILD"

step signoff-function-attn_array signoff_step "$LOGS/signoff-function-attn_array" \
  signoff/attn_array.toml --only lock,design,bench,coverage,mutants --out "$BUILD/ci/signoff/attn_array"

step signoff-function-attn_tile signoff_step "$LOGS/signoff-function-attn_tile" \
  signoff/attn_tile.toml --only lock,design,bench,coverage,mutants --out "$BUILD/ci/signoff/attn_tile"

step four-state make xcheck-rtl BUILD="$BUILD" THREADS="$THREADS"

# The clk to ring_clk ratio of the 850 MHz socket
step bench-850 make bench-850 BUILD="$BUILD"

# =============================================================================
# Synthesis and placement
# =============================================================================

step synthesis make synth BUILD="$BUILD" THREADS="$THREADS"

step placement make place BUILD="$BUILD" THREADS="$THREADS"

step constraints-match tools/sdc_matches.sh "$BUILD/attn_tile/logs/4_global_place.log" "$BUILD/attn_array/logs/4_global_place.log"

step equivalence-attn_tile make equivalence-placed-tile BUILD="$BUILD" THREADS="$THREADS"

step floorplan-checks make checks BUILD="$BUILD" THREADS="$THREADS"

# =============================================================================
# Early sign-off of every level
# =============================================================================

step signoff-early-attn_tile signoff_step "$LOGS/signoff-early-attn_tile" \
  signoff/attn_tile.toml --early "$BUILD/attn_tile/6_place.def"

step signoff-early-attn_array signoff_step "$LOGS/signoff-early-attn_array" \
  signoff/attn_array.toml --early "$BUILD/attn_array/6_place.def"

# =============================================================================
# Summary
# =============================================================================

if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
