#!/bin/sh
# usage: formal/run_gating.sh [fault]
# Proves that the configuration stage's clock-gated registers equal those of
# release 1.1 wherever they are read (gating_check). 'fault' loads the bus
# with cfg_we in place of cfg_req, and 'fault-rdata' leaves the read data's
# reset out; each must give a counterexample. Exits with 0 only for a proof, or with 'fault' only for a
# counterexample.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
task=${1:-proof}
work=$root/build/gating
mkdir -p "$work"

case $task in
  proof) ;;
  fault) edit='s/if (cfg_req) begin/if (cfg_we) begin/'; applied='if (cfg_we) begin' ;;
  fault-rdata) edit='s/if (!rst_n || band_ack || cfg_ack)/if (band_ack || cfg_ack)/'; applied='    if (band_ack || cfg_ack)$' ;;
  *) echo "usage: formal/run_gating.sh [fault|fault-rdata]"; exit 1 ;;
esac
if [ "$task" != proof ]; then
  mkdir -p "$root/build/gating-fault"
  sed "$edit" "$root/rtl/demb_cfg_stage.sv" > "$root/build/gating-fault/demb_cfg_stage.sv"
  if ! grep -q "$applied" "$root/build/gating-fault/demb_cfg_stage.sv"; then
    echo "FAIL fault not applied: the stage's register enables have changed"
    exit 1
  fi
  task=fault
fi

cd "$root/formal"
status=0
sby -f -d "$work/$task" gating_check.sby "$task" > "$work/$task.log" 2>&1 || status=$?
grep -E "Assert failed|DONE" "$work/$task.log" | head -5

if [ "$task" = fault ]; then
  # sby: 2 is a failed assertion; a pass, an error or an undecided proof is no catch
  if [ "$status" -eq 2 ] && grep -q "Assert failed" "$work/$task.log"; then
    echo "the check fails on the faulty stage ($1), as it must"
    exit 0
  fi
  echo "FAIL the check gave status $status on the faulty stage ($1), not a counterexample"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$work/$task.log"; then
  echo "PASS the gated bus equals the 1.1 bus whenever band_req is high, and the read data the 1.1 read data"
  exit 0
fi
echo "FAIL the proof gave status $status"
exit 1
