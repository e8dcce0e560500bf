#!/usr/bin/env bash
# ci steps, each judged by its exit status
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -30 "$log"
  fi
  grep -E "^(SIGNOFF|FIGURE|BENCH)" "$log" | tail -5 || true
}

# reference model
step model python3 model/test_model.py

# lock, design, bench and mutants at both levels
step signoff-band signoff run signoff/band.toml -j "$threads" --only lock,design,bench,mutants --out build/ci/signoff-band
step signoff-demb signoff run signoff/demb.toml -j "$threads" --only lock,design,bench,mutants --out build/ci/signoff-demb

# flow through global placement, with its own checks
step flow make ci-flow THREADS="$threads"

# constraints and taps before routing
step early-band signoff run signoff/band.toml -j "$threads" --early build/band-base/3_2_scan.odb --out build/ci/early-band
step early-demb signoff run signoff/demb.toml -j "$threads" --early build/demb-base/1_synth.v --out build/ci/early-demb

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
