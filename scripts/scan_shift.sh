#!/usr/bin/env bash
# usage: scripts/scan_shift.sh band|demb [--netlist FILE] [--band-netlist FILE]
#                              [--fault [CHAIN]] [--timeout SECONDS]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL $*"
  exit 1
}

# the revision's own netlists (VARIANT, as in make)
variant=${VARIANT:-base}
level=${1:-}
shift || true
case $level in
  band) top=demb_band; chains=6; netlist=build/band-$variant/6_final.v; fault_chain=2 ;;
  demb) top=demb; chains=28; netlist=build/demb-$variant/6_final.v; fault_chain=1 ;;
  *) fail "level must be band or demb" ;;
esac
band_netlist=build/band-$variant/6_final.v
fault=
# The top's build takes about 2 minutes alone; in make signoff it runs
# beside the top's sign-off and three other checks, and it passed 600 s
# twice there (release runs of 8fc76bf and 1576582).
timeout_seconds=1800

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --band-netlist) band_netlist=$2; shift 2 ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    --fault)
      fault=$fault_chain
      if [[ ${2:-} =~ ^[0-9]+$ ]]; then fault=$2; shift; fi
      shift ;;
    *) fail "unknown option $1" ;;
  esac
done

[ -f "$netlist" ] || fail "no netlist $netlist"
if [ "$level" = demb ]; then
  [ -f "$band_netlist" ] || fail "no band netlist $band_netlist"
fi
command -v verilator > /dev/null || fail "verilator not found"

work=build/scan/$variant/$level${fault:+-fault}
mkdir -p "$work"
python=${PYTHON_EXE:-python3}

# cell models
models=build/scan/$variant/asap7_cells.v
pins=build/scan/$variant/asap7_cells.pins
if [ ! -s "$models" ] || [ ! -s "$pins" ] || [ scripts/asap7_cells.py -nt "$models" ]; then
  "$python" scripts/asap7_cells.py --pins "$pins" "$models" || fail "cell models not generated"
fi

# chains from the netlist, against the stitcher's record
trace_args=("$netlist" --top "$top" --pins "$pins")
if [ "$level" = demb ]; then
  trace_args+=(--block-netlist "$band_netlist")
  [ -f build/demb-$variant/scan_chains.txt ] &&
    trace_args+=(--chain-file build/demb-$variant/scan_chains.txt --first-chain 0)
  if [ -f build/band-$variant/scan_chains.txt ]; then
    for first in 4 10 16 22; do
      trace_args+=(--chain-file build/band-$variant/scan_chains.txt --first-chain "$first")
    done
  fi
elif [ -f build/band-$variant/scan_chains.txt ]; then
  trace_args+=(--chain-file build/band-$variant/scan_chains.txt --first-chain 0)
fi
printf '%s\n' "${trace_args[@]}" | grep -q chain-file ||
  echo "note: no chain record found, lengths are counted in the netlist only"
"$python" scripts/scan_chains.py "${trace_args[@]}" --lengths > "$work/chains.txt" ||
  { cat "$work/chains.txt"; fail "chains of $netlist not traced"; }
longest=$(awk '{ if ($3 > max) max = $3 } END { print max + 0 }' "$work/chains.txt")
[ "$longest" -gt 0 ] || fail "no chain traced in $netlist"
cycles=$((longest + 300))

# broken copy
simulated=$netlist
if [ -n "$fault" ]; then
  simulated=$work/faulted.v
  "$python" scripts/scan_chains.py "${trace_args[@]}" --fault "$fault" --fault-netlist "$simulated" ||
    fail "fault not injected"
fi

# build
sources=("$models" rtl/sim/fakeram_256x64.v rtl/sim/fakeram_32x46.v "$simulated")
defines=()
if [ "$level" = demb ]; then
  sources+=("$band_netlist")
  defines+=(+define+LEVEL_DEMB)
fi
sources+=(tb/scan/scan_tb.sv)
echo "building $level from $netlist${fault:+ with chain $fault broken}"
timeout "$timeout_seconds" verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_tb -GCHAINS="$chains" -GCYCLES="$cycles" "${defines[@]}" \
  --Mdir "$work/obj" -o scan_sim "${sources[@]}" > "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; fail "verilator build failed or timed out, see $work/build.log"; }

# shift
rm -f "$work/trace.txt"
timeout "$timeout_seconds" "$work/obj/scan_sim" +trace="$work/trace.txt" > "$work/sim.log" 2>&1 ||
  { tail -20 "$work/sim.log"; fail "simulation failed or timed out, see $work/sim.log"; }
[ "$(wc -l < "$work/trace.txt")" -eq "$cycles" ] || fail "shift trace incomplete"

# check
check_args=(--check "$work/trace.txt")
[ -n "$fault" ] && check_args+=(--fault "$fault")
"$python" scripts/scan_chains.py "${trace_args[@]}" "${check_args[@]}" | tee "$work/result.txt"
