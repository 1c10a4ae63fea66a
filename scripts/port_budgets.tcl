# Partition port budgets

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "port_budgets: FAIL ($message)"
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

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

set level [setting BUDGET_LEVEL top]
set mode [setting BUDGET_MODE func]
set corner [setting BUDGET_CORNER ss]
if {$level ni {top partition}} {
  fail "level $level, want top or partition"
}
if {$mode ni {func shift}} {
  fail "mode $mode, want func or shift"
}
if {$corner ni {ss ff}} {
  fail "corner $corner, want ss or ff"
}

# Setup is timed at the slow corner and hold at the fast one
set side [expr {$corner eq "ss" ? "max" : "min"}]
set result [setting BUDGET_RESULT ""]
if {$result eq ""} {
  fail "no BUDGET_RESULT given"
}
file mkdir [file dirname $result]
sta::set_thread_count [setting BUDGET_THREADS 2]
puts "port_budgets: $level, mode $mode, corner $corner, $side delays"

# Partition ports by bus
set buses {
  pl {input {pl_*}}
  cfg {input {cfg_*}}
  link_rst_n {input {link_rst_n}}
  dn_ready {input {dn_ready}}
  scan_en {input {scan_en}}
  scan_in {input {scan_in*}}
  sts {output {sts_*}}
  dn_lane {output {dn_data* dn_valid}}
  scan_out {output {scan_out*}}
}
set widths {pl 144 cfg 46 link_rst_n 1 dn_ready 1 scan_en 1 scan_in 4 sts 37 dn_lane 161 scan_out 4}

proc bus_of {name} {
  foreach {bus entry} $::buses {
    foreach pattern [lindex $entry 1] {
      if {[string match $pattern $name]} {
        return $bus
      }
    }
  }
  return ""
}

# Read the corner's cell and SRAM Liberty; the FF views follow the SS names
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
guarded source flow/settings/platform.tcl
set cell_libs $ss_libs
if {$corner eq "ff"} {
  set cell_libs [string map {_SS_ _FF_} $ss_libs]
}
foreach lib $cell_libs {
  guarded read_liberty [need $lib]
}
foreach lib [setting BUDGET_MACRO_LIBS "build/lib/fakeregfile_128x64.lib build/lib/fakeram7_256x32.lib"] {
  guarded read_liberty [need $lib]
}

# Read the top with the partition's timing view, or the partition's netlist
set port_dir [setting BUDGET_PORT_DIR build/mstb_port]
if {$level eq "top"} {
  set view [need [setting BUDGET_PORT_VIEW $port_dir/mstb_port_$corner.lib]]
  guarded read_liberty $view
  set netlist [need [setting BUDGET_TOP_NETLIST build/mstb/6_final.v]]
  set spef [need [setting BUDGET_TOP_SPEF build/mstb/6_final.spef]]
  guarded read_verilog $netlist
  guarded link_design mstb
  set copies {u_port0 u_port1 u_port2 u_port3}
  foreach copy $copies {
    set cell [get_cells -quiet $copy]
    if {[llength $cell] != 1} {
      fail "no partition instance $copy"
    }
    if {[get_full_name [get_property $cell liberty_cell]] eq ""} {
      fail "$copy is not bound to the timing view"
    }
  }
  puts "port_budgets: linked $netlist with the view $view"
} else {
  set netlist [need [setting BUDGET_PORT_NETLIST $port_dir/6_final.v]]
  set spef [need [setting BUDGET_PORT_SPEF $port_dir/6_final.spef]]
  guarded read_verilog $netlist
  guarded link_design mstb_port
  puts "port_budgets: linked $netlist"
}
guarded read_spef $spef

# Check the annotation; a driver without parasitics fails unless nothing loads it
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unreadable parasitic annotation report"
}
if {$partial > 0} {
  fail "$partial drivers partially annotated"
}
set section ""
set loaded {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$line eq "" || $section ne "unannotated"} {
    continue
  }
  set port [llength [get_ports -quiet $line]]
  if {$port == 1} {
    set net [get_nets -quiet $line]
  } elseif {[llength [get_pins -quiet $line]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $line]]
  } else {
    fail "unannotated driver $line not found"
  }

  # Count a port without a net as loaded, a pin without one as not
  if {[llength $net] != 1 || $net eq "NULL"} {
    if {$port == 1} {
      lappend loaded $line
    }
    continue
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      lappend loaded $line
      break
    }
  }
  $iterator finish
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
}
puts "port_budgets: $spef read, $unannotated drivers without parasitics, none with loads"

# Read the sign-off constraints of the mode with the tree marked as built,
# so that budgets count from the mean clock arrival
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {$level eq "top"} {
  guarded read_sdc [need [setting BUDGET_TOP_SDC constraints/mstb.sdc]]
  if {$mode eq "func"} {
    guarded read_sdc [need [setting BUDGET_TOP_FUNC_SDC constraints/mstb_scan_func.sdc]]
  }
} else {
  set ::port_budget_file [setting BUDGET_FILE ""]
  guarded read_sdc [need [setting BUDGET_PORT_SDC constraints/mstb_port.sdc]]
}
set_propagated_clock [all_clocks]
puts "port_budgets: constraints read"

set columns {record level mode corner side copy bus pin direction status relative_ps data_ps clock_ps crpr_ps slack_ps budget_ps check startpoint endpoint sram}
set channel [open $result.part w]
puts $channel [join $columns "\t"]

proc row {record fields} {
  dict set fields record $record
  dict set fields level $::level
  dict set fields mode $::mode
  dict set fields corner $::corner
  dict set fields side $::side
  set values {}
  foreach column $::columns {
    lappend values [expr {[dict exists $fields $column] ? [dict get $fields $column] : ""}]
  }
  puts $::channel [join $values "\t"]
}

proc worst_path {args} {
  set best ""
  foreach path_end [find_timing_paths -path_delay $::side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$best eq "" || [$path_end slack] < [$best slack]} {
      set best $path_end
    }
  }
  return $best
}

# The path's check, its ends, and whether an SRAM macro is at either end,
# whose timing rests on a typical view alone
proc path_fields {path_end} {
  if {[$path_end is_path_delay]} {
    set check path_delay
  } elseif {[$path_end is_output_delay]} {
    set check output_delay
  } else {
    set check [$path_end check_role]
  }
  set start [get_property $path_end startpoint]
  set end [$path_end pin]
  set sram 0
  foreach pin [list $start $end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1 && [string match fake* [get_property $cell ref_name]]} {
      set sram 1
    }
  }
  return [list slack_ps [ps [$path_end slack]] check $check startpoint [get_full_name $start] \
    endpoint [get_full_name $end] sram $sram]
}

# Read the reconvergence credit and the port's external delay from the
# path's report, since Tcl reaches neither
proc path_report {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  if {![regexp {slack} $text]} {
    fail "unreadable report of the path to [get_full_name [$path_end pin]]"
  }
  return $text
}

proc reconvergence {text} {
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    return $credit
  }
  return ""
}

proc external_delay {text direction} {
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+(?:\[v^\]\\s+)?$direction external delay" $text -> delay]} {
    return ""
  }
  return [expr {$direction eq "input" ? $delay : -$delay}]
}

# Release scan_en, which both modes hold constant, so that its bus gets a
# figure at the shift period; every other bus is timed with it held
proc release_scan_en {} {
  unset_case_analysis [get_ports scan_en]
  puts "port_budgets: note: scan_en released for its own bus"
}

if {$level eq "top"} {

  # Say why a pin has no path: a constant, no check or load, or an exception
  proc untimed {pin direction} {
    set constant [sta::pin_sim_logic_value $pin]
    if {$constant in {0 1}} {
      return constant_$constant
    }
    if {$direction eq "input"} {
      set copy [get_full_name [get_cells -of_objects $pin]]
      if {[llength [get_timing_edges -from [get_pins $copy/link_clk] -to $pin]] == 0} {
        return no_check
      }
    } elseif {[llength [get_fanout -from $pin -endpoints_only -flat]] == 0} {
      return no_load
    }
    return cut
  }

  # Input: data arrival against the capture clock at the clock pin, with
  # the top's reconvergence credit. Output: required time at the pin
  # against the launch clock at the clock pin. Pin properties are read
  # before the path search, since reading them can free its results
  proc time_pin {copy pin bus name direction} {
    set fields [list copy $copy bus $bus pin $name direction $direction]
    set launch [get_property [get_pins $copy/link_clk] arrival_${::side}_rise]

    # The top also bounds scan_en from its fabric_clk tester budget, as a
    # crossing; the partition's budget is on link_clk alone
    set from {}
    if {$bus eq "scan_en"} {
      set from [list -from [get_clocks link_clk]]
    }
    set path_end [worst_path {*}$from [expr {$direction eq "input" ? "-to" : "-through"}] $pin]
    if {$path_end eq ""} {
      row pin [concat $fields [list status [untimed $pin $direction]]]
      return
    }
    set fields [concat $fields [path_fields $path_end]]
    set slack [ps [$path_end slack]]
    if {$direction eq "input"} {
      set data [ps [$path_end data_arrival_time]]
      set clock_path [$path_end target_clk_path]
      if {$clock_path eq "NULL"} {
        fail "$copy/$name has no capture clock path"
      }
      set clock [ps [$clock_path arrival]]
      set text [path_report $path_end]
      set credit [reconvergence $text]

      # A bound set with -ignore_clock_latency counts from the edge itself
      set required [string range $text [string first "data arrival time" $text] end]
      if {[string first "$copy/link_clk (" $required] < 0} {
        if {![$path_end is_path_delay]} {
          fail "the capture clock of $copy/$name is missing from its report"
        }
        set clock 0.000
        set credit ""
      }
      set relative [expr {$data - $clock - ($credit eq "" ? 0 : $credit)}]
    } else {
      set at ""
      foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq "$copy/$name"} {
          set at [get_property $point arrival]
        }
      }
      if {$at eq ""} {
        fail "the worst path through $copy/$name misses the pin"
      }
      set data [expr {$::side eq "max" ? $at + $slack : $at - $slack}]
      set clock $launch
      set credit ""
      set relative [expr {$data - $clock}]
    }
    row pin [concat $fields [list status timed relative_ps [format %.3f $relative] \
      data_ps [format %.3f $data] clock_ps [format %.3f $clock] crpr_ps $credit]]
  }

  # Time every partition pin of every copy; the view lists the supply pins
  # as plain inputs
  set released {}
  foreach copy $copies {
    set counts {}
    foreach pin [get_pins $copy/*] {
      set name [get_property $pin lib_pin_name]
      if {$name in {link_clk VDD VSS}} {
        continue
      }
      set bus [bus_of $name]
      if {$bus eq ""} {
        fail "$copy/$name belongs to no bus"
      }
      dict incr counts $bus
      set direction [get_property $pin direction]
      if {$bus eq "scan_en" && $mode eq "shift"} {
        lappend released [list $copy $pin $bus $name $direction]
        continue
      }
      time_pin $copy $pin $bus $name $direction
    }
    dict for {bus width} $widths {
      set count [expr {[dict exists $counts $bus] ? [dict get $counts $bus] : 0}]
      if {$count != $width} {
        fail "$copy has $count $bus pins, want $width"
      }
    }
    puts "port_budgets: $copy timed"
  }
  if {[llength $released] > 0} {
    release_scan_en
    foreach entry $released {
      time_pin {*}$entry
    }
  }

} else {

  # Name the register that the budgets count from. An input's budget is
  # added to its clock arrival there, the late one for max and the early
  # one for min
  set chosen [array names ::clock_arrival::chosen link_clk,*]
  if {[llength $chosen] != 1} {
    fail "the SDC chose [llength $chosen] reference registers, want 1"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set outside [list -clock link_clk -reference_pin $reference]
  sta::find_timing
  set reference_arrival [get_property $reference arrival_${side}_rise]
  if {![string is double -strict $reference_arrival] || abs($reference_arrival) > 1e6} {
    fail "no $side clock arrival at [get_full_name $reference]"
  }
  row reference [list pin [get_full_name $reference] relative_ps [format %.3f $reference_arrival] \
    clock_ps [format %.3f [mean_clock_arrival link_clk]]]
  puts [format "port_budgets: budgets count from %s, %s arrival %.1f ps" [get_full_name $reference] $side $reference_arrival]

  proc bus_ports {bus} {
    set ports {}
    foreach pattern [lindex [dict get $::buses $bus] 1] {
      set ports [concat $ports [get_ports $pattern]]
    }
    if {[llength $ports] != [dict get $::widths $bus]} {
      fail "[llength $ports] $bus ports, want [dict get $::widths $bus]"
    }
    return $ports
  }

  proc set_budget {bus value} {
    set ports [bus_ports $bus]
    if {[lindex [dict get $::buses $bus] 0] eq "input"} {
      set_input_delay {*}$::outside -$::side $value $ports
    } else {
      set_output_delay {*}$::outside -$::side $value $ports
    }
  }

  # Report each port's worst slack and the budget that its path shows
  proc report_ports {source buses} {
    foreach bus $buses {
      set direction [lindex [dict get $::buses $bus] 0]
      foreach port [bus_ports $bus] {
        set fields [list bus $bus pin [get_full_name $port] direction $direction check $source]
        set constant [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        if {$constant in {0 1}} {
          row port [concat $fields [list status constant_$constant]]
          continue
        }
        set path_end [worst_path [expr {$direction eq "input" ? "-from" : "-to"}] $port]
        if {$path_end eq ""} {
          row port [concat $fields [list status unconstrained]]
          continue
        }
        set budget [external_delay [path_report $path_end] $direction]
        row port [concat $fields [path_fields $path_end] [list status timed budget_ps $budget check $source]]
      }
    }
    puts "port_budgets: ports timed against the $source budgets"
  }

  # Time the SDC's budgets, then the derived ones when given. In shift,
  # scan_en is timed on its own, released, after the other buses
  set held [dict keys $buses]
  if {$mode eq "shift"} {
    set held [lsearch -all -inline -not -exact $held scan_en]
  }
  report_ports sdc $held
  if {$mode eq "shift"} {
    release_scan_en
    report_ports sdc scan_en
    set_case_analysis 1 [get_ports scan_en]
  }
  set budget_file [setting BUDGET_FILE ""]
  if {$budget_file ne ""} {
    guarded source [need $budget_file]
    set applied 0
    foreach bus [dict keys $buses] {
      set fields [list bus $bus direction [lindex [dict get $buses $bus] 0]]
      if {[info exists port_budget($mode,$bus,$side)]} {
        set_budget $bus $port_budget($mode,$bus,$side)
        row applied [concat $fields [list status derived budget_ps $port_budget($mode,$bus,$side)]]
        incr applied
      } else {
        row applied [concat $fields [list status none]]
      }
    }
    if {$applied == 0} {
      fail "$budget_file holds no $mode $side budget"
    }
    puts "port_budgets: $applied budgets applied from $budget_file"
    report_ports derived $held
    if {$mode eq "shift"} {
      release_scan_en
      report_ports derived scan_en
    }
  }

  # Find each output's required time with a zero budget
  foreach {bus entry} $buses {
    if {[lindex $entry 0] ne "output"} {
      continue
    }
    set_budget $bus 0
    foreach port [bus_ports $bus] {
      set path_end [worst_path -to $port]
      if {$path_end ne ""} {
        row offset [list bus $bus pin [get_full_name $port] direction output status timed \
          relative_ps [ps [$path_end data_required_time]]]
      }
    }
  }
}

close $channel
file rename -force $result.part $result
puts "port_budgets: wrote $result"
puts "port_budgets: PASS"
exit 0
