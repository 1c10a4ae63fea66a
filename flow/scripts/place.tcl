# Placement
source flow/scripts/session.tcl
open_checkpoint 3_pdn.odb

# Routing layers for the placer's congestion estimate
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use $dont_use_cells

# Tie cells, each near its loads
repair_tie_fanout -max_fanout 16 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -max_fanout 16 [get_lib_pins */$tie_high_cell/H]

# Take out synthesis buffers, then buffer every port
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Put the buffers of the ports at a channel beside their pins and hold them
# there through global placement. Nothing else connects to the channel, so
# no other cell lands there, and a net from a channel to the spine would
# cross a partition, whose obstructions leave it no track
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_buffers {}
foreach port [expr {[llength $channel_ports] > 0 ? [get_ports $channel_ports] : {}}] {
  set bterm [$block findBTerm [get_full_name $port]]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer_cell} {
      continue
    }
    set row [expr {($pin_y - [$core yMin]) / $row_height}]
    set y [expr {[$core yMin] + $row * $row_height}]
    set inset [expr {$channel_inset_sites * $site_width}]
    if {$pin_x < ([$core xMin] + [$core xMax]) / 2} {
      set x [expr {[$core xMin] + $inset}]
    } else {
      set x [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pin_buffers $inst
  }
}
if {[llength $channel_ports] > 0} {
  if {[llength $pin_buffers] == 0} {
    error "place: no buffer found for the channel ports $channel_ports"
  }
  puts "place: [llength $pin_buffers] port buffers held beside their pins"
}

# Fill the rest of each outer channel with fixed decap cells through global
# placement and repair, so that the placer's spreading finds no room there
# (it once put 381 cells of u_rx_pair0 into the east channel, beyond the
# partitions). They leave before legalization
set channel_fill {}
if {[llength $channel_ports] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set channel_edge [expr {round($outer_channel * $dbu)}]
  set spans [list [list [$core xMin] [expr {[[$block getDieArea] xMin] + $channel_edge}]] \
    [list [expr {[[$block getDieArea] xMax] - $channel_edge}] [$core xMax]]]
  set fill_masters [lmap name $channel_fill_cells {[ord::get_db] findMaster $name}]
  # Cells already placed in the channels, by row
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach span $spans {
      lassign $span low high
      if {[$box xMax] > $low && [$box xMin] < $high} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set count 0
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set y [lindex $origin 1]
    set row_box [$row getBBox]
    foreach span $spans {
      lassign $span low high
      set low [expr {max($low, [$row_box xMin])}]
      set high [expr {min($high, [$row_box xMax])}]
      set x [expr {[lindex $origin 0] + int(ceil(double($low - [lindex $origin 0]) / $site_width)) * $site_width}]
      set blocked [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
      while {$x < $high} {
        # Skip a placed cell at x, or fill up to the next one
        set next $high
        set skip ""
        foreach interval $blocked {
          lassign $interval from to
          if {$from <= $x && $to > $x} {
            set skip $to
            break
          }
          if {$from > $x} {
            set next [expr {min($next, $from)}]
            break
          }
        }
        if {$skip ne ""} {
          set x [expr {[lindex $origin 0] + int(ceil(double($skip - [lindex $origin 0]) / $site_width)) * $site_width}]
          continue
        }
        set placed 0
        foreach master $fill_masters {
          if {$x + [$master getWidth] <= $next} {
            set inst [odb::dbInst_create $block $master "channel_fill_$count"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend channel_fill $inst
            incr count
            set x [expr {$x + [$master getWidth]}]
            set placed 1
            break
          }
        }
        if {!$placed} {
          set x [expr {$x + $site_width}]
        }
      }
    }
  }
  puts "place: $count fixed fill cells in the outer channels"
}

# Global placement, timing driven
set placement_options [list -timing_driven -density $place_density -overflow $place_overflow \
  -pad_left $place_padding -pad_right $place_padding]
if {$place_routability} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
estimate_parasitics -placement
report_stage 4_global_place

# Slew, capacitance and fanout repair
repair_design
report_stage 4_repair_design

# Global placement can spread a unit's overflow into an outer channel,
# beyond the partitions, where every net back to the spine crosses a
# partition (381 cells of u_rx_pair0 once), and a cell that overlaps a
# partition's edge is legalized into the channel. Move each cell that is not
# wholly in the spine column to the column's nearer edge at the same
# height, for legalization to seat it there
if {[llength $channel_ports] > 0} {
  set spine_low [$core xMin]
  set spine_high [$core xMax]
  foreach {name orientation row} $partitions {
    set box [[$block findInst $name] getBBox]
    if {$orientation eq "MY"} {
      set spine_low [expr {max($spine_low, [$box xMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box xMin])}]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {([$box xMin] >= $spine_low && [$box xMax] <= $spine_high) || \
        [$inst getPlacementStatus] ne "PLACED" || $inst in $pin_buffers} {
      continue
    }
    if {[$box xMin] + [$box xMax] < $spine_low + $spine_high} {
      $inst setLocation $spine_low [$box yMin]
    } else {
      $inst setLocation [expr {$spine_high - [[$inst getMaster] getWidth]}] [$box yMin]
    }
    incr moved
  }
  puts [format "place: %d cells moved into the spine column, %.3f to %.3f um" $moved \
    [expr {$spine_low / double([$block getDbUnitsPerMicron])}] [expr {$spine_high / double([$block getDbUnitsPerMicron])}]]
}

# Legal placement, the held port buffers included, which may need the
# channels' room to settle
foreach inst $channel_fill {
  odb::dbInst_destroy $inst
}
foreach inst $pin_buffers {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left $detail_padding -right $detail_padding
if {[catch {detailed_placement} message]} {
  write_db $out/4_place_failed.odb
  error "place: detailed placement failed, see 4_place_failed.odb: $message"
}
optimize_mirroring
check_placement -verbose

# Fail if any other cell stands in a channel
if {[llength $channel_ports] > 0} {
  set channel_edge [expr {round($outer_channel * [$block getDbUnitsPerMicron])}]
  set far_edge [expr {[[$block getDieArea] xMax] - $channel_edge}]
  set strays 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set in_channel [expr {[$box xMax] <= $channel_edge || [$box xMin] >= $far_edge}]
    if {$in_channel && $inst ni $pin_buffers && [[$inst getMaster] getName] ne $tap_cell} {
      incr strays
    }
  }
  if {$strays > 0} {
    write_db $out/4_place_failed.odb
    error "place: $strays cells other than port buffers stand in the outer channels"
  }
}
estimate_parasitics -placement

report_stage 4_place
report_design_area
write_db $out/4_place.odb
write_verilog $out/4_place.v
write_def $out/4_place.def
