#!/bin/sh
# usage: formal/run_replay.sh [proof|fault|miter|reach]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
task=${1:-proof}
work=$root/build/replay
mkdir -p "$work"

# the mutant: captured stuck at 0 in the '~captured' of replay_start
if [ "$task" = miter ]; then
  sed -e 's/^module demb_regs (/module demb_regs_mutant (/' \
    -e '105s/replay & ~captured & ~waiting;/replay \& ~waiting;/' \
    "$root/rtl/demb_regs.sv" > "$work/demb_regs_mutant.sv"
  if ! sed -n 105p "$work/demb_regs_mutant.sv" | grep -q 'replay_start = rst_n & early_rst_n & replay & ~waiting;'; then
    echo "FAIL mutant not applied: line 105 of demb_regs.sv has changed"
    exit 1
  fi
fi

cd "$root/formal"
if [ "$task" != fault ]; then
  exec sby -f -d "$work/$task" replay_check.sby "$task"
fi

# without the hold rule the proof must fail on the replay assertion
status=0
sby -f -d "$work/fault" replay_check.sby fault > "$work/fault.log" 2>&1 || status=$?
grep -E "Assert failed|DONE" "$work/fault.log" | head -5

# sby: 2 is a failed assertion; a pass, an error or an undecided proof is no catch
if [ "$status" -eq 2 ] && grep -q "Assert failed in replay_check: replay_apart" "$work/fault.log"; then
  echo "the proof fails without the hold rule, as it must"
  exit 0
fi
echo "FAIL the proof gave status $status without the hold rule, not a counterexample"
exit 1
