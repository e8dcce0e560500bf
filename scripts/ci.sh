#!/usr/bin/env bash
# ci steps, each judged by its exit status; three groups run side by side
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" > "build/ci/$name.status"
  else
    echo "FAIL $name $((SECONDS - start))" > "build/ci/$name.status"
  fi
}

# group 1: model, proofs and their fault cases, the band's bench and mutants
group_band() {
  step model python3 model/test_model.py
  step proof sh formal/run_proof.sh
  step proof-fault sh formal/run_fault.sh
  step replay sh formal/run_replay.sh proof
  step replay-miter sh formal/run_replay.sh miter
  step replay-fault sh formal/run_replay.sh fault
  step gating sh formal/run_gating.sh
  step gating-fault sh formal/run_gating.sh fault
  step gating-fault-rdata sh formal/run_gating.sh fault-rdata
  step xcheck bash scripts/xcheck.sh
  step xcheck-fault bash scripts/xcheck.sh --fault
  step signoff-band signoff run signoff/band.toml -j "$threads" \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff-band
}

# group 2: the top's bench and mutants, then the profile revision's bench
group_demb() {
  step signoff-demb signoff run signoff/demb.toml -j "$threads" \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff-demb
  step profile-rtl make profile-rtl
  step signoff-demb-profile signoff run signoff/demb_profile.toml -j "$threads" \
    --only lock,design,bench --out build/ci/signoff-demb-profile
}

# group 3: flow through global placement, its checks, and early sign-off
group_flow() {
  step flow make ci-flow THREADS="$threads"
  step floorplan-check-fault make check-floorplan-fault THREADS="$threads"
  step early-band signoff run signoff/band.toml -j "$threads" \
    --early build/band-base/3_2_scan.odb --out build/ci/early-band
  step early-demb signoff run signoff/demb.toml -j "$threads" \
    --early build/demb-base/1_synth.v --out build/ci/early-demb
}

group_band &
group_demb &
group_flow &
wait

passed=0
failed=0
for name in model proof proof-fault replay replay-miter replay-fault gating gating-fault gating-fault-rdata xcheck xcheck-fault signoff-band signoff-demb profile-rtl signoff-demb-profile \
            flow floorplan-check-fault early-band early-demb; do
  read -r verdict _ seconds < "build/ci/$name.status" || verdict=FAIL
  echo "$verdict $name (${seconds:-?} s)"
  grep -hE "^(PASS|FAIL) |^SIGNOFF|^figures|[0-9]+ passed, [0-9]+ failed$" "build/ci/$name.log" 2>/dev/null | sed 's/^/    /' | tail -12
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
