# Flat timing across both levels

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL ($message)"
  exit 1
}

proc guarded {args} {
  if {[catch {uplevel 1 $args} message]} {
    fail "[lindex $args 0]: $message"
  }
}

proc need {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

set corner [setting FLAT_CORNER ss]
set mode [setting FLAT_MODE func]
if {$corner ni {ss ff}} {
  fail "corner $corner, want ss or ff"
}
if {$mode ni {func shift}} {
  fail "mode $mode, want func or shift"
}
puts "flat_timing: mode $mode, corner $corner"

# Open the path excerpt now, so that an unwritable file fails before the long steps
source [file join [file dirname [info script]] path_excerpt.tcl]
set paths_file [setting FLAT_PATHS_FILE build/verify/flat_timing/${mode}_${corner}_paths.txt]
set stage_count [setting FLAT_PATH_STAGES 3]
if {![string is integer -strict $stage_count] || $stage_count < 1} {
  fail "FLAT_PATH_STAGES $stage_count, want a positive count"
}
if {[catch {open $paths_file w} paths_channel]} {
  fail "path excerpt: $paths_channel"
}

# Read the corner's cell and SRAM Liberty, one corner a session
set lib_dir [setting FLOW_HOME ""]/platforms/asap7/lib/NLDM
set corner_name [string toupper $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_name}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      fail "no $group $flavour Liberty at $corner_name in $lib_dir"
    }
    guarded read_liberty [lindex $matches 0]
  }
}
foreach lib [setting FLAT_MACRO_LIBS "build/lib/fakeregfile_128x64.lib build/lib/fakeram7_256x32.lib"] {
  guarded read_liberty [need $lib]
}
puts "flat_timing: Liberty read"

# Link both levels' final netlists
set top_netlist [need [setting FLAT_TOP_NETLIST build/mstb/6_final.v]]
set port_netlist [need [setting FLAT_PORT_NETLIST build/mstb_port/6_final.v]]
guarded read_verilog $port_netlist
guarded read_verilog $top_netlist
guarded link_design mstb
set partitions [get_cells {u_port0 u_port1 u_port2 u_port3}]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partition instances, want 4"
}
puts "flat_timing: linked $top_netlist with $port_netlist"

# Read the top's parasitics and each partition copy's
guarded read_spef [need [setting FLAT_TOP_SPEF build/mstb/6_final.spef]]
set port_spef [need [setting FLAT_PORT_SPEF build/mstb_port/6_final.spef]]
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  guarded read_spef -path $partition $port_spef
}

# Check the annotation; a driver without parasitics fails unless nothing loads it
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unreadable parasitic annotation report"
}
set section ""
set listed {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
  } elseif {$line ne "" && $section eq "unannotated"} {
    lappend listed $line
  }
}
if {[llength $listed] != $unannotated} {
  fail "the annotation report lists [llength $listed] of $unannotated unannotated drivers"
}
set loaded {}
foreach name $listed {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads 0
  if {[llength $net] == 1 && $net ne "NULL"} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} {
        incr loads
      }
    }
    $iterator finish
  } elseif {[llength $port] == 1} {
    set loads unknown
  }
  if {$loads ne "0"} {
    lappend loaded $name
  }
}
puts "flat_timing: $unannotated drivers without parasitics, [llength $loaded] of them with loads; $partial partially annotated"
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
}
if {$partial > 0} {
  fail "$partial drivers partially annotated"
}
puts "flat_timing: parasitics read"

# Read the sign-off constraints of the mode, with propagated clocks. Mark the
# tree as built first, so that the port budgets count from the mean clock
# arrival and not from the ideal edge
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Hide the partitions' registers and the SRAM clock pins from the mean clock
# arrival while the constraints are read. The top's sign-off sees each
# partition and SRAM as one Liberty cell and counts the port budgets from the
# spine's registers alone; over all flat registers the reference would move,
# tightening some port checks and loosening others (see the report below)
set macro_cells {fakeregfile_128x64 fakeram7_256x32}
set spine_only 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [uplevel 1 [list ::sta::all_registers_flat {*}$args]]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set kept {}
  foreach pin $found {
    if {[[[$pin instance] cell] name] in $::macro_cells} {
      continue
    }
    if {$::spine_only && [regexp {^u_port[0-3]/} [get_full_name $pin]]} {
      continue
    }
    lappend kept $pin
  }
  return $kept
}

# Mark the SE pin of every integrated clock gate as don't care in shift.
# Case analysis holds it at 1 there, and OpenSTA then disables the gate's
# rising CLK to GCLK arc, which leaves every register behind the gate
# without its clock edge and untimed; with SE at 1 the gate passes the clock
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
  if {[llength $enables] != [llength $gates]} {
    fail "[llength $enables] SE pins on [llength $gates] clock gates"
  }
  guarded set_logic_dc $enables
  puts "flat_timing: SE of [llength $gates] clock gates taken as don't care"
}

guarded read_sdc [need [setting FLAT_SDC constraints/mstb.sdc]]
if {$mode eq "func"} {
  guarded read_sdc [need [setting FLAT_FUNC_SDC constraints/mstb_scan_func.sdc]]
}
set_propagated_clock [all_clocks]
puts "flat_timing: constraints read"

# Report the clock reference of the port budgets and the flat mean beside it
proc mean_over {clock spine} {
  set ::spine_only $spine
  lassign [::clock_arrival::measure $clock] name pins means
  set ::spine_only 1
  if {[dict size $means] != 1} {
    fail "no single mean arrival of $clock"
  }
  return [list [dict size $pins] [sta::time_sta_ui [lindex $means 1]]]
}
set clocked 0
foreach clock {link_clk fabric_clk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    fail "the constraints took [llength $chosen] reference pins for $clock, want 1"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  lassign [mean_over $clock 0] flat_count flat_mean
  incr clocked $flat_count
  lassign [mean_over $clock 1] spine_count spine_mean
  set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $latency $clock]} {
    fail "no latency at the $clock reference pin [get_full_name $pin]"
  }
  set latency [sta::time_sta_ui [lindex [dict get $latency $clock] 1]]
  if {[regexp {^u_port[0-3]/} [get_full_name $pin]]} {
    fail "the $clock reference pin [get_full_name $pin] lies in a partition"
  }
  puts [format "flat_timing: %s reference %s, latency %.1f ps; spine mean %.1f ps over %d registers, as the top's sign-off counts it" \
    $clock [get_full_name $pin] $latency $spine_mean $spine_count]
  puts [format "flat_timing: %s mean over both levels' %d registers %.1f ps, %+.1f ps from the spine's mean (not taken)" \
    $clock $flat_count $flat_mean [expr {$flat_mean - $spine_mean}]]
}

# Check that every register but the SRAMs gets its clock edge
set ::spine_only 0
set registers [llength [sta::all_registers -clock_pins]]
set ::spine_only 1
if {$clocked != $registers} {
  fail "[expr {$registers - $clocked}] of $registers registers get no clock edge"
}
puts "flat_timing: $registers registers clocked"

# Report the worst path of each group
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_tns -digits 1

# Find the worst path of all and the worst between registers and macros
set top_ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
set overall {}
set worst {}
set search [setting FLAT_PATH_SEARCH 5000]
foreach check {max min} {
  set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count $search]
  if {[llength $paths] == 0} {
    fail "no constrained $check path"
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set entry [list [get_property $path slack] $start $end]
    if {![dict exists $overall $check]} {
      dict set overall $check $entry
    }
    if {$start ni $top_ports && $end ni $top_ports} {
      dict set worst $check $entry
      break
    }
  }
  if {![dict exists $worst $check]} {
    fail "the $search worst $check paths all start or end at a port; raise FLAT_PATH_SEARCH"
  }
}

# Sort the top-level ports but the clocks into buses. A bus check without
# a timed path must be listed here. Ports that case analysis holds are left
# out of the path search, since OpenSTA still reads a slack at them
set untimed_reasons {
  {* * {scan_en test_mode} "held by case analysis"}
  {* min link_rst_n "asynchronous, no hold check"}
  {func max scan_in* "setup cut in func"}
  {func max scan_out* "setup cut in func"}
}
proc untimed_reason {port check constant} {
  foreach entry $::untimed_reasons {
    lassign $entry modes checks patterns reason
    if {![string match $modes $::mode] || ![string match $checks $check]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port] && $constant == ($reason eq "held by case analysis")} {
        return $reason
      }
    }
  }
  return ""
}
set buses {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bus [regsub {\[\d+\]$} [get_full_name $port] ""]
  if {$bus ni $buses} {
    lappend buses $bus
    set bus_direction($bus) [get_property $port direction]
    set bus_ports($bus) {}
    set live_ports($bus) {}
  }
  lappend bus_ports($bus) $port
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] ni {0 1}} {
    lappend live_ports($bus) $port
  }
}

# Report the worst path from or to each bus, for each check
puts ""
puts [format "%-14s %-6s %5s %-6s %10s  %s" bus dir ports check slack_ps "startpoint -> endpoint"]
set port_worst {}
set failing_buses {}
foreach bus [lsort -dictionary $buses] {
  set count [llength $bus_ports($bus)]
  set held [expr {$count - [llength $live_ports($bus)]}]
  foreach check {max min} {
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    set paths {}
    if {[llength $live_ports($bus)] > 0} {
      if {$bus_direction($bus) eq "input"} {
        set paths [find_timing_paths -path_delay $check -from $live_ports($bus) -sort_by_slack -group_path_count 1]
      } else {
        set paths [find_timing_paths -path_delay $check -to $live_ports($bus) -sort_by_slack -group_path_count 1]
      }
    }
    if {[llength $paths] == 0} {
      set reasons {}
      foreach port $bus_ports($bus) {
        set constant [expr {$port ni $live_ports($bus)}]
        set reason [untimed_reason [get_full_name $port] $check $constant]
        if {$reason eq ""} {
          fail "no $label path from or to [get_full_name $port], which is not listed as untimed"
        }
        if {$reason ni $reasons} {
          lappend reasons $reason
        }
      }
      puts [format "%-14s %-6s %5d %-6s %10s  untimed (%s)" $bus $bus_direction($bus) $count $label - [join $reasons ", "]]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set note ""
    if {$held > 0} {
      set note "  ($held held by case analysis)"
    }
    puts [format "%-14s %-6s %5d %-6s %10.1f  %s -> %s%s" $bus $bus_direction($bus) $count $label $slack $start $end $note]
    if {![dict exists $port_worst $check] || $slack < [lindex [dict get $port_worst $check] 0]} {
      dict set port_worst $check [list $slack $start $end]
    }
    if {$slack < 0} {
      lappend failing_buses "$bus $label"
    }
  }
}

# Report the payload paths, branch register to each partition's capture register
set payload {}
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  set pins [get_pins $partition/pl_*]
  if {[llength $pins] != 144} {
    fail "$partition has [llength $pins] pl_ pins, want 144"
  }
  set checks {max}
  if {$corner eq "ff"} {
    set checks {min max}
  }
  foreach check $checks {
    set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $check path through $partition/pl_*"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend payload [list $partition $check $slack $start $end]
    if {![string match "u_fanout*" $start]} {
      puts "flat_timing: note: the worst $check path into $partition starts at $start, not at a branch register"
    }
    if {$check eq "min"} {
      report_checks -path_delay min -through $pins -group_path_count 1 -digits 1
    }
  }
}

# Summarize against zero slack, every check at both corners
puts ""
puts [format "%-9s %-6s %10s  %s" partition check slack_ps "startpoint -> endpoint"]
foreach entry $payload {
  lassign $entry partition check slack start end
  puts [format "%-9s %-6s %10.1f  %s -> %s" $partition [expr {$check eq "min" ? "hold" : "setup"}] $slack $start $end]
}
foreach check {max min} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  lassign [dict get $worst $check] slack start end
  puts [format "flat_timing: worst %s between registers %.1f ps (%s, %s), %s -> %s" $label $slack $mode $corner $start $end]
  if {[dict exists $port_worst $check]} {
    lassign [dict get $port_worst $check] slack start end
    puts [format "flat_timing: worst %s at a port %.1f ps (%s, %s), %s -> %s" $label $slack $mode $corner $start $end]
  }
}
foreach entry $failing_buses {
  puts "flat_timing: port $entry below zero"
}

# Write the worst setup and hold paths with their largest stages, the same
# paths that the slack check below judges
set excerpt_text ""
foreach check {max min} {
  if {[catch {path_excerpt::worst $check $stage_count} excerpt]} {
    fail "path excerpt: $excerpt"
  }
  set judged [lindex [dict get $overall $check] 0]
  if {abs([dict get $excerpt slack] - $judged) > 0.001} {
    fail [format "path excerpt: worst %s slack %.3f ps, the check's %.3f ps" [dict get $excerpt label] [dict get $excerpt slack] $judged]
  }
  append excerpt_text [path_excerpt::block "$mode $corner_name" $excerpt]
}
if {[catch {path_excerpt::write $paths_channel $excerpt_text} message]} {
  fail "path excerpt: $message"
}
puts "flat_timing: worst setup and hold paths written to $paths_file"
set problems {}
foreach check {max min} {
  lassign [dict get $overall $check] slack start end
  if {$slack < 0} {
    lappend problems [format "worst %s %.1f ps, %s -> %s" [expr {$check eq "max" ? "setup" : "hold"}] $slack $start $end]
  }
}
if {[llength $problems] > 0} {
  puts "flat_timing: FAIL ([join $problems {; }])"
  exit 1
}
puts "flat_timing: PASS"
exit 0
