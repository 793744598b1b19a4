source [file dirname [info script]]/flat_load.tcl

set report [open $::env(FLAT_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

set check [expr {$corner eq "FF" ? "min" : "max"}]
set check_name [expr {$check eq "min" ? "hold" : "setup"}]

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc lane_of {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return $lane
  }
  return spine
}

# One line a path: slack, clock arrival at the launching and capturing registers, start and end. The
# timer's paths begin at the register's output, so the launch arrival is read at its clock pin.
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}
proc path_line {label end delay} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set launch -
  set capture -
  if {![$start is_top_level_port]} {
    set start_cell [get_full_name [$start instance]]
    if {[dict exists $::clock_pin_of $start_cell]} {
      set launch [format %.1f [ps [[dict get $::clock_pin_of $start_cell] arrival rise $delay]]]
    }
  }
  if {![$finish is_top_level_port] && [$end target_clk] ne "NULL"} {
    set capture [format %.1f [ps [$end target_clk_delay]]]
  }
  return [format "%-22s %8.1f %8s %8s  %s -> %s" $label [get_property $end slack] $launch $capture \
    [pin_name $start] [pin_name $finish]]
}

proc worst_of {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}


say "# flat timing, mode $mode, corner $corner"
if {$ideal} {
  say "# development run: top wires unannotated and clocks ideal, figures stand for nothing"
}
say "top_netlist $top_netlist"
say "top_spef $top_spef"
say "lane_netlist $lane_netlist"
say "lane_spef $lane_spef"
say "sdc $sdc"

# WORST SLACK
foreach delay {max min} name {setup hold} {
  set worst [worst_of [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]]
  if {$worst eq ""} {
    fail "no $name path found"
  }
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
  say [format "worst_%s %.1f ps, %d failing endpoints" $name [get_property $worst slack] $failing]
  say "  [path_line worst_$name $worst $delay]"
}

# STARTS AND ENDS BY LEVEL
set starts [dict create spine [all_inputs -no_clocks]]
set ends [dict create spine [all_outputs]]
foreach lane $lanes {
  dict set starts $lane {}
  dict set ends $lane {}
}
foreach pin [all_registers -clock_pins] {
  dict lappend starts [lane_of [pin_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend ends [lane_of [pin_name $pin]] $pin
}
# Clock gates are no registers, so their enables join the ends here.
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      dict lappend ends [lane_of [pin_name $pin]] $pin
    }
  }
}
foreach level [concat spine $lanes] {
  say [format "level %-8s %6d starts %6d ends" $level [llength [dict get $starts $level]] [llength [dict get $ends $level]]]
}

# BOUNDARY PATHS
# One search for each lane and direction. A path from a lane back into the same lane through the spine
# is a round trip, kept apart from paths that stay inside the lane.
proc search {args} {
  global check
  return [worst_of [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args]]
}

proc stays_inside {end lane} {
  foreach point [get_property $end points] {
    if {![string match $lane/* [pin_name [$point pin]]]} {
      return 0
    }
  }
  return 1
}

say "# $check_name paths: class, slack, launch and capture clock arrival (ps), start -> end"
foreach lane $lanes {
  set lane_starts [dict get $starts $lane]
  set lane_ends [dict get $ends $lane]
  set other_ends {}
  foreach other $lanes {
    if {$other ne $lane} {
      lappend other_ends {*}[dict get $ends $other]
    }
  }
  set lane_outputs [get_pins -filter "direction == output" $lane/*]

  set classes [dict create]
  dict set classes spine>$lane [search -from [dict get $starts spine] -to $lane_ends]
  dict set classes $lane>spine [search -from $lane_starts -to [dict get $ends spine]]
  dict set classes $lane>lanes [search -from $lane_starts -to $other_ends]
  dict set classes $lane>spine>$lane [search -from $lane_starts -through $lane_outputs -to $lane_ends]
  set inside ""
  foreach end [find_timing_paths -path_delay $check -from $lane_starts -to $lane_ends -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack] {
    if {[stays_inside $end $lane]} {
      set inside $end
      break
    }
  }
  dict set classes $lane $inside

  dict for {label end} $classes {
    if {$end eq ""} {
      say [format "%-22s %8s" $label none]
    } else {
      say [path_line $label $end $check]
    }
  }
}

say "# end"
close $report
