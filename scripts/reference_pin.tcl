# Reads the band's worst input path at the slow corner twice over the routed
# database: with the slow corner alone, and with the slow and fast corners in
# one session as the flow's stages load them. The port budgets count from the
# reference pin that the SDC's at_mean_arrival names; the report prints the
# mean clock arrival at each corner and the reference pin's arrival, so the
# two sessions can be compared.
#
#   make -s env-band > /tmp/env && set -a && . /tmp/env && set +a
#   REF_CORNERS=one openroad -threads 1 -exit scripts/reference_pin.tcl
#   REF_CORNERS=two openroad -threads 1 -exit scripts/reference_pin.tcl
#
# STAGE_DIR names the band's stage folder; REF_PORT the input port (in_sof).
set stage_dir $::env(STAGE_DIR)
set port [expr {[info exists ::env(REF_PORT)] ? $::env(REF_PORT) : "in_sof"}]
set two [expr {$::env(REF_CORNERS) eq "two"}]
read_db $stage_dir/6_final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {$two} {
  define_corners slow fast
  foreach c {slow fast} {
    foreach lib [concat $::env(LIB_FILES_[string toupper $c]) $::env(MACRO_LIBS)] {
      read_liberty -corner $c $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES_SLOW) $::env(MACRO_LIBS)] { read_liberty $lib }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/band_func.sdc
if {$two} {
  foreach c {slow fast} { read_spef -corner $c $stage_dir/6_final.spef }
  puts [format "mean clock arrival: slow %.1f ps, fast %.1f ps" \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]
  report_checks -path_delay max -through [get_ports $port] -corner slow \
    -format full_clock_expanded -digits 1
} else {
  read_spef $stage_dir/6_final.spef
  puts [format "mean clock arrival: slow %.1f ps" [mean_clock_arrival clk_core]]
  report_checks -path_delay max -through [get_ports $port] \
    -format full_clock_expanded -digits 1
}
