# Timing by sign-off mode

set checkpoint $::env(MODE_CHECKPOINT)
set stage [file rootname [file tail $checkpoint]]
set reports $::env(FLOW_OUT)/reports

# Time each mode in a session of its own. Once the tree is built, the SDC's
# port budgets carry reference pins that OpenSTA cannot replace, and a
# mode's case analysis would stay behind for the next
if {![info exists ::env(MODE_NAME)]} {
  file mkdir $reports
  set lines ""
  foreach mode {func shift} {
    set part $reports/${stage}_$mode.rpt
    file delete $part
    set ::env(MODE_NAME) $mode
    puts "mode_report: $stage in $mode"
    exec [info nameofexecutable] -no_splash -no_init -exit [info script] >@ stdout 2>@ stderr
    set handle [open $part]
    append lines [read $handle]
    close $handle
    file delete $part
  }
  set handle [open $reports/${stage}_modes.rpt w]
  puts -nonewline $handle $lines
  close $handle
  puts [string trimright $lines]
  exit
}

source flow/scripts/session.tcl
set mode $::env(MODE_NAME)
if {$mode ni {flow func shift}} {
  error "mode_report: unknown mode $mode"
}

# Take placement estimates before routing and the stage's SPEF after
set estimated {4_place 5_1_scan 5_2_cts}
set extracted {5_3_route 5_4_eco 6_final}
if {$stage ni [concat $estimated $extracted]} {
  error "mode_report: no parasitics known for $stage"
}
set path $out/$checkpoint
if {![file exists $path]} {
  error "mode_report: missing checkpoint $path"
}
set spef $out/$stage.spef
if {$stage in $extracted && ![file exists $spef]} {
  error "mode_report: missing SPEF $spef"
}

# Find the fast corner views. Placement settings name none, and the placed
# partition's views have only the slow corner, which then stands in at the
# fast one too
set notes {}
if {![info exists ff_libs]} {
  set ff_libs [string map {_SS_ _FF_} $ss_libs]
}
if {![info exists block_ff_libs]} {
  set block_ff_libs {}
  foreach lib $block_libs {
    set fast [string map {_ss.lib _ff.lib} $lib]
    if {![file exists $fast]} {
      lappend notes "hold at ff estimated with [file tail $lib] for the partition, which has no fast view at this stage"
      set fast $lib
    }
    lappend block_ff_libs $fast
  }
}

# Read both corners: slow for setup, fast for hold
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $ss_libs $macro_libs $block_libs] {
  if {![file exists $lib]} {
    error "mode_report: missing Liberty $lib"
  }
  read_liberty -corner ss $lib
}
foreach lib [concat $ff_libs $macro_libs $block_ff_libs] {
  if {![file exists $lib]} {
    error "mode_report: missing Liberty $lib"
  }
  read_liberty -corner ff $lib
}
if {[format %.3f [sta::time_sta_ui 1e-12]] ne "1.000"} {
  error "mode_report: time unit is not ps"
}
puts "mode_report: $stage in $mode, reading $path"
read_db $path
use_block_abstracts

# Read the mode's constraints, with port budgets from the built tree after
# clock tree synthesis. The top's func mode also cuts the scan ports' setup
# checks, as sign-off reads it
if {$stage ni {4_place 5_1_scan}} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode
set sdc_files [list $sdc_file]
if {$design eq "mstb" && $mode eq "func"} {
  lappend sdc_files constraints/mstb_scan_func.sdc
}
foreach file $sdc_files {
  if {![file exists $file]} {
    error "mode_report: missing SDC $file"
  }
  read_sdc $file
}
source $rc_script

# Read the stage's SPEF, or estimate from placement with the clock wires
# costed as the tree stage costs them
if {$stage in $extracted} {
  foreach corner {ss ff} {
    if {![read_spef -corner $corner $spef]} {
      error "mode_report: cannot read SPEF $spef"
    }
  }
  set parasitics "SPEF $stage.spef at ss and ff"
} else {
  set parasitics "placement estimate"
  if {[info exists ::clock_tree_built] && [info exists cts_wire_layer]} {
    set_wire_rc -clock -layer $cts_wire_layer
    append parasitics ", clock wires as $cts_wire_layer"
  }
  estimate_parasitics -placement
}

# List the drivers of an annotation report, each on a line of its own after
# one space. A partially annotated driver's loads follow after two
proc listed_drivers {text} {
  set drivers {}
  foreach line [split $text "\n"] {
    if {[regexp {^ (\S.*)$} $line -> name]} {
      lappend drivers [string trimright $name]
    }
  }
  return $drivers
}

# Stop on a driver with loads but no parasitics, as from a SPEF cut short
# or written for another database. A driver without a load (an unused
# input, a spare tie, a tree's dummy load) has no wire, and before the tree
# the estimate leaves out the ideal clock nets
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
    $annotation -> count names partial partial_names]} {
  error "mode_report: cannot read the parasitic annotation report:\n$annotation"
}
set names [listed_drivers $names]
if {[llength $names] != $count || [llength [listed_drivers $partial_names]] != $partial} {
  error "mode_report: the parasitic annotation report lists other drivers than it counts"
}
set block [ord::get_db_block]
set unannotated 0
foreach name $names {
  set iterm [$block findITerm $name]
  set bterm [$block findBTerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } elseif {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    error "mode_report: no pin or port $name in the database"
  }
  set pin [sta::find_pin $name]
  if {![info exists ::clock_tree_built] && $pin ne "NULL" && [sta::is_clock $pin]} {
    continue
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "mode_report: no parasitics on the net of $name"
    }
  }
}
puts "mode_report: $count drivers unannotated, $unannotated of them with loads"
if {$unannotated > 0} {
  error "mode_report: $unannotated drivers with loads have no parasitics"
}
append parasitics [expr {[info exists ::clock_tree_built] ? ", clocks propagated" : ", clocks ideal"}]
append parasitics ", $partial drivers partially annotated"

# Give the worst and total slack of one check at one corner and its failing
# endpoints, each endpoint counted once over the path groups
proc mode_figures {check corner} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
  if {abs($worst) > 1e6} {
    error "mode_report: no $check path timed at $corner"
  }
  set failing {}
  set ends [find_timing_paths -corner $corner -path_delay $min_max -slack_max 0 \
    -group_path_count [sta::endpoint_count] -endpoint_path_count 1]
  foreach end $ends {
    set slack [get_property $end slack]
    set pin [get_full_name [get_property $end endpoint]]
    if {$slack < 0 && (![dict exists $failing $pin] || $slack < [dict get $failing $pin])} {
      dict set failing $pin $slack
    }
  }
  set sum [tcl::mathop::+ 0.0 {*}[dict values $failing]]
  if {abs($sum - $total) > 0.5} {
    error [format "mode_report: %s at %s: failing endpoints sum to %.1f ps, total negative slack %.1f ps" \
      $check $corner $sum $total]
  }
  format "%s %s wns %.1f ps tns %.1f ps failing %d" $check $corner $worst $total [dict size $failing]
}

# Write the mode's figures
puts "mode_report: timing $stage in $mode"
set lines [list "$mode parasitics $parasitics"]
foreach note $notes {
  lappend lines "$mode note $note"
}
lappend lines "$mode [mode_figures setup ss]"
lappend lines "$mode [mode_figures hold ff]"
set handle [open $out/reports/${stage}_$mode.rpt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
