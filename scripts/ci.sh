#!/usr/bin/env bash
# The integration steps in order; a step that fails stops the layout steps after it
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
    return 0
  fi
  failed=$((failed + 1))
  echo "=== $name: FAILED"
  return 1
}

step function signoff run signoff/scrubbird_1g25.toml --only lock,design,bench,coverage,mutants --out build/ci_function
step bench-premises make --no-print-directory check-skid check-skid-bad check-levels-bad check-queue-depth check-queue-depth-bad \
  check-sequencer check-sequencer-bad check-queue check-queue-bad check-status-refused check-status-refused-bad bench-cases-bad
step documents make --no-print-directory check-docs check-docs-bad
step abstract make --no-print-directory lef-check-bad-small

step synthesis make --no-print-directory synth \
  && step placement make --no-print-directory flow-place \
  && {
    step equivalence make --no-print-directory equiv-place
    step early-signoff make --no-print-directory flow-early
    step floorplan make --no-print-directory flow-check
    step floorplan-rejects-bad make --no-print-directory flow-check-bad
    step scan-shift make --no-print-directory check-scan check-scan-bad
    step reset-x make --no-print-directory check-x check-x-bad
  }

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
