# Session setup shared by the OpenROAD stages

# Platform, then the level's settings and the stage's own
source flow/settings/platform.tcl
foreach settings $::env(FLOW_SETTINGS) {
  source $settings
}
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)
if {![info exists block_lefs]} {
  set block_lefs {}
  set block_libs {}
}

# Read the slow corner: cells first, so that the SDC is in ps and fF
proc read_libraries {} {
  global ss_libs macro_libs block_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $ss_libs $macro_libs $block_libs] {
    if {![file exists $lib]} {
      error "session: missing Liberty $lib"
    }
    read_liberty $lib
  }
}

proc read_layouts {} {
  global tech_lef cell_lefs macro_lefs block_lefs
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
    if {![file exists $lef]} {
      error "session: missing LEF $lef"
    }
    read_lef $lef
  }
}

# Open a checkpoint of this level with its constraints and wire models
proc open_checkpoint {name} {
  global out sdc_file rc_script
  set path $out/$name
  if {![file exists $path]} {
    error "session: missing checkpoint $path"
  }
  read_libraries
  read_db $path
  use_block_abstracts
  read_sdc $sdc_file
  source $rc_script
}

# Give the database the hardened blocks' abstracts that this stage names.
# The top's floorplan reads the placed partition's abstract; from the back
# end on, each stage swaps in the routed one when its shapes differ, so
# that routing and the final database see the routed block's obstructions.
# The new master lives in a library named after its LEF's content
proc use_block_abstracts {} {
  global block_lefs tech_lef
  if {[llength $block_lefs] == 0} {
    return
  }
  set db [ord::get_db]
  set scratch [odb::dbDatabase_create]
  odb::read_lef $scratch $tech_lef
  foreach lef $block_lefs {
    if {![file exists $lef]} {
      odb::dbDatabase_destroy $scratch
      error "use_block_abstracts: missing LEF $lef"
    }
    set given_lib [odb::read_lef $scratch $lef]
    foreach given [$given_lib getMasters] {
      set name [$given getName]
      set placed [$db findMaster $name]
      if {$placed eq "NULL"} {
        error "use_block_abstracts: the database has no master $name of $lef"
      }
      if {[$placed getWidth] != [$given getWidth] || [$placed getHeight] != [$given getHeight]} {
        error "use_block_abstracts: $name in $lef differs in size from the database's"
      }
      if {[block_pin_shapes $placed] ne [block_pin_shapes $given]} {
        error "use_block_abstracts: $name in $lef differs in its pins from the database's"
      }
      if {[block_shapes [$placed getObstructions]] eq [block_shapes [$given getObstructions]]} {
        puts "use_block_abstracts: $name already as in $lef"
        continue
      }
      # Read the LEF again into this database as a library of its own
      set digest [string range [lindex [exec sha256sum $lef] 0] 0 11]
      set copy [file join $::env(FLOW_OUT) ${name}_$digest.lef]
      file copy -force $lef $copy
      set lib [odb::read_lef $db $copy]
      set master [$lib findMaster $name]
      if {$master eq "NULL"} {
        error "use_block_abstracts: no master $name read from $copy"
      }
      set count 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $placed} {
          if {![$inst swapMaster $master]} {
            error "use_block_abstracts: cannot swap [$inst getName] to $copy"
          }
          incr count
        }
      }
      odb::dbMaster_destroy $placed
      file delete $copy
      puts "use_block_abstracts: $count instances of $name now use $lef"
    }
  }
  odb::dbDatabase_destroy $scratch
}

# Shapes of boxes as layer and corners, and of a master's pins
proc block_shapes {boxes} {
  lsort -unique [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

proc block_pin_shapes {master} {
  lmap term [lsort [lmap t [$master getMTerms] {$t getName}]] {
    set mterm [$master findMTerm $term]
    list $term [block_shapes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]]
  }
}

# Report worst slack, cells and utilization of the current stage
proc report_stage {stage} {
  global out
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      set macro_area [expr {$macro_area + max($dx, 0) * max($dy, 0) / 1e6}]
      continue
    }
    if {[string match CORE_* [$master getType]] && [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set handle [open $out/reports/$stage.rpt w]
  puts $handle "stage $stage"
  puts $handle [format "cells %d (SLVT %.1f%%)" $cells [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $handle [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
  puts $handle [format "utilization %.1f%%, of the area outside the macros %.1f%%" $utilization $free_utilization]
  puts $handle [format "worst setup slack %.1f ps, total negative slack %.0f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $handle
  puts [exec cat $out/reports/$stage.rpt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/$stage.paths
}

# Swap each plain flop for its scan twin, enable on scan_en and scan input
# held low until the chains are stitched
proc swap_scan_flops {} {
  global scan_twins tie_low_cell
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    error "swap_scan_flops: no scan_en port"
  }
  set enable [$enable_port getNet]
  set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
  set low [odb::dbNet_create $block scan_input_low]
  [$tie findITerm L] connect $low
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
      continue
    }
    if {![dict exists $scan_twins $base]} {
      if {[[$inst getMaster] isSequential]} {
        incr kept
      }
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect $low
    incr swapped
  }
  puts "swap_scan_flops: $swapped flops swapped to scan twins, $kept sequential cells kept"
}

# Platform tracks, with every third M6 track left free for buses across the level
proc make_level_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.192
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.080 -y_pitch 0.192
}

# Sort ports by the order of their name patterns, bits in ascending order
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set group -1
    foreach pattern $patterns {
      incr group
      if {[string match $pattern $name]} {
        break
      }
    }
    if {![string match [lindex $patterns $group] $name]} {
      continue
    }
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set base [regsub {\[\d+\]$} $name ""]
    lappend names [list $group $base $bit $name]
  }
  set sorted [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $names]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

# Place a row of pins on one edge, centred on centre: M4 on the west and
# east edges, M5 on the south and north edges, on every pin_pitch_tracks track
proc place_edge_pins {pins edge centre} {
  global pin_pitch_tracks pin_length
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [expr {0.048 * $pin_pitch_tracks}]
  set count [llength $pins]
  set first_track [expr {round(($centre + ($count - 1) * $pitch / 2.0 - 0.012) / 0.048)}]
  set vertical [expr {$edge in {west east}}]
  set layer [expr {$vertical ? "M4" : "M5"}]
  set size [expr {$vertical ? [list $pin_length 0.024] : [list 0.024 $pin_length]}]
  switch $edge {
    west {set fixed [expr {[$die xMin] / 1000.0}]}
    east {set fixed [expr {[$die xMax] / 1000.0}]}
    south {set fixed [expr {[$die yMin] / 1000.0}]}
    north {set fixed [expr {[$die yMax] / 1000.0}]}
    default {error "place_edge_pins: unknown edge $edge"}
  }
  set index 0
  foreach pin $pins {
    set along [expr {0.012 + 0.048 * ($first_track - $index * $pin_pitch_tracks)}]
    set location [expr {$vertical ? [list $fixed $along] : [list $along $fixed]}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  set high [expr {0.012 + 0.048 * $first_track}]
  puts [format "place_edge_pins: %d pins on the %s edge from %.3f to %.3f" $count $edge \
    [expr {$high - ($count - 1) * $pitch}] $high]
}

# Keep the named instances inside a box (um) during placement
proc fence_instances {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
    [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "fence_instances: no instance matches $pattern"
  }
  puts [format "fence_instances: %d cells of %s in %.1f %.1f %.1f %.1f" $count $pattern $x0 $y0 $x1 $y1]
}

# Delay each partition's clock pin by buffers beside it until the port that
# it captures directly meets its budget. The tree builder balances the
# spine's registers against the partition's latest register (its view's
# max_clock_tree_path), so the partition's registers clock ahead of the
# spine's mean arrival, from which the lane ready budget counts. The clock
# tree stage places the buffers on estimated wires; the ECO adds to them on
# extracted ones, up to the same count in all. Each buffer sits under the
# spine's VDD strap nearest the pin, one supply rail apart, so that its own
# via stack feeds it
proc delay_block_clocks {stage} {
  global block_clock_skew block_clock_pin block_clock_buffer block_clock_margin block_clock_max_buffers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $block_clock_buffer]
  set straps [supply_straps VDD M5]
  set core [$block getCoreArea]
  set row_pitch [expr {2 * [$master getHeight]}]
  foreach {instance port} $block_clock_skew {
    set partition [[$block findInst $instance] getBBox]
    set iterm [[$block findInst $instance] findITerm $block_clock_pin]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strap_x ""
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$y0 > $pin_y || $y1 < $pin_y || ($x > [$partition xMin] - 1000 && $x < [$partition xMax] + 1000)} {
        continue
      }
      if {$strap_x eq "" || abs($x - $pin_x) < abs($strap_x - $pin_x)} {
        set strap_x $x
      }
    }
    if {$strap_x eq ""} {
      error "delay_block_clocks: no VDD strap beside $instance"
    }
    set x [expr {$strap_x - [$master getWidth] / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / 54) * 54}]
    set base_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_pitch) * $row_pitch}]
    set count 0
    while {[$block findInst "${instance}_clock_delay_$count"] ne "NULL"} {
      incr count
    }
    for {} {1} {incr count} {
      set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
      set slack [get_property $path slack]
      if {$slack >= $block_clock_margin || $count >= $block_clock_max_buffers} {
        break
      }
      set name "${instance}_clock_delay_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set offset [expr {($count % 2 == 0 ? 1 : -1) * (($count + 1) / 2) * $row_pitch}]
      $buffer setLocation $x [expr {$base_y + $offset}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      set source [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $iterm connect $net
    }
    puts [format "%s: %s clock pin behind %d buffers under the VDD strap at x %.3f, %s slack %.1f ps" \
      $stage $instance $count [expr {$strap_x / 1000.0}] $port $slack]
  }
  global_connect
}

# Boxes of a supply net's straps on one layer
proc supply_straps {net layer} {
  set boxes {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "supply_straps: no $layer strap on $net"
  }
  return $boxes
}

# Count the violations in a detailed router's report; a missing report counts none
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Take the global router's capacity off the layers that a level's supply
# grid fills over its macros (macro_blocked_layers), so that no guide
# crosses a macro there. The partition's M6 holds a strap on every track
# over its SRAMs but the reserved ones, which the global router still
# counted, while detailed routing found no legal track
proc block_macro_layers {} {
  global macro_blocked_layers
  if {![info exists macro_blocked_layers] || [llength $macro_blocked_layers] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    foreach layer $macro_blocked_layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr count
  }
  puts "session: no global routing on $macro_blocked_layers over $count macros"
}

# Mend the violations that detailed routing leaves: destroy the wires of the
# nets that the report names and of every net on a cell under a marker, and
# route them again in detail on the guides they keep, ending at the same
# router iteration as the level's first route.
# Returns the violations
# left after the last attempt
proc repair_router_violations {stage report attempts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {[router_violations $report] == 0} {
      return 0
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    set boxes 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources] " "] {
          if {[regexp {^net:(.+)$} $source -> name]} {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets $name $net
            }
          }
        }
      } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
        incr boxes
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
            continue
          }

          # At a macro, reroute the nets of its pins within a micron of the
          # marker too: on run 22's top an end-of-line keep-out between two
          # nets at a codeword store's M4 pins held for 57 iterations while
          # only those two nets were rerouted
          if {[[$inst getMaster] isBlock]} {
            set reach $dbu
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if {$net eq "NULL" || [$net isSpecial]} {
                continue
              }
              set pin [$iterm getBBox]
              if {[$pin xMax] < $x0 - $reach || [$pin xMin] > $x1 + $reach
                  || [$pin yMax] < $y0 - $reach || [$pin yMin] > $y1 + $reach} {
                continue
              }
              dict set nets [$net getName] $net
            }
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
    if {[dict size $nets] == 0} {
      error "$stage: no net found at the $boxes router violations of $report"
    }
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "$stage: repair $attempt, [router_violations $report] router violations, [dict size $nets] nets routed again"
    set iterations {}
    if {[info exists ::route_end_iteration]} {
      set iterations [list -droute_end_iter $::route_end_iteration]
    }
    detailed_route -output_drc $report -verbose 1 {*}$iterations
  }
  return [router_violations $report]
}
