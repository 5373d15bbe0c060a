#!/usr/bin/env bash
# Runs each CI step in turn, keeps going after a failure, and ends with a count line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
  lock
  stages-test
  function-tile
  function-section
  four-state
  tile-place
  tile-check-floorplan
  tile-check-floorplan-test
  early-tile
  section-synth
  early-section
  section-place
  section-check-floorplan
  section-check-floorplan-test
  section-check-chains
  section-check-chains-test
  section-trim-test
)

passed=0
failed=0
for step in "${steps[@]}"; do
  start=$SECONDS
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s  %-28s %5d s\n' "$verdict" "$step" $((SECONDS - start))
  if [ "$verdict" = FAIL ]; then
    tail -n 30 "build/ci/$step.log" | sed 's/^/      /'
  fi
  grep -E '^(SIGNOFF|FAIL  |PASS  )' "build/ci/$step.log" | sed 's/^/      /' || true
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
