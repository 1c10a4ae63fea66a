# Scan chain stitching
source flow/scripts/session.tcl
open_checkpoint 4_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through gates and buffers to its port.
# An inverter would turn a flop into a falling-edge one, which no chain expects
proc clock_port {clock_pin} {
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      error "scan_stitch: [[$clock_pin getInst] getName] has an unconnected clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock of [[$clock_pin getInst] getName] passes $master [$inst getName]"
    }
  }
  error "scan_stitch: clock of [[$clock_pin getInst] getName] is over 32 cells deep"
}

# Find the second stage behind a first stage's output, through the
# inverter that the inverting flops may need between them
proc second_stage {net} {
  global sync_second_stage scan_flop_pattern
  set nets [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[$load isOutputSignal]} {
          continue
        }
        if {[[$load getMTerm] getName] eq "D" && [string match $sync_second_stage [$inst getName]] \
            && [string match $scan_flop_pattern $master]} {
          return $inst
        }
        if {[regexp {^(INV|BUF)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_centre {name} {
  global block dbu
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Place a new cell at a point; detailed placement legalizes it
proc add_cell {master_name name point} {
  global db block dbu
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_stitch: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round([lindex $point 0] * $dbu)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round([lindex $point 1] * $dbu)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort scan flops into clock domains
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  incr flop_count
}
dict for {clock flops} $domains {
  puts "scan_stitch: [llength $flops] scan flops on $clock"
}
set chain_clocks [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]]
foreach clock [dict keys $domains] {
  if {$clock ni $chain_clocks} {
    error "scan_stitch: $clock has scan flops but no chain"
  }
}

# Keep each synchronizer's first stage right ahead of its second, so that
# no chain ends on a first stage and the first stage feeds nothing else
set units {}
set paired {}
dict for {clock flops} $domains {
  set second_stages {}
  set pairs {}
  foreach flop $flops {
    if {![string match $sync_first_stage [$flop getName]]} {
      continue
    }
    set second [second_stage [[$flop findITerm QN] getNet]]
    if {$second eq ""} {
      error "scan_stitch: synchronizer stage [$flop getName] drives no second stage"
    }
    dict set pairs [$flop getName] $second
    dict set second_stages [$second getName] 1
  }
  set domain_units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $second_stages $name]} {
      continue
    }
    if {[dict exists $pairs $name]} {
      set members [list $flop [dict get $pairs $name]]
    } else {
      set members [list $flop]
    }
    lassign [centre [lindex $members end]] x y
    set band [expr {int($y / $scan_band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend domain_units [list $band $along $members]
  }
  dict set units $clock [lsort -integer -index 0 [lsort -real -index 1 $domain_units]]
  puts "scan_stitch: [dict size $pairs] synchronizers kept in order on $clock"
  foreach name [concat [dict keys $pairs] [dict keys $second_stages]] {
    dict set paired $name 1
  }
}

# Each domain's main clock net: the one that clocks most of its flops
set main_clock_nets {}
dict for {clock flops} $domains {
  set counts {}
  foreach flop $flops {
    dict incr counts [[[$flop findITerm CLK] getNet] getName]
  }
  set main [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  dict set main_clock_nets $clock $main
  puts "scan_stitch: $clock main clock net $main, [dict get $counts $main] of [llength $flops] flops"
}

# End a chain on a flop of the main clock net. The chain ends are port
# registers, and a flop behind a clock gate runs late: on the partition of
# runs 21 the last flop of a chain, on a gated staging clock, stood 52 ps
# after the mean clock arrival at SS against the 50 ps port skew limit.
# Swap an end with the nearest flop inward that is on the main net and in
# no synchronizer pair
proc end_on_main_clock {members main_net} {
  global paired
  foreach end [list 0 [expr {[llength $members] - 1}]] {
    set flop [lindex $members $end]
    if {[[[$flop findITerm CLK] getNet] getName] eq $main_net || [dict exists $paired [$flop getName]]} {
      continue
    }
    set step [expr {$end == 0 ? 1 : -1}]
    for {set index [expr {$end + $step}]} {$index >= 0 && $index < [llength $members]} {incr index $step} {
      set other [lindex $members $index]
      if {[[[$other findITerm CLK] getNet] getName] eq $main_net && ![dict exists $paired [$other getName]]} {
        lset members $end $other
        lset members $index $flop
        puts "scan_stitch: chain end [$flop getName] swapped with [$other getName], [expr {abs($index - $end)}] places inward"
        break
      }
    }
  }
  return $members
}

# Cut each domain's snake into chains of equal length
set chains {}
foreach clock $chain_clocks {
  set ports {}
  foreach chain $scan_chains {
    lassign $chain chain_clock port
    if {$chain_clock eq $clock} {
      lappend ports $port
    }
  }
  if {![dict exists $units $clock]} {
    error "scan_stitch: chains on $clock, which clocks no scan flop"
  }
  set domain_units [dict get $units $clock]
  set total [llength [dict get $domains $clock]]
  set index 0
  set taken 0
  foreach port $ports {
    incr index
    set limit [expr {int(ceil(double($total) * $index / [llength $ports]))}]
    set segment {}
    while {$taken < $limit && [llength $domain_units] > 0} {
      set unit [lindex $domain_units 0]
      set domain_units [lrange $domain_units 1 end]
      lappend segment [lindex $unit 2]
      incr taken [llength [lindex $unit 2]]
    }
    if {[llength $segment] == 0} {
      error "scan_stitch: chain $port on $clock is empty"
    }

    # Start at the end nearer the scan input
    set entry [port_centre "scan_in\[$port\]"]
    set first [lindex $segment 0 0]
    set last [lindex $segment end end]
    if {[distance $entry [centre $last]] < [distance $entry [centre $first]]} {
      set segment [lreverse $segment]
    }
    set members [end_on_main_clock [concat {*}$segment] [dict get $main_clock_nets $clock]]
    lappend chains [list $port $clock $members]
  }
}

# Buffer the scan input and feed the first flop
set old_nets {}
set summary {}
set order_file [open $out/scan_order.txt w]
puts $order_file "chain position instance"
foreach chain $chains {
  lassign $chain port clock members
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_port connect $in_net
  }
  set loads [$in_net getITerms]
  if {[llength $loads] == 0} {
    set buffer [add_cell $port_buffer_cell "scan_in_buffer_$port" [port_centre "scan_in\[$port\]"]]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm Y] connect $previous
  } else {
    set buffer [[lindex $loads 0] getInst]
    set previous [[$buffer findITerm Y] getNet]
    if {[llength $loads] > 1 || ![string match BUF* [[$buffer getMaster] getName]] || $previous eq "NULL" \
        || [llength [$previous getITerms]] > 1} {
      error "scan_stitch: scan_in\[$port\] already has loads beyond its port buffer"
    }
  }

  # Chain the flops, each scan input from the last output
  set inversions 0
  set wire 0.0
  set point [port_centre "scan_in\[$port\]"]
  set position 0
  foreach flop $members {
    set scan_in [$flop findITerm SI]
    set old [$scan_in getNet]
    if {$old ne "NULL"} {
      dict set old_nets [$old getName] $old
      $scan_in disconnect
    }
    $scan_in connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $output connect $previous
    }
    incr inversions
    set wire [expr {$wire + [distance $point [centre $flop]]}]
    set point [centre $flop]
    puts $order_file "$port $position [$flop getName]"
    incr position
  }

  # Drive the scan output from the last flop through a port buffer, in place
  # of the constant that the RTL ties it to
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_port getNet]
  set drivers [$out_net getITerms]
  if {[llength $drivers] != 1} {
    error "scan_stitch: scan_out\[$port\] has [llength $drivers] cells on it, expected its tie or buffer"
  }
  set driver [[lindex $drivers 0] getInst]
  set driver_master [[$driver getMaster] getName]
  if {[string match TIE* $driver_master]} {
    odb::dbInst_destroy $driver
    set buffer [add_cell $port_buffer_cell "scan_out_buffer_$port" [port_centre "scan_out\[$port\]"]]
    [$buffer findITerm Y] connect $out_net
  } elseif {[string match BUF* $driver_master]} {
    set buffer $driver
    set tie_net [[$buffer findITerm A] getNet]
    dict set old_nets [$tie_net getName] $tie_net
    [$buffer findITerm A] disconnect
    $buffer swapMaster [$db findMaster $port_buffer_cell]
  } else {
    error "scan_stitch: scan_out\[$port\] is driven by $driver_master [$driver getName], not a tie"
  }
  [$buffer findITerm A] connect $previous
  set wire [expr {$wire + [distance $point [port_centre "scan_out\[$port\]"]]}]
  lappend summary [list $port $clock [llength $members] $inversions $wire]
}
close $order_file

# Remove ties whose every load went to a chain
set removed 0
dict for {name net} $old_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach tie $ties {
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan input net $name is driven by [$tie getName], not a tie"
    }
    odb::dbInst_destroy $tie
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan_stitch: $removed tie cells removed"

# Record each chain for the shift simulation
set stitched 0
set handle [open $out/scan_chains.txt w]
puts $handle "chain length inversions"
foreach entry $summary {
  lassign $entry port clock length inversions wire
  puts $handle "$port $length $inversions"
  puts [format "scan_stitch: chain %d on %s, %d flops, %d inversions, %.0f um" $port $clock $length $inversions $wire]
  incr stitched $length
}
close $handle
if {$stitched != $flop_count} {
  error "scan_stitch: $stitched of $flop_count scan flops stitched"
}

# Legalize the port buffers
global_connect
detailed_placement
check_placement -verbose
report_stage 5_1_scan
write_db $out/5_1_scan.odb
