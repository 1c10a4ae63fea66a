# Final checkpoint and reports
source flow/scripts/session.tcl

# Read both corners
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $ss_libs $macro_libs $block_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $ff_libs $macro_libs $block_ff_libs] {
  read_liberty -corner ff $lib
}
# The top of a functional ECO ends on the patched database
set finish_input 5_4_eco.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set finish_input $::env(FINISH_INPUT)
}
read_db $out/$finish_input
use_block_abstracts
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

# Supplies of every added cell
global_connect
check_placement -verbose

# Rename each net that shares an instance's name, such as a partition's
# clock delay buffer and its output, because a SPEF reader takes the net's
# inner nodes (NAME:12) for that instance's pins and drops their parasitics
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "finish: net $name renamed ${name}_net"
  }
}

# Write the layout and the netlist without physical cells
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# List the views that the stream needs
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set handle [open $out/6_final.sources w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  puts $handle "lef [file normalize $lef]"
}
foreach gds $cell_gds {
  puts $handle "gds [file normalize $gds]"
}
foreach gds $block_gds {
  puts $handle "block [file normalize $gds]"
}
puts $handle "allow_empty $gds_allow_empty"
close $handle

# Extract, then time setup at the slow corner and hold at the fast one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef
report_stage 6_final
set report $out/reports/6_final.timing
report_tns -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
puts [exec cat $report]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {ss ff} {
    puts [format "finish: %s mean latency %.1f ps at %s" $name [mean_clock_arrival $name $corner] $corner]
  }
}
