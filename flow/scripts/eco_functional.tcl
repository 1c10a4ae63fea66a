# Functional ECO on the released top
source flow/scripts/session.tcl

# Read both corners with the start's extracted wires
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $ss_libs $macro_libs $block_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $ff_libs $macro_libs $block_ff_libs] {
  read_liberty -corner ff $lib
}
read_db $out/start.odb
use_block_abstracts
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists eco_sdc_files]} {
  foreach file $eco_sdc_files {
    read_sdc $file
  }
}
source $rc_script
set_dont_use $dont_use_cells
read_spef -corner ss $out/start.spef
read_spef -corner ff $out/start.spef
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# Attempts, as in the timing ECO: a router stop on a pin without an access
# point ends the session with status 3, and flow/scripts/eco_run.sh runs it
# again with that pin's net rerouted too
set eco_attempt 1
if {[info exists ::env(ECO_ATTEMPT)]} {
  set eco_attempt $::env(ECO_ATTEMPT)
}
set extra_pins_file $out/reports/7_1_patch_extra_pins.txt
set extra_pins {}
if {$eco_attempt > 1 && [file exists $extra_pins_file]} {
  set handle [open $extra_pins_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      lappend extra_pins $line
    } elseif {[string trim $line] ne ""} {
      error "eco_functional: cannot read line '$line' of $extra_pins_file"
    }
  }
  close $handle
} else {
  file delete -force $extra_pins_file
}
puts "eco_functional: attempt $eco_attempt of $eco_route_attempts"

# Note each start cell's master, place and status
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc timing_summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco_functional: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}
set start_timing [timing_summary "start"]

# Apply the patch inside an incremental global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
block_macro_layers
global_route -start_incremental
source $out/reports/7_patch.tcl
puts "eco_functional: [llength $eco_new_insts] gates added, [llength $eco_removed] swept"

# Make room: take the fill within reach of each new gate
set reach_x 3000
set reach_y 1620
set fill_removed 0
set boxes [lmap inst $eco_new_insts {
  lassign [$inst getLocation] x y
  list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco_functional: $fill_removed fill cells give way"

# Legalize only the new gates
proc legalize_new {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# Destroy the wires of every net whose pins changed, then route them
proc reroute {nets label} {
  global out extra_pins
  set block [ord::get_db_block]
  set touched {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  foreach pin $extra_pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_functional: no instance $inst_name, whose pin stopped an earlier attempt"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_functional: $label, [dict size $touched] nets to reroute"
  global_route -end_incremental -congestion_report_file $out/reports/7_1_congestion.rpt
  filler_placement -prefix ECO_FILL_ $::fill_cells
  global_connect
  check_placement -verbose

  set iterations [list -droute_end_iter 10]
  if {[info exists ::route_end_iteration]} {
    set iterations [list -droute_end_iter $::route_end_iteration]
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/reports/7_1_patch_drc.rpt -verbose 1 {*}$iterations} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {$::eco_attempt < $::eco_route_attempts
        && [regexp {Pin (\S+)/(\w+) does not have access point} $log -> inst_name pin_name]} {
      set handle [open $::extra_pins_file a]
      puts $handle [list $inst_name $pin_name]
      close $handle
      puts "eco_functional: $inst_name/$pin_name has no access point; attempt $::eco_attempt ends, the next reroutes its net too"
      exit 3
    }
    error "eco_functional: detailed routing stopped: $message"
  }
  set markers [repair_router_violations eco_functional $out/reports/7_1_patch_drc.rpt 3]
  if {$markers > 0} {
    write_db $out/7_1_patch_failed.odb
    error "eco_functional: $markers router violations after the incremental route"
  }
}
set touched [concat $eco_touched_nets]
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
reroute [lsort -unique $touched] "patch"

# Write the routed block, then extract and time it
proc extract_and_time {label} {
  global out
  write_db $out/7_1_patch.odb
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $out/7_1_patch.spef
  read_spef -corner ss $out/7_1_patch.spef
  read_spef -corner ff $out/7_1_patch.spef
  return [timing_summary $label]
}
set timing [extract_and_time "patched and routed"]

# Repair only what the patch made worse. The margins stop at the start's
# own worst slack, so that no path which the patch left alone is touched.
# Buffers go in as new cells and a start cell changes only to a master of
# its own footprint, so that every start cell keeps its place
lassign $start_timing start_setup start_hold start_slews start_caps
set eco_setup_margin [expr {max(0.0, min($setup_margin, $start_setup))}]
set eco_hold_margin [expr {max(0.0, min($hold_margin, $start_hold))}]
for {set round 1} {$round <= 2} {incr round} {
  lassign $timing setup hold slews caps
  set setup_miss [expr {$setup < $eco_setup_margin}]
  set hold_miss [expr {$hold < $eco_hold_margin}]
  set electrical_miss [expr {$slews > $start_slews || $caps > $start_caps}]
  if {!$setup_miss && !$hold_miss && !$electrical_miss} {
    break
  }
  puts "eco_functional: repair round $round"
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$electrical_miss} {
    repair_design -slew_margin 15 -cap_margin 15 -match_cell_footprint -verbose
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint -skip_buffer_removal \
      -skip_gate_cloning -verbose
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
      -match_cell_footprint -skip_buffer_removal -verbose
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      error "eco_functional: the repair removed $name"
    }
  }
  set new_here {}
  foreach inst $changed {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend new_here $inst
    }
  }
  set boxes [lmap inst $new_here {
    lassign [$inst getLocation] x y
    list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]
  }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }
  legalize_new
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  puts "eco_functional: round $round, [llength $changed] new or resized cells"
  reroute [lsort -unique $nets] "repair round $round"
  set timing [extract_and_time "repair round $round"]
}

# Say what changed against the start
set added 0
set resized 0
set moved 0
set cells_file [open $out/reports/7_1_patch_cells.txt w]
puts $cells_file "# Cells that the functional ECO added, fill aside"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr added
      puts $cells_file $name
    }
    continue
  }
  lassign [dict get $start_cells $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "eco_functional: start cell $name moved"
  }
}
close $cells_file
set handle [open $out/reports/7_1_patch.summary w]
puts $handle "gates added by the patch [llength $eco_new_insts]"
puts $handle "gates swept [llength $eco_removed]"
puts $handle "cells added in all, fill aside $added"
puts $handle "start cells resized $resized"
puts $handle "start cells moved $moved"
puts $handle "fill cells that gave way $fill_removed"
lassign $timing setup hold slews caps
puts $handle [format "flow timing: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violations" $setup $hold $slews $caps]
close $handle
puts [exec cat $out/reports/7_1_patch.summary]
if {$moved > 0} {
  error "eco_functional: $moved start cells moved"
}
