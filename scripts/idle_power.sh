#!/usr/bin/env bash
# usage: scripts/idle_power.sh [band|demb] [--fault-window | --limit PCT]
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-band}
shift || true
limit=15
fault=0
while [ $# -gt 0 ]; do
  case $1 in
    --fault-window) fault=1 ;;
    --limit) limit=$2; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done
variant=${VARIANT:-base}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
band_build=${BAND_BUILD:-build/band-$variant}
demb_build=${DEMB_BUILD:-build/demb-$variant}
out=build/power/$level-$variant$([ $fault = 1 ] && echo -fault || true)
mkdir -p "$out"

fail() {
  echo "FAIL $*"
  exit 1
}

# inputs
case $level in
  band)
    design=demb_band
    scope=demb_tb/dut/u_band0
    stage=$band_build
    netlist=$stage/6_final.v
    sim_netlists=$netlist
    macros="fakeram_256x64"
    view_libs=""
    # the band's own cells and nets have names that begin with an underscore,
    # which Verilator leaves out of the dump unless asked
    trace_options=--trace-underscore
    ;;
  demb)
    design=demb
    scope=demb_tb/dut
    stage=$demb_build
    netlist=$stage/6_final.v
    # the bands run as their netlist and are analysed as their timing view
    sim_netlists="$netlist $band_build/6_final.v"
    macros="fakeram_32x46"
    view_libs=$band_build/views/demb_band_TT.lib
    trace_options=
    ;;
  *) echo "level is band or demb" >&2; exit 2 ;;
esac
for file in $sim_netlists $view_libs $stage/6_final.spef constraints/${level}_func.sdc designs/$level.json; do
  [ -f "$file" ] || fail "missing $file"
done

# cell models from the kit's typical Liberty
lib_dir=$platform/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF AO OA SIMPLE; do
    lib=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | grep -v FAKE | head -1)
    [ -n "$lib" ] || fail "no typical Liberty for $group $vt"
    libs="$libs $lib"
  done
done
mkdir -p "$out/lib"
for lib in $libs; do
  zcat -f "$lib" > "$out/lib/$(basename "${lib%.gz}")"
done

# SRAM and band views for the power analysis
# OpenSTA seeds activity at timing roots and register outputs only, so the
# outputs of these cells (no function) and every pin fed from them alone would
# read zero activity whatever the dump says. Their clock-to-output arcs are
# dropped, which makes the outputs roots that take the dump's activity.
macro_libs=""
for macro in $macros; do
  macro_libs="$macro_libs $lib_dir/$macro.lib"
done
power_libs=$libs
for lib in $macro_libs $view_libs; do
  name=$(basename "${lib%.gz}" .lib)
  zcat -f "$lib" > "$out/lib/$name.lib"
  python3 scripts/idle_power.py macro-lib "$out/lib/$name.lib" "$out/lib/${name}_power.lib" > /dev/null \
    || fail "power view of $name"
  power_libs="$power_libs $out/lib/${name}_power.lib"
done
(
  cd "$out/lib"
  for lib in asap7sc7p5t_*.lib; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "write_verilog -noattr ../cells.v"
) > "$out/cells.ys"
(cd "$out/lib" && yosys -q ../cells.ys) > "$out/cells.log" 2>&1 || fail "cell models, see $out/cells.log"

# gate-level bench: the netlist in place of the RTL of its level
# Only the flops' pins reach the dump, and report_power propagates the rest
# from them.
sim_files=""
for file in $sim_netlists; do
  grep -vE '^ *(FILLER|TAPCELL|DECAP)\w* \S+ \(\);$' "$file" > "$out/sim_$(basename "$(dirname "$file")").v"
  sim_files="$sim_files $out/sim_$(basename "$(dirname "$file")").v"
done
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['bench']['files']))")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$threads" --trace $trace_options \
  --top-module demb_tb -Mdir "$out/obj" -o demb_tb \
  "$out/cells.v" scripts/idle_power_bench.sv $sim_files rtl/sim/fakeram_256x64.v rtl/sim/fakeram_32x46.v \
  rtl/clock_gate.sv $bench_files > "$out/verilate.log" 2>&1 || fail "bench build, see $out/verilate.log"

# both runs, once for their markers and once dumping from the window's start
run() {
  local test=$1 start=$2 end=$3
  "$out/obj/demb_tb" +test=$test +period_ns=0.889 > "$out/$test.log" 2>&1 || fail "run $test, see $out/$test.log"
  local from to
  from=$(python3 scripts/idle_power.py figure "$out/$test.log" "$start") || fail "run $test"
  to=$(python3 scripts/idle_power.py figure "$out/$test.log" "$end") || fail "run $test"
  "$out/obj/demb_tb" +test=$test +period_ns=0.889 +dump_file="$out/$test.vcd" +dump_from_ns="$from" \
    > "$out/${test}_dump.log" 2>&1 || fail "dump of $test, see $out/${test}_dump.log"
  python3 scripts/idle_power.py window "$out/$test.vcd" "$scope" "$from" "$to" "$out/$test.window.vcd" || fail "window of $test"
  rm -f "$out/$test.vcd"
}
run workload frames_start_ns frames_end_ns
full=$out/workload.window.vcd
idle=$out/idle.window.vcd
if [ $fault = 1 ]; then
  # the full-load window stands in for the idle one, which must fail
  idle=$full
else
  run idle idle_start_ns idle_end_ns
fi

# power of each window
analyse() {
  POWER_LIBS="$power_libs" POWER_NETLIST=$netlist POWER_DESIGN=$design POWER_SDC=constraints/${level}_func.sdc \
    POWER_SPEF=$stage/6_final.spef POWER_SCOPE=$scope POWER_VCD=$1 \
    sta -no_init -no_splash -threads "$threads" -exit scripts/idle_power.tcl > "$2" 2>&1 || fail "power, see $2"
}
analyse "$full" "$out/power_full.rpt"
analyse "$idle" "$out/power_idle.rpt"

blocks=()
if [ "$level" = demb ]; then
  band_out=build/power/band-$variant
  for report in power_full.rpt power_idle.rpt; do
    [ -f "$band_out/$report" ] || fail "missing $band_out/$report: measure the band first"
  done
  blocks=(4 "$band_out/power_full.rpt" "$band_out/power_idle.rpt")
fi
python3 scripts/idle_power.py judge "$limit" "$out/power_full.rpt" "$out/power_idle.rpt" "${blocks[@]}" | tee "$out/idle_power.rpt"
