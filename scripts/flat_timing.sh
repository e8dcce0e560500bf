#!/usr/bin/env bash
# usage: scripts/flat_timing.sh func|shift SS|FF [--fault spef|period]
#        [--top-netlist FILE] [--top-spef FILE|none] [--band-netlist FILE] [--band-spef FILE]
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  sed -n 2,3p "$0" >&2
  exit 2
fi
mode=$1
corner=$2
shift 2
case $mode in func|shift) ;; *) echo "unknown mode $mode" >&2; exit 2 ;; esac
case $corner in SS|FF) ;; *) echo "unknown corner $corner" >&2; exit 2 ;; esac

variant=${VARIANT:-base}
band_build=${BAND_BUILD:-build/band-$variant}
demb_build=${DEMB_BUILD:-build/demb-$variant}
top_netlist=$demb_build/6_final.v
top_spef=$demb_build/6_final.spef
band_netlist=$band_build/6_final.v
band_spef=$band_build/6_final.spef
fault=
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --band-netlist) band_netlist=$2 ;;
    --band-spef) band_spef=$2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift 2 || { echo "option $1 needs a value" >&2; exit 2; }
done
case $fault in ''|spef|period) ;; *) echo "unknown fault $fault" >&2; exit 2 ;; esac

# library lists from the flow settings alone
: "${FLOW_HOME:?FLOW_HOME is not set}"
libs() {
  make -s --no-print-directory FLOW_HOME="$FLOW_HOME" -f flow/settings.mk -f - print <<EOF
print:
	@echo \$($1)
EOF
}
if [ "$corner" = SS ]; then
  lib_files=$(libs SLOW_LIBS)
else
  lib_files=$(libs FAST_LIBS)
fi
lib_dir=$(libs LIB_DIR)
macro_libs=
for macro in $(libs KIT_MACROS); do
  macro_libs="$macro_libs $lib_dir/$macro.lib"
done

out=build/flat/$variant
mkdir -p $out
name=${mode}_$corner${fault:+_fault_$fault}

FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_FAULT=$fault \
FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
FLAT_BAND_NETLIST=$band_netlist FLAT_BAND_SPEF=$band_spef \
FLAT_LIB_FILES="$lib_files" FLAT_MACRO_LIBS="$macro_libs" \
FLAT_REPORT=$out/$name.rpt \
  sta -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/flat_timing.tcl > $out/$name.log 2>&1
status=$?

grep -E '^(flat|FAIL) ' $out/$name.log
# a session that stops early may still exit 0, so the result line decides too
if ! grep -q '^flat result pass$' $out/$name.log; then
  [ $status -ne 0 ] || tail -20 $out/$name.log
  exit 1
fi
exit $status
