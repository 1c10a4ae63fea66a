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

# Legal placement, the held port buffers included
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
