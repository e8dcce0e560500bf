#!/bin/sh
# usage: formal/run_fault.sh
# The feature-off proof must fail on a profile band whose entry 5 ignores
# CEILING writes. Exits with 0 only for a counterexample.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/proof-fault

"$root/formal/profile_rtl.sh"
python3 "$root/formal/shared_units.py" "$root/rtl" "$root/build/proof"

# fault in a scratch copy of the profile RTL
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/build/profile-rtl/rtl" "$work/"
sed -i 's/(select_ceiling || (select_profile/((select_ceiling \&\& entry != 5) || (select_profile/' "$work/rtl/band_ctrl.sv"
if ! grep -q 'select_ceiling && entry != 5' "$work/rtl/band_ctrl.sv"; then
  echo "FAIL fault not applied: the profile band's entry update has changed"
  exit 1
fi

# the proof's own tasks and files, with the profile band taken from the copy
sed -e "s|\.\./build/profile-rtl/|$work/|" -e "s|\.\./|$root/|" \
  -e "s#^\(limiter_miter\.sv\|icg_open\.sv\)\$#$root/formal/\1#" \
  "$root/formal/limiter_miter.sby" > "$work/limiter_miter.sby"

cd "$work"
status=0
sby -f -d "$work/proof" limiter_miter.sby proof > "$work/proof.log" 2>&1 || status=$?
grep -E "Assert failed|DONE" "$work/proof.log" | head -5

# sby: 2 is a failed assertion; a pass, an error or an undecided proof is no catch
if [ "$status" -eq 2 ] && grep -q "Assert failed" "$work/proof.log"; then
  echo "the proof fails on an untied profile entry, as it must"
  exit 0
fi
echo "FAIL the proof gave status $status on an untied profile entry, not a counterexample"
exit 1
