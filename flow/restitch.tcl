# Scan chains ordered again once the clock tree is built.
#
# flow/scan.py stitches each chain by location after global placement, when
# no clock arrival is known. Where the next flop of a chain is clocked later
# than the one that drives its scan input, the shift path needs hold
# buffers, and those buffers switch with the functional output of the
# driving flop at full load: in band-base-21, 2,147 of the 3,484 hold
# buffers sat on scan inputs and drew 0.625 mW of the band's 19.832 mW
# (runs/power-4.rst). Here each chain keeps its flops, its first flop and
# its last flop (which flow/scan.py chose off any synchronizer's first
# stage); the flops between are taken again nearest first, but a candidate
# clocked more than TOLERANCE_PS after the current flop at the fast corner
# counts PENALTY_UM_PER_PS for each picosecond over, on top of its distance.
# A hop longer than LONG_HOP_UM gets a buffer at its driving flop, as in
# flow/scan.py. The chain file is written again in flow/scan.py's format.
# usage: restitch_chains CHAIN_FILE TOLERANCE_PS PENALTY_UM_PER_PS LONG_HOP_UM BUFFER_CELL REPORT

proc restitch_scan_flop {inst} {
  return [regexp {^SDF[HL]x\d_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]
}

proc restitch_buffer {inst} {
  return [regexp {^BUFx[0-9a-z]+_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]
}

# the next scan input behind NET, through buffers (the placement's repair
# may have buffered a scan net, and flow/scan.py puts a buffer on each long
# hop): {kind inst net}, kind flop or out, net the one that the input is on
proc restitch_next {net number} {
  set pending [list $net]
  set found {}
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] eq "scan_out_${number}_buffer"} {
        lappend found [list out $inst $net]
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [restitch_scan_flop $inst]} {
        lappend found [list flop $inst $net]
      } elseif {[restitch_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# the chain behind scan_in[N], as {flops taps}: the tap of each flop, and of
# the scan-in buffer first, is the net that the next scan input is on. Every
# buffer on the way keeps its loads, since deleting cells in this session
# stopped the repair that follows (a crash in repair_design).
proc restitch_trace {block number} {
  set buffer [$block findInst scan_in_${number}_buffer]
  if {$buffer eq "NULL"} {
    error "restitch: no scan_in_${number}_buffer"
  }
  set net [[$buffer findITerm Y] getNet]
  set flops {}
  set taps {}
  while {1} {
    set next [restitch_next $net $number]
    if {$next eq ""} {
      error "restitch: chain $number breaks at net [$net getName]"
    }
    lassign $next kind inst tap
    lappend taps $tap
    if {$kind eq "out"} {
      return [list $flops $taps]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "restitch: chain $number does not end"
    }
  }
}

proc restitch_distance {a b} {
  lassign [$a getLocation] x0 y0
  lassign [$b getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc restitch_chains {chain_file tolerance penalty long_hop buffer_cell report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # chain numbers and domains from flow/scan.py's file
  set handle [open $chain_file]
  set domains {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\S+) \d+$} $line -> number domain]} {
      dict set domains $number $domain
    }
  }
  close $handle
  if {![dict size $domains]} {
    error "restitch: no chain in $chain_file"
  }

  # fast-corner clock arrival at each flop's clock pin, in ps
  set arrival {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      dict set arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [sta::time_sta_ui [dict get $corners fast]]
    }
  }

  set out [open $report w]
  puts $out [format "scan chains ordered again after the tree: tolerance %s ps, penalty %s um/ps, hop buffer over %s um" \
    $tolerance $penalty $long_hop]
  puts $out "chain flops  late hops before/after  skew over tolerance before/after (ps)  length before/after (um)  hop buffers added"
  set lines {}
  set master [$db findMaster $buffer_cell]
  dict for {number domain} $domains {
    lassign [restitch_trace $block $number] flops taps
    set tap_of {}
    foreach inst $flops tap [lrange $taps 1 end] {
      dict set tap_of [$inst getName] $tap
    }
    set late {}
    foreach inst $flops {
      set pin [$inst getName]/CLK
      if {![dict exists $arrival $pin]} {
        error "restitch: no clock arrival at $pin"
      }
      dict set late [$inst getName] [dict get $arrival $pin]
    }

    # the new order: first and last stay, the rest nearest first with the
    # penalty for a later clock
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set pool [lrange $flops 1 end-1]
    set order [list $first]
    set current $first
    while {[llength $pool]} {
      set best ""
      set best_index -1
      set index 0
      set now [dict get $late [$current getName]]
      foreach inst $pool {
        set skew [expr {[dict get $late [$inst getName]] - $now - $tolerance}]
        set cost [expr {[restitch_distance $current $inst] / double($dbu) + ($skew > 0 ? $skew * $penalty : 0.0)}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set best_index $index
        }
        incr index
      }
      set current [lindex $pool $best_index]
      set pool [lreplace $pool $best_index $best_index]
      lappend order $current
    }
    if {[llength $flops] > 1} {
      lappend order $last
    }

    # figures of both orders
    foreach {name chain} [list before $flops after $order] {
      set count 0
      set over 0.0
      set length 0.0
      for {set i 0} {$i + 1 < [llength $chain]} {incr i} {
        set a [lindex $chain $i]
        set b [lindex $chain [expr {$i + 1}]]
        set skew [expr {[dict get $late [$b getName]] - [dict get $late [$a getName]] - $tolerance}]
        if {$skew > 0} {
          incr count
          set over [expr {$over + $skew}]
        }
        set length [expr {$length + [restitch_distance $a $b] / double($dbu)}]
      }
      set figures($name) [list $count $over $length]
    }

    # each scan input moves to the tap of the flop before it in the new
    # order; the first and the last flop keep theirs
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    set previous [lindex $taps 0]
    set added 0
    for {set i 0} {$i < [llength $order]} {incr i} {
      set inst [lindex $order $i]
      [$inst findITerm SI] connect $previous
      set previous [dict get $tap_of [$inst getName]]
      if {$i + 1 < [llength $order] && [restitch_distance $inst [lindex $order [expr {$i + 1}]]] > $long_hop * $dbu} {
        set hop_net [odb::dbNet_create $block scan_${number}_rhop${added}]
        set buffer [odb::dbInst_create $block $master scan_${number}_rhop${added}_buffer]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $hop_net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set previous $hop_net
        incr added
      }
    }

    lassign $figures(before) c0 o0 l0
    lassign $figures(after) c1 o1 l1
    puts $out [format "%5d %5d  %5d / %-5d  %8.1f / %-8.1f  %8.1f / %-8.1f  %3d" \
      $number [llength $flops] $c0 $c1 $o0 $o1 $l0 $l1 $added]
    lappend lines "chain $number $domain [llength $order]"
    foreach inst $order {
      lappend lines [$inst getName]
    }
  }
  close $out

  set handle [open $chain_file w]
  puts $handle [join $lines \n]
  close $handle
}
