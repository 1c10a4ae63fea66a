# Static drop of the top at the slow corner
source flow/scripts/session.tcl

# The placed checkpoint, or another that DROP_CHECKPOINT names, such as the
# final database; its report takes the checkpoint's name
set checkpoint 4_place.odb
set report_name drop
if {[info exists ::env(DROP_CHECKPOINT)]} {
  set checkpoint $::env(DROP_CHECKPOINT)
  set report_name drop_[file rootname $checkpoint]
}
open_checkpoint $checkpoint

# Connect the supply pins of the cells that placement added, the scan flops
# and repair buffers. Left unconnected, they would draw no current here
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
global_connect
puts "pdn_drop: connected $loose supply pins of placed cells"
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance: take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macros and partitions draw their required power: each macro its figure,
# each partition its cells' power from its placement and its macros' figures
set block_power {}
foreach file $block_power_files {
  if {![file exists $file]} {
    error "pdn_drop: missing partition power $file"
  }
  source $file
}
set total_macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $macro_power $master]} {
    set power [dict get $macro_power $master]
  } elseif {[dict exists $block_power $master]} {
    set power [dict get $block_power $master logic]
    dict for {name count} [dict get $block_power $master macros] {
      if {![dict exists $macro_power $name]} {
        error "pdn_drop: no power figure for macro $name in $master"
      }
      set power [expr {$power + $count * [dict get $macro_power $name]}]
    }
  } else {
    error "pdn_drop: no power figure for [$inst getName] ($master)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_macro_power [expr {$total_macro_power + $power}]
}
set power [sta::design_power [sta::cmd_scene]]
set cell_power [expr {[lindex $power 3] - [lindex $power 19]}]
puts [format "pdn_drop: cells %.1f mW, macros and partitions %.1f mW" \
  [expr {$cell_power * 1e3}] [expr {$total_macro_power * 1e3}]]

# Feed points: the bumps form a square array at bump_pitch through a VDD
# bump at bump_origin, VDD and VSS alternating as on a checkerboard. Each
# pad over the die feeds its net's M9 straps under it, at every crossing
# with the net's M8 straps under the pad
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  die_x0 die_y0 die_x1 die_y1
lassign $bump_origin origin_x origin_y
set reach_x [expr {int(ceil((max($die_x1 - $origin_x, $origin_x - $die_x0) + $bump_pad / 2) / $bump_pitch))}]
set reach_y [expr {int(ceil((max($die_y1 - $origin_y, $origin_y - $die_y0) + $bump_pad / 2) / $bump_pitch))}]
set results {}
foreach net {VDD VSS} {
  set columns {}
  set rows {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[$shape getTechLayer] eq $m9} {
        lappend columns [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
          [expr {[$shape getDX] / double($dbu)}]]
      } elseif {[$shape getTechLayer] eq $m8} {
        lappend rows [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {![llength $columns] || ![llength $rows]} {
    error "pdn_drop: no M8 or M9 strap on $net"
  }
  set columns [lsort -real -index 0 -unique $columns]
  set rows [lsort -real -unique $rows]

  # Write one source for each crossing under a pad of the net
  set vsrc_file $out/reports/${report_name}_$net.vsrc
  set handle [open $vsrc_file w]
  set voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set pads 0
  set points 0
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      if {($i + $j) % 2 != ($net eq "VDD" ? 0 : 1)} {
        continue
      }
      set x [expr {$origin_x + $i * $bump_pitch}]
      set y [expr {$origin_y + $j * $bump_pitch}]
      set fed 0
      foreach column $columns {
        lassign $column strap_x strap_width
        if {abs($strap_x - $x) > $bump_pad / 2} {
          continue
        }
        foreach strap_y $rows {
          if {abs($strap_y - $y) <= $bump_pad / 2} {
            puts $handle [format "%.3f,%.3f,%.3f,%.3f" $strap_x $strap_y $strap_width $voltage]
            incr fed
          }
        }
      }
      if {$fed} {
        incr pads
        incr points $fed
      } elseif {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        close $handle
        error "pdn_drop: the $net pad at $x $y lies over no crossing of its straps"
      }
    }
  }
  close $handle
  puts "pdn_drop: $pads pads and $points feed points on $net"

  # Solve, then read the worst node from the voltage file
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltage_file $out/reports/${report_name}_$net.csv
  analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $voltage_file \
    -error_file $out/reports/${report_name}_$net.err
  set handle [open $voltage_file]
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4 || ![string is double -strict [string trim [lindex $fields end]]]} {
      continue
    }
    set drop [expr {abs([string trim [lindex $fields end]] - $voltage)}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  dict set results $net $worst
}

# Compare each rail with the top's share of the budget
set handle [open $out/reports/$report_name.rpt w]
set over {}
dict for {net drop} $results {
  set percent [expr {100 * $drop / $supply_voltage}]
  puts $handle [format "worst drop %s %.2f mV, %.2f%% of %.2f V, budget %.1f%%" $net \
    [expr {$drop * 1e3}] $percent $supply_voltage $drop_budget_percent]
  if {$percent > $drop_budget_percent} {
    lappend over $net
  }
}
close $handle
puts [exec cat $out/reports/$report_name.rpt]
if {[llength $over]} {
  error "pdn_drop: drop over the budget on $over"
}
