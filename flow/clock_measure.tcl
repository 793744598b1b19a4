source [file dirname [info script]]/flat_load.tcl

if {$ideal} {
  fail "clock figures need the top's parasitics, and FLAT_TOP_SPEF is none"
}

set report [open $::env(FLAT_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

# Late arrivals at the setup corner, early ones at the hold corner.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set pick [expr {$side eq "min" ? "min" : "max"}]

proc name {pin} {
  return [get_full_name $pin]
}

proc leaf_loads {driver} {
  set loads {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

proc output_of {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

# CLOCK NETWORK
# A walk from the clk port through buffers, inverters and clock gates. Each net is known by its driver
# pin, with the net above it, its depth in cells and the inversions on the way.
set port [sta::find_pin clk]
if {$port eq "NULL"} {
  fail "the top has no clk port"
}
set root [name $port]
set parent [dict create $root ""]
set inverted [dict create $root 0]
set driver_of [dict create]
set pins [dict create $root $port]
set sinks {}
set queue [list $port]
while {[llength $queue] > 0} {
  set driver [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set key [name $driver]
  foreach load [leaf_loads $driver] {
    dict set driver_of [name $load] $key
    set cell [$load instance]
    set library_cell [get_property $cell liberty_cell]
    set buffer [get_property $library_cell is_buffer]
    set inverter [get_property $library_cell is_inverter]
    if {$buffer || $inverter || [get_property $library_cell is_clock_gate]} {
      set output [output_of $cell]
      set next [name $output]
      if {[dict exists $parent $next]} continue
      dict set parent $next $key
      dict set inverted $next [expr {[dict get $inverted $key] ^ $inverter}]
      dict set pins $next $output
      lappend queue $output
    } else {
      lappend sinks $load
    }
  }
}

proc arrival {pin key} {
  global side inverted
  set edge [expr {[dict get $inverted $key] ? "fall" : "rise"}]
  return [ps [$pin arrival $edge $side]]
}

proc ancestors {key} {
  global parent
  set chain {}
  while {$key ne ""} {
    lappend chain $key
    set key [dict get $parent $key]
  }
  return $chain
}

# LANE TAPS
set trunk [dict create]
set taps {}
foreach lane $lanes {
  set pin [sta::find_pin $lane/clk]
  set key ""
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} {
      set key [name $other]
    } elseif {[$other is_leaf] && [$other is_load] && [string match $lane/* [name $other]]} {
      lappend loads $other
    }
  }
  $iterator finish
  if {$key eq "" || ![dict exists $parent $key]} {
    fail "no clock from the clk port reaches $lane/clk"
  }
  if {$key eq $root} {
    fail "$lane/clk hangs on the clk port itself, with no tap buffer"
  }
  foreach net [ancestors $key] {
    dict set trunk $net 1
  }
  lappend taps [list $lane $key $loads]
}

# SPINE TAP
# Every spine sink climbs to the first net that also leads to a lane. The net below that one is the top
# of its branch, and all sinks must share one branch. The tap is where the branch stops being a chain of
# single buffers, the net that feeds the spine tree's root.
set branch_of [dict create]
set hanging 0
set spine_sinks 0
foreach sink $sinks {
  if {[string match u_lane* [name $sink]]} continue
  incr spine_sinks
  set below ""
  foreach net [ancestors [dict get $driver_of [name $sink]]] {
    if {[dict exists $trunk $net]} break
    set below $net
  }
  if {$below eq ""} {
    incr hanging
  } else {
    dict incr branch_of $below
  }
}
if {$hanging > 0} {
  fail "$hanging spine clock pins hang on the H-tree above the taps"
}
if {[dict size $branch_of] != 1} {
  fail "the spine's clock pins leave the H-tree through [dict size $branch_of] branches, not one: [dict keys $branch_of]"
}
set key [lindex [dict keys $branch_of] 0]
while 1 {
  set loads [leaf_loads [dict get $pins $key]]
  if {[llength $loads] != 1} break
  set cell [[lindex $loads 0] instance]
  set library_cell [get_property $cell liberty_cell]
  if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} break
  set next [name [output_of $cell]]
  if {[llength [leaf_loads [dict get $pins $next]]] != 1} break
  set key $next
}
lappend taps [list spine $key [leaf_loads [dict get $pins $key]]]

say "# flat clock figures of clk, mode $mode, corner $corner, [expr {$side eq "min" ? "early" : "late"}] arrivals"
say "top_netlist $top_netlist"
say "top_spef $top_spef"
say "lane_netlist $lane_netlist"
say "lane_spef $lane_spef"
say "sdc $sdc"

# TAP ARRIVALS
say [format "%-8s %9s %9s %5s  %s" tap driver_ps root_ps depth "tap net driver -> tree root"]
set tap_times {}
foreach tap $taps {
  lassign $tap label key loads
  set times [lmap load $loads {arrival $load $key}]
  set time [tcl::mathfunc::$pick {*}$times]
  lappend tap_times $time
  set depth [expr {[llength [ancestors $key]] - 1}]
  set at_driver [arrival [dict get $pins $key] $key]
  say [format "%-8s %9.1f %9.1f %5d  %s -> %s" $label $at_driver $time $depth $key \
    [join [lmap load $loads {name $load}] " "]]
}
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]

# REGISTER ARRIVALS
# SRAM clock pins are listed apart and stay out of insertion and skew.
set levels [dict create]
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [$pin instance]
  set key [expr {[dict exists $driver_of [name $pin]] ? [dict get $driver_of [name $pin]] : $root}]
  set time [arrival $pin $key]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    lappend macros $time
    continue
  }
  set level spine
  regexp {^(u_lane\d+)/} [name $pin] -> level
  dict lappend levels $level $time
}
if {[dict size $levels] == 0} {
  fail "no register is clocked by clk"
}
say [format "%-8s %7s %9s %9s %9s" level pins min_ps max_ps spread_ps]
set everything {}
foreach level [lsort [dict keys $levels]] {
  set times [dict get $levels $level]
  lappend everything {*}$times
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  say [format "%-8s %7d %9.1f %9.1f %9.1f" $level [llength $times] $low $high [expr {$high - $low}]]
}
if {[llength $macros] > 0} {
  set low [tcl::mathfunc::min {*}$macros]
  set high [tcl::mathfunc::max {*}$macros]
  say [format "%-8s %7d %9.1f %9.1f %9.1f" sram [llength $macros] $low $high [expr {$high - $low}]]
}
set insertion_min [tcl::mathfunc::min {*}$everything]
set insertion_max [tcl::mathfunc::max {*}$everything]
set skew [expr {$insertion_max - $insertion_min}]

# VERDICT
set failed 0
proc judge {label value limit} {
  global failed
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  say [format "%-14s %7.1f ps  limit %5.1f  %s" $label $value $limit $verdict]
}
say [format "%-14s %7.1f ps" insertion_min $insertion_min]
judge tap_spread $tap_spread 15
judge insertion_max $insertion_max 595
judge skew $skew 100

puts $report "# the timer's own latency report, for comparison"
puts $report [capture report_clock_latency -clock clk]
close $report
if {$failed > 0} {
  puts "flat: FAIL $failed clock figures over their limits"
  exit 1
}
puts "flat: clock figures within their limits"
