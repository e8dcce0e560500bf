# Slew at every pin of a routed top against the kit's 320 ps, the bands'
# pins included. Sign-off's electrical check reads the limits in Liberty,
# and a band's pin has none in the band's timing view, so a long wire into a
# band is not judged there: the release run's base top drove u_band2's scan
# pins at up to 819 ps. Run by make pin-slew at SS and FF on the extracted
# database; PIN_SLEW_LIMIT_PS lowers the limit for the fault case.
read_db $::env(PIN_SLEW_ODB)
source flow/corners.tcl
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PIN_SLEW_SPEF)
}
set limit $::env(PIN_SLEW_LIMIT_PS)
set_max_transition $limit [current_design]

set failed 0
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set over {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin lim slew slack]} {
      lappend over [list $pin $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      puts "FAIL unparsed line: $line"
      set failed 1
    }
  }
  puts [format "pin-slew %s: %d pins over %.1f ps" $corner [llength $over] $limit]
  foreach item [lrange $over 0 9] {
    puts [format "  over: %s %.1f ps" {*}$item]
  }
  if {[llength $over]} {
    set failed 1
  }
}
# the worst band input pin over both corners, over the limit or not
set worst_pin ""
set worst 0.0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_band*] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  puts "FAIL no band input pin found"
  set failed 1
}
puts [format "pin-slew worst band input %s %.1f ps" $worst_pin $worst]
puts [expr {$failed ? "FAIL pin slew" : "PASS pin slew"}]
