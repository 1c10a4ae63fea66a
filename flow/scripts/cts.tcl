# Clock tree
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
read_db $out/5_1_scan.odb
use_block_abstracts
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off their nets, so that the tree builder does not
# give them a macro tree of their own, clocked well ahead of the registers
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $macro_names} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# Cost clock wires as the layer they mostly use
set_wire_rc -clock -layer $cts_wire_layer

# A level may hold its clock pins' slew below the library's limit at the
# slow corner, for margin to the limit at the typical one
if {[info exists cts_clock_slew]} {
  set_max_transition $cts_clock_slew -clock_path [all_clocks]
  puts "cts: clock slew held to $cts_clock_slew ps at the slow corner"
}

set db [ord::get_db]

# Build the tree
global_connect
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets]
clock_tree_synthesis {*}$cts_args

# Nets of the tree below a net, through the builder's buffers only
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && $next ni $found} {
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

# Hang each SRAM on the leaf net of its own tree that passes nearest,
# counting the net's driver and its flops, through a buffer of its own at
# that point: the SRAM's clock pins and the wire to them would break the
# leaf's slew limit
set sram_buffer [lindex $cts_buffers end]
set srams {}
foreach entry $sram_pins {
  lassign $entry iterm root
  dict lappend srams [[$iterm getInst] getName] $entry
}
set sram_index 0
dict for {sram entries} $srams {
  lassign [lindex $entries 0] first_pin root
  set pin_box [$first_pin getBBox]
  set best ""
  set best_distance 1e30
  foreach net [tree_nets $root] {
    set points {}
    set flops 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$load isOutputSignal]} {
        lappend points [$inst getBBox]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]] \
          && [[$load getMTerm] getSigType] eq "CLOCK"} {
        lappend points [$inst getBBox]
        incr flops
      }
    }
    if {$flops == 0} {
      continue
    }
    foreach box $points {
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_point [list [$box xMin] [$box yMin]]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no flop net under [$root getName] for $sram"
  }
  incr sram_index
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] "clkbuf_sram_$sram_index"]
  $buffer setLocation {*}$best_point
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  foreach entry $entries {
    [lindex $entry 0] connect $sram_net
  }
  puts [format "cts: %s on %s through %s, %.1f um away" $sram [$best getName] [$buffer getName] \
    [expr {$best_distance / double($dbu)}]]
}
global_connect

# Legalize the tree's buffers
estimate_parasitics -placement
detailed_placement

# Take port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/reports/5_2_cts.skew
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {ss ff} {
    puts [format "cts: %s mean latency %.1f ps at %s" $name [mean_clock_arrival $name $corner] $corner]
  }
}

# Delay the partitions' clock pins where a lane ready input misses its budget
if {[info exists block_clock_skew] && [llength $block_clock_skew] > 0} {
  delay_block_clocks cts
  estimate_parasitics -placement
}

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 5_2_cts
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/5_2_cts.hold
write_db $out/5_2_cts.odb
