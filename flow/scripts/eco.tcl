# Timing ECO on the routed block
source flow/scripts/session.tcl

# Read both corners with the extracted wires
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $ss_libs $macro_libs $block_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $ff_libs $macro_libs $block_ff_libs] {
  read_liberty -corner ff $lib
}
read_db $out/5_3_route.odb
use_block_abstracts
set ::clock_tree_built 1

# Read the extracted wires before the constraints, whose port budgets count
# from the mean clock arrival. Without them the mean came from unextracted
# clock nets, and the partition's pl_data[115] read +10.0 ps against
# sign-off's -1.1 ps, its reference pin 8 ps earlier (run 30)
read_spef -corner ss $out/5_3_route.spef
read_spef -corner ff $out/5_3_route.spef
read_sdc $sdc_file

# A level may add the sign-off modes' own cuts that the flow's constraints
# leave out. The top's scan_out ports, timed at the link period in the flow,
# otherwise hold the worst setup slack, so that setup repair never reached
# the lane inputs and hold repair buffered them into a setup miss
if {[info exists eco_sdc_files]} {
  foreach file $eco_sdc_files {
    read_sdc $file
  }
}
source $rc_script
set_dont_use $dont_use_cells
set dont_use_names {}
foreach cell [get_lib_cells -quiet $dont_use_cells] {
  lappend dont_use_names [get_name $cell]
}

# A level may take only the clock sink moves, without timing repair
if {![info exists eco_timing_repair]} {
  set eco_timing_repair 1
}
# Attempts of the whole stage: the stage runs again in a fresh session
# (flow/scripts/eco_run.sh) when the router stops on a pin without an
# access point, with that pin's net rerouted as well
if {![info exists eco_route_attempts]} {
  set eco_route_attempts 3
}
if {![info exists eco_keep_route_on_failure]} {
  set eco_keep_route_on_failure 0
}
# A level whose ECO constraints cut the scan_en paths may repair setup in
# every round, not only the first
if {![info exists eco_setup_every_round]} {
  set eco_setup_every_round 0
}
set eco_attempt 1
if {[info exists ::env(ECO_ATTEMPT)]} {
  set eco_attempt $::env(ECO_ATTEMPT)
}

# Pins that stopped an earlier attempt's router, one "instance pin" a line
set eco_extra_pins_file $out/reports/5_4_eco_extra_pins.txt
set eco_extra_pins {}
if {$eco_attempt > 1 && [file exists $eco_extra_pins_file]} {
  set handle [open $eco_extra_pins_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      lappend eco_extra_pins $line
    } elseif {[string trim $line] ne ""} {
      error "eco: cannot read line '$line' of $eco_extra_pins_file"
    }
  }
  close $handle
} else {
  file delete -force $eco_extra_pins_file
}
puts "eco: attempt $eco_attempt of $eco_route_attempts, [llength $eco_extra_pins] pins' nets rerouted besides the repair's"
set eco_rounds_done 0
file delete -force $out/reports/5_4_eco.status

# Count what is left to mend
proc count_violations {round} {
  global eco_timing_repair clock_sink_slew eco_setup_every_round setup_margin
  if {!$eco_timing_repair} {
    if {$round > 1 || ![info exists clock_sink_slew]} {
      return 0
    }
    set over 0
    set block [ord::get_db_block]
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]
          && [get_property $pin slew_max] > $clock_sink_slew} {
        incr over
      }
    }
    puts "eco: $over clock pins over $clock_sink_slew ps"
    return [expr {$over > 0}]
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slews $caps]
  set left [expr {$hold < 0 || $slews > 0 || $caps > 0}]
  if {$eco_setup_every_round && $setup < $setup_margin} {
    set left 1
  }
  # The first round always runs: sign-off's extraction read a partition's
  # setup 6.7 ps and a slew 45 ps worse than the flow's (runs 21), and the
  # repair's margins take such paths
  if {$round == 1} {
    return 1
  }
  return $left
}

# Move each register clock pin whose routed slew at the slow corner is over
# clock_sink_slew to the nearest leaf buffer of the same tree. The tree
# builder clusters sinks up to its diameter apart, and a sink at the far end
# of a crowded leaf can get a long, resistive route. Returns the nets whose
# pins changed
proc move_clock_sinks {} {
  global clock_sink_slew
  if {![info exists clock_sink_slew]} {
    return {}
  }
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend leaves [list $inst $net]
      }
    }
  }
  set moved {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_sink_slew} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
      puts [format "eco: %s at %.1f ps is on %s, not a leaf of the tree" $name $slew [$net getName]]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf buffer leaf_net
      if {$leaf_net eq $net || ![string match "clknet_leaf_*_$tree" [$leaf_net getName]]} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $best_distance >= $distance} {
      puts [format "eco: %s at %.1f ps has no nearer leaf than %s" $name $slew [$net getName]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set moved [$net getName] $net
    dict set moved [$best getName] $best
    set dbu [$block getDbUnitsPerMicron]
    puts [format "eco: %s at %.1f ps moved from %s (%.1f um) to %s (%.1f um)" $name $slew \
      [$net getName] [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  return [dict values $moved]
}

# Upsize the driver of each pin still over its slew limit to the next
# drive strength. The repair times a changed net without its wire
# (EST-0027) and so left two NAND2x1 drivers of 17 fF routes at 328 ps
# against 320 ps through three rounds of the partition (run 29)
proc upsize_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }

  foreach inst [dict values $drivers] {
    set master [[$inst getMaster] getName]
    set best {}
    if {[regexp {^(.+)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> base drive tail]} {
      set best_drive 0
      foreach cell [get_lib_cells -quiet ${base}x*_$tail] {
        set name [get_name $cell]
        if {![regexp "^${base}x(\\d+)f?_$tail\$" $name -> size] || $size <= $drive
            || [lsearch -exact $::dont_use_names $name] >= 0} {
          continue
        }
        if {$best eq "" || $size < $best_drive} {
          set best $name
          set best_drive $size
        }
      }
    }
    if {$best eq ""} {
      puts "eco: slew driver [$inst getName] ($master) has no stronger size"
      continue
    }
    replace_cell [$inst getName] $best
    puts "eco: slew driver [$inst getName] resized from $master to $best"
  }
}

# One round: repair on the extracted wires, legalize and reroute what
# changed, then extract again
proc eco_round {round} {
  global out signal_layers clock_layers layer_adjustments setup_margin hold_margin
  global hold_buffer_percent fill_cells platform_dir block_clock_skew eco_timing_repair
  global eco_route_attempts
  set block [ord::get_db_block]

  # Note each cell's master, to find what the repair changes
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Repair with margin on slew and load, since a rerouted net can come out
  # longer than the one that it replaces
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  block_macro_layers
  remove_fillers
  global_route -start_incremental
  set sink_nets {}
  if {$round == 1} {
    set sink_nets [move_clock_sinks]
  }
  if {$eco_timing_repair} {
    if {$round == 1 && [llength $block_clock_skew] > 0} {
      delay_block_clocks eco
    }
    repair_design -slew_margin 15 -cap_margin 15 -verbose
    upsize_slew_drivers
    if {$round == 1 || $::eco_setup_every_round} {
      repair_timing -setup -setup_margin $setup_margin -verbose
    }
    set hold_args {}
    if {[info exists ::hold_setup_margin]} {
      set hold_args [list -setup_margin $::hold_setup_margin]
    }
    set margin $hold_margin
    if {[info exists ::eco_hold_margin]} {
      set margin $::eco_hold_margin
    }
    repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent {*}$hold_args -verbose
  }

  # Legalize only new and resized cells
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: round $round, [llength $changed] new or resized cells"

  # Reroute every net on a changed cell, and the leaves that moved sinks
  set touched {}
  foreach net $sink_nets {
    dict set touched [$net getName] $net
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach pin $::eco_extra_pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name, whose pin stopped an earlier attempt"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  # The last of several attempts reroutes every signal net from its guides:
  # on the top of runs 21 each fresh attempt stopped on another untouched
  # pin, one of them after two router iterations
  if {$::eco_attempt > 1 && $::eco_attempt == $::eco_route_attempts} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    puts "eco: last attempt, every signal net rerouted"
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [dict size $touched] nets to reroute"
  if {[dict size $touched] == 0} {
    set ::eco_unchanged 1
    return 1
  }
  global_route -end_incremental -congestion_report_file $out/reports/5_4_congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Route in detail. On a routed block the router can stop on a pin that its
  # old wires left without access (DRT-1231), on a net the repair did not
  # touch. Retrying in this session, after the failed route, spread to
  # thousands of violations at both levels (runs 19 and 20), so the stage
  # notes the pin and exits with status 3: eco_run.sh then runs the stage
  # again from the routed database, and that attempt destroys the pin's
  # net's wires with the repair's. Each route ends at the level's router
  # iteration (10 where the level sets none): without an end, a retry on the
  # partition ran 64 iterations on the same 227 violations, which the repair
  # below then handles
  set iterations [list -droute_end_iter 10]
  if {[info exists ::route_end_iteration]} {
    set iterations [list -droute_end_iter $::route_end_iteration]
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/reports/5_4_eco_drc.rpt -verbose 1 {*}$iterations} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {$::eco_attempt < $::eco_route_attempts
        && [regexp {Pin (\S+)/(\w+) does not have access point} $log -> inst_name pin_name]} {
      set handle [open $::eco_extra_pins_file a]
      puts $handle [list $inst_name $pin_name]
      close $handle
      puts "eco: $inst_name/$pin_name has no access point; attempt $::eco_attempt ends, the next reroutes its net too"
      exit 3
    }
    write_db $out/5_4_eco_failed.odb
    eco_stopped "detailed routing stopped: $message"
    return 0
  }
  set markers [repair_router_violations eco $out/reports/5_4_eco_drc.rpt 3]
  puts "eco: round $round, $markers router violations"
  if {$markers > 0} {
    write_db $out/5_4_eco_failed.odb
    eco_stopped "$markers router violations after the incremental route"
    return 0
  }

  # Write the routed block before extraction, which drops the router's
  # patches from the database in memory
  write_db $out/5_4_eco.odb

  # Extract the new wires for the next judgement
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/5_4_eco.spef
  read_spef -corner ss $out/5_4_eco.spef
  read_spef -corner ff $out/5_4_eco.spef
  set ::eco_rounds_done $round
  return 1
}

# A level may keep its last clean route when the ECO's route cannot finish
# clean: the stage then ends with that database and says so in its log and
# in reports/5_4_eco.status, and sign-off judges what the ECO left
proc eco_stopped {reason} {
  global out eco_keep_route_on_failure
  if {!$eco_keep_route_on_failure} {
    error "eco: $reason"
  }
  if {$::eco_rounds_done == 0} {
    file copy -force $out/5_3_route.odb $out/5_4_eco.odb
    file copy -force $out/5_3_route.spef $out/5_4_eco.spef
    set kept "the routed database without the ECO"
  } else {
    set kept "the database of ECO round $::eco_rounds_done"
  }
  set handle [open $out/reports/5_4_eco.status w]
  puts $handle "ECO STOPPED: $reason; kept $kept"
  close $handle
  puts "eco: ECO STOPPED: $reason; kept $kept"
}

# Repeat rounds while anything is left, three at most. Only the first
# repairs setup unless the level's ECO constraints cut scan_en: the flow's
# constraints time scan_en at the link period, which neither sign-off mode
# does, and chasing those paths in later rounds only moves them (and once
# crashed the setup repair)
define_process_corner -ext_model_index 0 X
set finished 1
set eco_unchanged 0
for {set round 1} {$round <= 3 && [count_violations $round]} {incr round} {
  if {![eco_round $round]} {
    set finished 0
    break
  }
  if {$eco_unchanged} {
    break
  }
}
if {$finished && ($round == 1 || $eco_unchanged)} {
  puts "eco: nothing to repair in round $round"
  if {$round == 1} {
    file copy -force $out/5_3_route.odb $out/5_4_eco.odb
    file copy -force $out/5_3_route.spef $out/5_4_eco.spef
  }
}
if {$finished} {
  report_stage 5_4_eco
  report_worst_slack -min -digits 1
}
