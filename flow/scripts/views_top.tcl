# Top hand-off views
source flow/scripts/session.tcl

set views $::env(VIEWS_OUT)
file mkdir $views

# Timing model: one corner a session, as for the partition
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set corner_libs [dict create ss $ss_libs tt [string map {_SS_ _TT_} $ss_libs] \
    ff [string map {_SS_ _FF_} $ss_libs]]
  if {![dict exists $corner_libs $corner]} {
    error "views_top: unknown corner $corner"
  }

  # Read the cells, SRAMs and partition views of this corner alone
  source $platform_dir/liberty_suppressions.tcl
  set corner_block_libs [string map [list _ss.lib _$corner.lib] $block_libs]
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs $corner_block_libs] {
    if {![file exists $lib]} {
      error "views_top: missing Liberty $lib"
    }
    read_liberty $lib
  }
  read_db $out/6_final.odb

  # Read the wires first: the port budgets take their reference register
  # from the extracted clock tree
  read_spef $out/6_final.spef

  # Read the copy of the SDC that leaves the clock ports undriven, since the
  # top's SDC has no timing_view switch and the driving cell would enter
  # every arc of the model (timing_view_sdc.py)
  set ::timing_view 1
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)

  # Model the trees inside the top, not the sources in front of it
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "views_top: wrote $views/${design}_$corner.lib"
  exit
}

# Abstract with every used layer blocked over the block
read_libraries
read_db $out/6_final.odb
set full_lef $views/$design.full.lef
write_abstract_lef -bloat_occupied_layers $full_lef

# Open the reserved M6 tracks as the partition's abstract does: the M6
# blockage becomes one wire on each of the level's own tracks
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
  error "views_top: no M6 track grid in $out/6_final.odb"
}
set half_width [expr {[$m6 getWidth] / 2}]
set tracks {}
foreach y [lsort -integer -unique [$grid getGridY]] {
  lappend tracks [list [expr {$y - $half_width}] [expr {$y + $half_width}]]
}

set handle [open $full_lef]
set text [read $handle]
close $handle
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
  error "views_top: no obstruction section in $full_lef"
}

# Take the whole M6 section, so that no second rectangle stays blocked
set pattern {(\n *LAYER M6 ;\n)((?: *RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +;\n)+)}
if {![regexp -start $obs_start -indices $pattern $text whole]} {
  error "views_top: no M6 obstruction in $full_lef"
}
regexp -start $obs_start $pattern $text -> layer_line rect_lines
set rect_count [regexp -all {RECT} $rect_lines]
if {$rect_count != 1} {
  error "views_top: $rect_count M6 obstructions in $full_lef, expected one over the block"
}
regexp {RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+)} $rect_lines -> x0 y0 x1 y1
set dbu [$block getDbUnitsPerMicron]
set obs_low [expr {round($y0 * $dbu)}]
set obs_high [expr {round($y1 * $dbu)}]
set rects $layer_line
set count 0
foreach track $tracks {
  lassign $track low high
  set low [expr {max($low, $obs_low)}]
  set high [expr {min($high, $obs_high)}]
  if {$high <= $low} {
    continue
  }
  append rects [format "     RECT  %s %.3f %s %.3f ;\n" $x0 [expr {double($low) / $dbu}] $x1 [expr {double($high) / $dbu}]]
  incr count
}
set text [string replace $text [lindex $whole 0] [lindex $whole 1] $rects]
set handle [open $views/$design.lef w]
puts -nonewline $handle $text
close $handle
file delete $full_lef
puts "views_top: M6 blocked on $count tracks, the reserved ones open"

# Netlist of the final database
write_verilog $views/$design.v
puts "views_top: wrote the abstract and netlist of $out/6_final.odb in $views"
