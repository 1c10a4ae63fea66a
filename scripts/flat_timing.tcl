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
guarded read_sdc [need [setting FLAT_SDC constraints/mstb.sdc]]
if {$mode eq "func"} {
  guarded read_sdc [need [setting FLAT_FUNC_SDC constraints/mstb_scan_func.sdc]]
}
set_propagated_clock [all_clocks]
puts "flat_timing: constraints read"

# Report the mean clock arrival that the port budgets count from. Here it
# is the mean over both levels' registers; the top's own sign-off counts its
# port budgets from the spine's registers alone, since it sees each
# partition as one cell, so port paths here are shifted by the difference.
# The pass counts paths between registers and macros, which no budget
# shifts; port paths are reported beside it, and the top's sign-off judges them
foreach clock {link_clk fabric_clk} {
  puts [format "flat_timing: %s mean arrival %.1f ps over both levels' registers" $clock [mean_clock_arrival $clock]]
}

# Report the worst paths
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_tns -digits 1
set top_ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
set worst {}
set worst_port {}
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
    if {$start in $top_ports || $end in $top_ports} {
      if {![dict exists $worst_port $check]} {
        dict set worst_port $check $entry
      }
    } elseif {![dict exists $worst $check]} {
      dict set worst $check $entry
      break
    }
  }
  if {![dict exists $worst $check]} {
    fail "the $search worst $check paths all start or end at a port; raise FLAT_PATH_SEARCH"
  }
  if {[dict exists $worst_port $check]} {
    lassign [dict get $worst_port $check] slack start end
    puts [format "flat_timing: note: worst port %s path %.1f ps, %s -> %s (budget from both levels' mean arrival)" \
      [expr {$check eq "max" ? "setup" : "hold"}] $slack $start $end]
  }
}
lassign [dict get $worst max] setup setup_start setup_end
lassign [dict get $worst min] hold hold_start hold_end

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

# Summarize against zero slack; setup counts at the slow corner, hold at both
puts ""
puts [format "%-9s %-6s %10s  %s" partition check slack_ps "startpoint -> endpoint"]
foreach entry $payload {
  lassign $entry partition check slack start end
  puts [format "%-9s %-6s %10.1f  %s -> %s" $partition [expr {$check eq "min" ? "hold" : "setup"}] $slack $start $end]
}
puts [format "flat_timing: worst setup %.1f ps (%s, %s), %s -> %s" $setup $mode $corner $setup_start $setup_end]
puts [format "flat_timing: worst hold %.1f ps (%s, %s), %s -> %s" $hold $mode $corner $hold_start $hold_end]
set problems {}
if {$corner eq "ss" && $setup < 0} {
  lappend problems "setup"
}
if {$hold < 0} {
  lappend problems "hold"
}
if {[llength $problems] > 0} {
  puts "flat_timing: FAIL ([join $problems { and }] below zero)"
  exit 1
}
puts "flat_timing: PASS"
exit 0
