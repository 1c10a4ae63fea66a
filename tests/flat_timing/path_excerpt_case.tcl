# Path excerpt on a small netlist

source scripts/path_excerpt.tcl

proc fail {message} {
  puts "path_excerpt: FAIL ($message)"
  exit 1
}

# Parse a stored report alone when one is given
if {[info exists ::env(EXCERPT_REPORT)]} {
  set stream [open $::env(EXCERPT_REPORT)]
  set text [read $stream]
  close $stream
  if {[catch {path_excerpt::parse_report $text setup} report]} {
    fail "path excerpt: $report"
  }
  puts "path_excerpt: $::env(EXCERPT_REPORT) read, path group [dict get $report group], [llength [dict get $report rows]] pins, slack [dict get $report slack] ps"
  puts "path_excerpt: PASS"
  exit 0
}

# Open the excerpt first, as flat timing does
set paths_file $::env(EXCERPT_FILE)
if {[catch {open $paths_file w} channel]} {
  fail "path excerpt: $channel"
}

# Read the SS cells and the case
if {[catch {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach group {INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]] 0]
  }
  read_verilog tests/cases/path_excerpt_case.v
  link_design path_excerpt_case
  read_sdc $::env(EXCERPT_SDC)
} message]} {
  fail $message
}
puts "path_excerpt: case read with $::env(EXCERPT_SDC)"

# Write the worst setup and hold paths
set text ""
foreach check {max min} {
  if {[catch {path_excerpt::worst $check 3} excerpt]} {
    fail "path excerpt: $excerpt"
  }
  append text [path_excerpt::block "case SS" $excerpt]
}
if {[catch {path_excerpt::write $channel $text} message]} {
  fail "path excerpt: $message"
}
puts "path_excerpt: worst setup and hold paths written to $paths_file"
puts "path_excerpt: PASS"
exit 0
