#!/usr/bin/env bash
# usage: scripts/xcheck.sh [--fault] [--timeout SECONDS]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL $*"
  exit 1
}

fault=0
timeout_seconds=300
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1; shift ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done

command -v iverilog > /dev/null || fail "iverilog not found"
# the revision's own RTL (VARIANT, as in make)
variant=${VARIANT:-base}
work=build/xcheck/$variant
mkdir -p "$work"

sources=$(python3 flow/rtl_files.py demb "$variant") || fail "file list of demb not read"
[ -n "$sources" ] || fail "empty file list for demb"

# broken copy
# reg_ack keeps its value in reset, so it starts and stays unknown
if [ "$fault" = 1 ]; then
  work=build/xcheck/$variant/fault
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp $sources "$work/rtl/"
  sed -i '0,/reg_ack <= 1'"'"'b0;/s//reg_ack <= reg_ack;/' "$work/rtl/demb_regport.sv"
  original=$(printf '%s\n' $sources | grep '/demb_regport.sv$')
  cmp -s "$original" "$work/rtl/demb_regport.sv" && fail "reset of reg_ack not removed"
  diff "$original" "$work/rtl/demb_regport.sv"
  sources=$(for file in $sources; do echo "$work/rtl/$(basename "$file")"; done)
fi

# compile
timeout "$timeout_seconds" iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" \
  $sources rtl/sim/fakeram_256x64.v rtl/sim/fakeram_32x46.v \
  tb/xcheck/icgx1_model.v tb/xcheck/xcheck_tb.sv > "$work/compile.log" 2>&1 ||
  { cat "$work/compile.log"; fail "iverilog could not compile the RTL"; }

# simulate
timeout "$timeout_seconds" vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$work/sim.log"
[ "$status" -eq 0 ] || fail "simulation failed or timed out (status $status)"

if [ "$fault" = 1 ]; then
  if grep -q '^FAIL' "$work/sim.log" && grep -q 'reg_ack' "$work/sim.log"; then
    echo "fault caught: reg_ack without reset is reported"
    exit 0
  fi
  fail "reg_ack without reset was not reported"
fi
grep -q '^PASS' "$work/sim.log" || exit 1
