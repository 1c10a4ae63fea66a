# Worst path excerpt

namespace eval path_excerpt {
  variable tolerance 0.002

  # Line forms of the full report, @ for a number
  variable lines {}
  foreach {name pattern} {
    pin {^\s*(@)\s+(@)\s+[\^v]\s+(\S+)\s+\(([^()\s]+)\)$}
    label {^\s*@\s+@\s+([\^v]\s+input external delay|clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock source latency)$}
    arrival {^\s*@\s+data arrival time$}
    slack {^\s*(@)\s+slack \((MET|VIOLATED)\)$}
  } {
    dict set lines $name [string map {@ {-?\d+\.\d+}} $pattern]
  }
}

# Name a clock, or none for an unclocked side
proc path_excerpt::clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# Parse a full report of one path end strictly. A line of any other form,
# or a path group, path type or slack that is missing or repeated, is an error
proc path_excerpt::parse_report {text label} {
  variable lines
  set groups {}
  set types {}
  set rows {}
  set slacks {}
  set section header
  foreach line [split $text "\n"] {
    switch $section {
      header {
        if {[regexp {^Path Group: (\S.*)$} $line -> value]} {
          lappend groups $value
        } elseif {[regexp {^Path Type: (\S+)$} $line -> value]} {
          lappend types $value
        } elseif {[regexp {^\s*Delay\s+Time\s+Description$} $line]} {
          set section rule
        }
      }
      rule {
        if {![regexp {^-+$} $line]} {
          error "no rule under the header of the $label path report"
        }
        set section data
      }
      data {
        if {[regexp [dict get $lines arrival] $line]} {
          set section required
        } elseif {[regexp [dict get $lines pin] $line -> increment time pin cell]} {
          lappend rows [list $pin $cell $increment $time]
        } elseif {![regexp [dict get $lines label] $line]} {
          error "unreadable line in the $label path report: '[string trim $line]'"
        }
      }
      required {
        if {[regexp [dict get $lines slack] $line -> value]} {
          lappend slacks $value
        }
      }
    }
  }
  if {$section ne "required"} {
    error "the $label path report ends before its data arrival time"
  }
  foreach {found name} [list $groups "path group" $types "path type" $slacks slack] {
    if {[llength $found] != 1} {
      error "the $label path report has [llength $found] $name lines, want 1"
    }
  }
  if {[llength $rows] < 2} {
    error "the $label path report has [llength $rows] pins, want at least two"
  }
  return [dict create group [lindex $groups 0] type [lindex $types 0] slack [lindex $slacks 0] rows $rows]
}

# Read the worst path of a check (max for setup, min for hold), with the
# stage_count stages of largest delay, or every stage of a shorter path.
# Any field that cannot be read is an error, never a blank
proc path_excerpt::worst {check stage_count} {
  variable tolerance
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  set scale [sta::unit_scale time]
  if {![string is double -strict $scale] || abs($scale / 1e-12 - 1) > 1e-6} {
    error "time unit $scale s, want 1 ps"
  }

  # Take the worst path end and its points
  set path_ends [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1]
  if {[llength $path_ends] == 0} {
    error "no constrained $label path"
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "unreadable $label slack '$slack'"
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set role [$path_end check_role]
  if {$start eq "" || $end eq "" || $role eq ""} {
    error "the worst $label path lacks its startpoint, endpoint or check"
  }
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]

  # Keep the points that report_checks prints: the startpoint, each driver
  # and the endpoint
  set points [get_property $path_end points]
  set last [expr {[llength $points] - 1}]
  set kept {}
  set index 0
  foreach point $points {
    set pin [$point pin]
    if {$index == 0 || $index == $last || [$pin is_driver]} {
      set arrival [sta::time_sta_ui [$point arrival]]
      if {![string is double -strict $arrival]} {
        error "unreadable arrival '$arrival' at [get_full_name $pin]"
      }
      lappend kept [list [get_full_name $pin] $arrival]
    }
    incr index
  }
  if {[llength $kept] < 2 || [lindex $kept 0 0] ne $start || [lindex $kept end 0] ne $end} {
    error "the points of the worst $label path do not run from $start to $end"
  }

  # Report the same path end, so that the path group and the cells come
  # from the text that engineers read
  set options {-digits 3 -no_line_splits}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_string_begin
  set failed [catch {sta::report_path_ends [list $path_end]} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report of the worst $label path: $message"
  }

  # Check the report against the path end
  set report [parse_report $text $label]
  if {[dict get $report type] ne $check} {
    error "the $label path report has path type [dict get $report type], want $check"
  }
  if {abs([dict get $report slack] - $slack) > $tolerance} {
    error "the $label path report gives slack [dict get $report slack] ps, the path [format %.3f $slack] ps"
  }
  set rows [dict get $report rows]

  # Match the report's pins to the points from the startpoint on. Each
  # time must sit at one offset from the arrival, which is not zero when
  # the bound ignores clock latency. An input port is left out, because the
  # report moves its driving cell's delay from the wire onto the port
  set first [lsearch -exact -index 0 $rows $start]
  if {$first < 0} {
    error "the $label path report does not name the startpoint $start"
  }
  set rows [lrange $rows $first end]
  if {[llength $rows] != [llength $kept]} {
    error "the $label path report has [llength $rows] points from $start, the path [llength $kept]"
  }
  set offset [expr {[lindex $rows end 3] - [lindex $kept end 1]}]
  set from_port [[get_property $path_end startpoint] is_top_level_port]
  set stages {}
  set position 0
  foreach row $rows point $kept {
    lassign $row pin cell increment time
    lassign $point name arrival
    if {$pin ne $name} {
      error "the $label path report names $pin where the path has $name"
    }
    if {!($position == 0 && $from_port) && abs($time - $arrival - $offset) > $tolerance} {
      error [format "the %s path report gives %s ps at %s, the arrival %.3f ps and offset %.3f ps" \
        $label $time $pin $arrival $offset]
    }
    if {$position > 0 && abs($time - $previous - $increment) > $tolerance} {
      error "the $label path report gives $increment ps at $pin, [format %.3f [expr {$time - $previous}]] ps from the point before"
    }
    set previous $time
    incr position
    lappend stages [list $position $pin $cell $increment]
  }
  set largest [lrange [lsort -real -decreasing -index 3 $stages] 0 [expr {$stage_count - 1}]]

  return [dict create check $check label $label role $role slack $slack group [dict get $report group] \
    launch $launch capture $capture start $start end $end count [llength $stages] largest $largest]
}

# Format one excerpt as a block of text
proc path_excerpt::block {title excerpt} {
  dict with excerpt {
    set text [format "%s %s: slack %.1f ps\n" $title $label $slack]
    append text [format "  %-11s %s\n" check $role]
    append text [format "  %-11s %s\n" "path group" $group]
    append text [format "  %-11s %s launches, %s captures\n" clocks $launch $capture]
    append text [format "  %-11s %s\n" startpoint $start]
    append text [format "  %-11s %s\n" endpoint $end]
    if {[llength $largest] < $count} {
      set heading "pin (cell), [llength $largest] largest of $count stages"
    } else {
      set heading "pin (cell), all $count stages"
    }
    append text [format "  %5s %9s  %s\n" stage delay_ps $heading]
    foreach stage $largest {
      lassign $stage position pin cell delay
      append text [format "  %5d %9.1f  %s (%s)\n" $position $delay $pin $cell]
    }
  }
  return "$text\n"
}

# Write the excerpts and close the file, failing on a write error
proc path_excerpt::write {channel text} {
  puts -nonewline $channel $text
  close $channel
}
