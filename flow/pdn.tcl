set top_layer $::env(TOP_LAYER)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The band's rails are fed every 2.7 um: at 5.4 um a clock buffer beside an
# SRAM channel dropped 5.76 mV on VDD (band-base-13).
set m5_pitch [expr {$top_layer eq "M7" ? 5.4 : 2.7}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$top_layer eq "M7"} {
  # The four bands draw 44 mW each through M7: at a 10.8 um pitch the top
  # dropped 2.69% at u_band3 against 1.2% (demb-base-11), so the pitch is
  # halved to double the M7 to M6 connections over each band.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
  # the default via array breaks the V6 spacing rule
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAM rings on the macros' M4 supply pins
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master] && $master ni $srams} {
    lappend srams $master
  }
}
if {[llength $srams]} {
  # The placement halo ends on a VSS rail below the SRAM row. With the same
  # halo here the core straps stopped short of that rail, which was fed only
  # from the channels and dropped 15.6 mV over 43 um (band-base-13), so the
  # grid's halo is half a row short of it at the bottom and top.
  define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {2.16 1.89 2.16 1.89}
  add_pdn_ring -grid sram -layers {M4 M5} -widths {0.216 0.216} -spacings {0.096 0.096} -core_offsets {0.48 0.48}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# hardened bands, joined from M7 to their M6 supply pins
if {$top_layer eq "M7"} {
  define_pdn_grid -name band -macro -cells demb_band -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid band -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
global_connect
