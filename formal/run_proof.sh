#!/bin/sh
# usage: formal/run_proof.sh [proof|untied]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
task=${1:-proof}

"$root/formal/profile_rtl.sh"
python3 "$root/formal/shared_units.py" "$root/rtl" "$root/build/proof"

cd "$root/formal"
sby -f -d "$root/build/proof/$task" limiter_miter.sby "$task"
