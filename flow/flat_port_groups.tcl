source [file dirname [info script]]/flat_load.tcl

# GROUPS
# A group takes every lane pin whose name starts with it. rd_ leaves the rd_req_ pins to their own group,
# and ring_clk is a clock, not a port of the ring group.
set groups {resv_ head_ job_ rd_req_ rd_ link_ retire pdu_ ring_ scan_}
if {[info exists ::env(FLAT_PORT_GROUPS)] && $::env(FLAT_PORT_GROUPS) ne ""} {
  set groups $::env(FLAT_PORT_GROUPS)
}
set clock_pins {clk ring_clk}

proc group_pins {lane group} {
  set pins {}
  foreach pin [get_pins -quiet $lane/$group*] {
    set name [string range [get_full_name $pin] [string length $lane/] end]
    if {$name in $::clock_pins} continue
    if {$group eq "rd_" && [string match rd_req_* $name]} continue
    lappend pins $pin
  }
  return $pins
}

set check [expr {$corner eq "FF" ? "min" : "max"}]
set check_name [expr {$check eq "min" ? "hold" : "setup"}]

set report [open $::env(FLAT_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

say "# lane port groups, mode $mode, corner $corner, worst $check_name slack of paths through the lane pins"
say "top_netlist $top_netlist"
say "top_spef $top_spef"
say "lane_netlist $lane_netlist"
say "lane_spef $lane_spef"
say "sdc $sdc"

# WORST PATH A LANE AND GROUP
set worst [dict create]
foreach group $groups {
  dict set worst $group ""
}
foreach lane $lanes {
  foreach group $groups {
    set pins [group_pins $lane $group]
    if {[llength $pins] == 0} {
      fail "$lane has no pin in group $group"
    }
    set found ""
    foreach end [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -sort_by_slack] {
      if {$found eq "" || [$end slack] < [$found slack]} {
        set found $end
      }
    }
    if {$found eq ""} {
      say [format "%-8s %-8s %4d pins %10s" $lane $group [llength $pins] none]
      continue
    }
    set slack [get_property $found slack]
    say [format "%-8s %-8s %4d pins %10.1f  %s -> %s" $lane $group [llength $pins] $slack \
      [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
    set previous [dict get $worst $group]
    if {$previous eq "" || $slack < [lindex $previous 0]} {
      dict set worst $group [list $slack $lane]
    }
  }
}

# WORST OVER THE LANES
say "# worst $check_name slack over the lanes, ps"
dict for {group entry} $worst {
  if {$entry eq ""} {
    say [format "group %-8s %10s" $group none]
  } else {
    say [format "group %-8s %10.1f  %s" $group {*}$entry]
  }
}
say "# end"
close $report
