# Static drop of the partition at the slow corner
source flow/scripts/session.tcl

# The partition's settings carry no drop figures: its share of the 3% budget
# and the SRAMs' required power (W)
set supply_voltage 0.63
set drop_budget_percent 1.0
set macro_power {fakeregfile_128x64 3.5e-3 fakeram7_256x32 2.0e-3}

# The final checkpoint, or another that DROP_CHECKPOINT names
set checkpoint 6_final.odb
if {[info exists ::env(DROP_CHECKPOINT)]} {
  set checkpoint $::env(DROP_CHECKPOINT)
}
set report_name drop_port_[file rootname $checkpoint]
if {![info exists ::env(DROP_TOP_GRID)]} {
  error "pdn_drop_port: DROP_TOP_GRID names no database of the top's grid"
}
set top_grid $::env(DROP_TOP_GRID)
if {![file exists $top_grid]} {
  error "pdn_drop_port: missing top grid $top_grid"
}
open_checkpoint $checkpoint
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_connect
estimate_parasitics -placement

# Give each SRAM its required power, which replaces the kit's placeholder
# Liberty power in the solver
set macros 0
set total_macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_power $master]} {
    error "pdn_drop_port: no power figure for [$inst getName] ($master)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  set total_macro_power [expr {$total_macro_power + [dict get $macro_power $master]}]
  incr macros
}
set power [sta::design_power [sta::cmd_scene]]
puts [format "pdn_drop_port: cells %.2f mW, %d SRAMs %.2f mW" \
  [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}] $macros [expr {$total_macro_power * 1e3}]]

# Collect the partition's M6 straps of each net: centre y, ends in x
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_straps {}
foreach net {VDD VSS} {
  dict set m6_straps $net {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m6} {
        dict lappend m6_straps $net [list [expr {([$shape yMin] + [$shape yMax]) / 2}] \
          [$shape xMin] [$shape xMax]]
      }
    }
  }
  if {![llength [dict get $m6_straps $net]]} {
    error "pdn_drop_port: no M6 strap on $net"
  }
}

# Read the top's M7 straps over each copy of the partition, in the
# partition's own coordinates. The top places copies mirrored about the y
# axis (MY) as well as unmirrored, so the straps fall differently on the
# two kinds of copy
proc copy_point {box orient x y} {
  if {$orient in {MY R180}} {
    set x [expr {[$box xMax] - $x}]
  } else {
    set x [expr {$x - [$box xMin]}]
  }
  if {$orient in {MX R180}} {
    set y [expr {[$box yMax] - $y}]
  } else {
    set y [expr {$y - [$box yMin]}]
  }
  return [list $x $y]
}

set top_db [odb::read_db [odb::dbDatabase_create] $top_grid]
set top_block [[$top_db getChip] getBlock]
if {[$top_block getDbUnitsPerMicron] != $dbu} {
  error "pdn_drop_port: the top grid's units differ from the partition's"
}
set top_m7 [[$top_db getTech] findLayer M7]
set copies {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $design} {
    lappend copies $inst
  }
}
if {![llength $copies]} {
  error "pdn_drop_port: $top_grid holds no copy of $design"
}
set patterns {}
set copy_lines {}
foreach inst $copies {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box getDX] != [[$block getDieArea] dx] || [$box getDY] != [[$block getDieArea] dy]} {
    error "pdn_drop_port: $name differs in size from the partition's die"
  }
  if {$orient ni {R0 MY MX R180}} {
    error "pdn_drop_port: $name has orientation $orient, which this script does not map"
  }
  set points {}
  foreach net {VDD VSS} {
    set feeds {}
    set cuts {}
    foreach wire [[$top_block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          lappend cuts $shape
          continue
        }
        if {[$shape getTechLayer] ne $top_m7 || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} {
          continue
        }
        lassign [copy_point $box $orient [$shape xMin] [$shape yMin]] xa ya
        lassign [copy_point $box $orient [$shape xMax] [$shape yMax]] xb yb
        set x0 [expr {min($xa, $xb)}]
        set x1 [expr {max($xa, $xb)}]

        # Feed every M6 strap of the net that runs under the whole strap width
        foreach strap [dict get $m6_straps $net] {
          lassign $strap y strap_x0 strap_x1
          if {$x0 >= $strap_x0 && $x1 <= $strap_x1 && $y >= min($ya, $yb) && $y <= max($ya, $yb)} {
            lappend feeds [list [expr {($x0 + $x1) / 2}] $y [expr {$x1 - $x0}]]
          }
        }
      }
    }
    set feeds [lsort -unique $feeds]
    if {![llength $feeds]} {
      error "pdn_drop_port: no M7 strap of the top crosses an M6 $net strap of $name"
    }

    # Hold the feeds to the top's M6 to M7 vias over the copy: every cut
    # must land on a feed, and every feed must have a cut
    set rows {}
    foreach feed $feeds {
      lassign $feed x y size
      dict lappend rows $y [list [expr {$x - $size / 2}] [expr {$x + $size / 2}] $feed]
    }
    set fed {}
    set stray 0
    foreach shape $cuts {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
        continue
      }
      lassign [$shape getViaXY] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      lassign [copy_point $box $orient $x $y] x y
      set hit ""
      if {[dict exists $rows $y]} {
        foreach row [dict get $rows $y] {
          lassign $row low high feed
          if {$x >= $low && $x <= $high} {
            set hit $feed
            break
          }
        }
      }
      if {$hit eq ""} {
        incr stray
      } else {
        dict set fed $hit 1
      }
    }
    if {$stray || [dict size $fed] != [llength $feeds]} {
      error "pdn_drop_port: $name $net has [llength $feeds] crossings, of which [dict size $fed] carry\
        the top's M6 to M7 vias, and $stray vias off them"
    }
    dict set points $net $feeds
  }
  dict lappend patterns $points $name
  lappend copy_lines [format "copy %s %s box %.3f %.3f %.3f %.3f feeds VDD %d VSS %d" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
}
odb::dbDatabase_destroy $top_db
puts "pdn_drop_port: [llength $copies] copies of $design in $top_grid, [dict size $patterns] feed patterns"
foreach line $copy_lines {
  puts "pdn_drop_port: $line"
}

# Solve each pattern of feed points, then read the worst instance pin from
# the voltage file
set results {}
dict for {points names} $patterns {
  set label [lindex $names 0]
  foreach net {VDD VSS} {
    set voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    set vsrc_file $out/reports/${report_name}_${label}_$net.vsrc
    set handle [open $vsrc_file w]
    foreach feed [dict get $points $net] {
      lassign $feed x y size
      puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$size / double($dbu)}] $voltage]
    }
    close $handle
    puts "pdn_drop_port: [llength [dict get $points $net]] feed points on $net for $names"

    set_pdnsim_net_voltage -net $net -voltage $voltage
    set voltage_file $out/reports/${report_name}_${label}_$net.csv
    analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $voltage_file \
      -error_file $out/reports/${report_name}_${label}_$net.err
    set handle [open $voltage_file]
    set worst -1.0
    set worst_node ""
    set nodes 0
    gets $handle
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        close $handle
        error "pdn_drop_port: unreadable line in $voltage_file: $line"
      }
      lassign $fields instance terminal layer x y node_voltage
      set drop [expr {abs($node_voltage - $voltage)}]
      incr nodes
      if {$drop > $worst} {
        set worst $drop
        set worst_node [format "%s/%s (%.3f, %.3f) um in the partition" $instance $terminal $x $y]
      }
    }
    close $handle
    if {$nodes == 0} {
      error "pdn_drop_port: no node in $voltage_file"
    }
    foreach name $names {
      dict set results $name $net [list $worst $worst_node]
    }
  }
}

# Report each copy beside the partition's share of the budget
set handle [open $out/reports/$report_name.rpt w]
puts $handle "# Static drop of $design at SS, fed at the top's M7 straps over its M6 straps"
puts $handle "# From flow/scripts/pdn_drop_port.tcl on $checkpoint, top grid [file tail $top_grid]"
foreach line $copy_lines {
  puts $handle $line
}
set over {}
foreach name [lsort -dictionary [dict keys $results]] {
  foreach net {VDD VSS} {
    lassign [dict get $results $name $net] drop node
    set percent [expr {100 * $drop / $supply_voltage}]
    puts $handle [format "worst drop %s %s %.2f mV, %.3f%% of %.2f V, budget %.1f%%, at %s" $name $net \
      [expr {$drop * 1e3}] $percent $supply_voltage $drop_budget_percent $node]
    if {$percent > $drop_budget_percent} {
      lappend over "$name $net"
    }
  }
}
if {[llength $over]} {
  puts $handle "over the partition's share on [join $over {, }]: sign-off's ir check judges the share\
    at its own corner and workload; this figure feeds the flat sum (make drop-sum)"
}
close $handle
puts [exec cat $out/reports/$report_name.rpt]
