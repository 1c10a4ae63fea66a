# Global and detailed routing
source flow/scripts/session.tcl

# Read both corners: slow for setup, fast for hold
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $ss_libs $macro_libs $block_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $ff_libs $macro_libs $block_ff_libs] {
  read_liberty -corner ff $lib
}
read_db $out/5_2_cts.odb
use_block_abstracts
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# Layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
block_macro_layers

# Keep other nets' vias off the pin edge of the macros that the level names.
# Their M4 pins are 24 nm squares at the edge, every third track, and each
# pin's end-of-line keep-out reaches 48 nm beyond the edge onto the tracks
# beside it. A net that comes down from M5 or up from M3 there ends its M4
# wire inside that keep-out, and the router did not move such an end: on
# run 22's top one held from the 7th iteration to the 64th and through the
# repair below. Obstructions on M3 and M5 along the pin edge, from the
# macro's own M4 obstruction to pin_escape_reach outside the edge, put every
# such via beyond the keep-out; the pins' own nets leave them on M4, their
# access layer, and turn beyond the strip
proc block_pin_edges {} {
  global pin_escape_masters pin_escape_layers pin_escape_reach pin_escape_inset
  if {![info exists pin_escape_masters]} {
    return
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($pin_escape_reach * $dbu)}]
  set inset [expr {round($pin_escape_inset * $dbu)}]
  set layers [lmap name $pin_escape_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "route: no layer $name for the pin edge obstructions"
    }
    set layer
  }]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $pin_escape_masters} {
      continue
    }

    # The signal pins' extent in the level's coordinates
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $pins] == 0} {
      error "route: [$inst getName] has no signal pins"
    }
    set pin_x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set pin_y0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set pin_x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
    set pin_y1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]

    # The edge that holds every pin: left or right, as the stores stand
    set box [$inst getBBox]
    if {$pin_x0 == [$box xMin]} {
      set x0 [expr {[$box xMin] - $reach}]
      set x1 [expr {[$box xMin] + $inset}]
    } elseif {$pin_x1 == [$box xMax]} {
      set x0 [expr {[$box xMax] - $inset}]
      set x1 [expr {[$box xMax] + $reach}]
    } else {
      error "route: the pins of [$inst getName] are not all on its left or right edge"
    }
    set y0 [expr {$pin_y0 - $reach}]
    set y1 [expr {$pin_y1 + $reach}]
    foreach layer $layers {
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
    incr count
  }
  if {$count == 0} {
    error "route: no instance of $pin_escape_masters for the pin edge obstructions"
  }
  puts [format "route: %s obstructed along the pin edges of %d macros, %.3f um outside" \
    $pin_escape_layers $count $pin_escape_reach]
}
block_pin_edges

# Stop on any overflow, keeping the database for a look at the congestion
proc global_route_or_stop {args} {
  global out
  if {[catch {global_route {*}$args} message]} {
    write_db $out/5_3_route_overflow.odb
    error "route: global routing left overflow, see $out/reports/5_3_congestion.rpt: $message"
  }
}

# Legalize repaired cells and reroute the nets they touched
proc reroute_changes {} {
  global out
  global_route -start_incremental
  detailed_placement
  global_route_or_stop -end_incremental -congestion_report_file $out/reports/5_3_congestion.rpt
}

# Route globally
global_route_or_stop -congestion_report_file $out/reports/5_3_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and capacitance, then timing, on the routed wire lengths
repair_design -verbose
reroute_changes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
reroute_changes

# Repair antennas where the rules ask for it
if {[check_antennas -report_file $out/reports/5_3_antennas_global.rpt] > 0} {
  repair_antennas -iterations 5
  reroute_changes
}

# Fill every row before detailed routing, so that no fill lands beside a wire
filler_placement $fill_cells
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_3_global_route
write_db $out/5_3_global_route.odb

# Route in detail
# A level may end the router's own iterations early where a few violations
# hold through its stubborn-tile rounds, and leave them to the repair below
set route_iterations {}
if {[info exists route_end_iteration]} {
  set route_iterations [list -droute_end_iter $route_end_iteration]
}
detailed_route -output_drc $out/reports/5_3_route_drc.rpt -verbose 1 {*}$route_iterations

# Route the nets at any violation left again, three times at most
set markers [repair_router_violations route $out/reports/5_3_route_drc.rpt 3]
set antennas [check_antennas -report_file $out/reports/5_3_antennas.rpt]

# Count signal wires on the free tracks, which must stay empty
set free_wires 0
if {$free_track_layer ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round($free_track_offset * $dbu)}]
  set pitch [expr {round($free_track_pitch * $dbu)}]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $free_track_layer} {
          continue
        }
        set low [expr {[$shape yMin] - $offset}]
        set high [expr {[$shape yMax] - $offset}]
        if {floor(double($high) / $pitch) >= ceil(double($low) / $pitch)} {
          incr free_wires
        }
      }
    }
  }
}

# Keep the record
set handle [open $out/reports/5_3_route.summary w]
puts $handle "router violations $markers"
puts $handle "antenna violations $antennas"
puts $handle "wires on free $free_track_layer tracks $free_wires"
close $handle
puts [exec cat $out/reports/5_3_route.summary]
if {$markers > 0 || $free_wires > 0} {
  write_db $out/5_3_route_failed.odb
  error "route: $markers router violations, $free_wires wires on free tracks"
}
write_db $out/5_3_route.odb

# Extract after writing, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_route.spef
read_spef -corner ss $out/5_3_route.spef
read_spef -corner ff $out/5_3_route.spef
report_stage 5_3_route
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/5_3_route.hold
