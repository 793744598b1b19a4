set level $::env(EXC_LEVEL)
set mode $::env(EXC_MODE)
set sdc $::env(EXC_SDC)
set netlist $::env(EXC_NETLIST)
set report $::env(EXC_REPORT)
set_thread_count $::env(EXC_THREADS)

proc fail {message} {
  puts "exceptions: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    fail "missing input '$path'"
  }
  return $path
}

proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$args: $result"
  }
  return $text
}

need_file $sdc
need_file $netlist
if {$level ni {rlc_array rlc_lane}} {
  fail "unknown level '$level'"
}
puts "exceptions: $level, mode $mode, constraints $sdc, netlist $netlist"

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
proc read_one {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    fail "expected one library for $pattern, found [llength $found]"
  }
  read_liberty [lindex $found 0]
}
foreach vt {LVT SLVT} {
  read_one $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_one $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz
  }
}
read_one $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib.gz
if {$level eq "rlc_array"} {
  set macros {fakeram_256x128 fakeram_256x64 fakeram7_2048x39}
} else {
  set macros {fakeram7_128x64 fakeram7_64x28}
}
foreach macro $macros {
  read_one $kit/$macro.lib
}
if {$level eq "rlc_array"} {
  read_liberty [need_file $::env(EXC_LANE_LIB)]
}

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "rlc_array"} {
  read_lef [need_file $::env(EXC_LANE_LEF)]
}
if {[file extension $netlist] eq ".def"} {
  read_def $netlist
} else {
  read_verilog $netlist
  link_design $level
}
if {[llength [get_cells -quiet *]] == 0} {
  fail "no cells after loading $netlist"
}

# EXCEPTION RECORDING
# The exception commands are replaced while the SDC is read, so that every exception is held with its
# line and objects but none is applied yet. Each is then matched against all the paths that it names.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups \
  set_disable_timing}
set exceptions {}
foreach command $exception_commands {
  rename ::$command ::applied_$command
  proc ::$command {args} "record_exception $command \$args"
}
proc record_exception {command arguments} {
  set line 0
  if {[info exists ::sta::include_line]} {
    set line $::sta::include_line
  }
  lappend ::exceptions [list $line $command $arguments]
}
read_sdc $sdc
foreach command $exception_commands {
  rename ::$command {}
  rename ::applied_$command ::$command
}

# REASONS
# An exception's reason is the block of comment lines right above it.
set stream [open $sdc]
set sdc_lines [split [read $stream] \n]
close $stream
set written 0
foreach line $sdc_lines {
  if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_clock_groups|set_disable_timing)\M} $line]} {
    incr written
  }
}
if {$written != [llength $exceptions]} {
  fail "the SDC has $written exception lines but [llength $exceptions] were read"
}
proc reason_of {line} {
  set text {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set above [string trim [lindex $::sdc_lines $index]]
    if {![string match "#*" $above]} break
    if {[regexp {^#\s*[A-Z0-9_ ]+$} $above]} break
    set text [linsert $text 0 [string trim [string range $above 1 end]]]
  }
  return [join $text " "]
}

# PATH SPECIFICATION
# Returns the -from, -through and -to options and the checks that an exception applies to.
proc path_spec {command arguments} {
  set spec {}
  set checks {}
  set throughs 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to {
        lappend spec $word [lindex $arguments [incr index]]
      }
      -through - -rise_through - -fall_through {
        lappend spec $word [lindex $arguments [incr index]]
        incr throughs
      }
      -setup {
        lappend checks max
      }
      -hold {
        lappend checks min
      }
      -comment {
        incr index
      }
    }
  }
  if {$throughs > 1} {
    fail "$command $arguments has more than one -through, which this count cannot follow"
  }
  switch -- $command {
    set_false_path {
      if {$checks eq ""} {
        set checks {max min}
      }
    }
    set_max_delay {
      set checks max
    }
    set_min_delay {
      set checks min
    }
    set_multicycle_path {
      if {"min" ni $checks} {
        set checks max
      } else {
        set checks min
      }
    }
    default {
      fail "$command is not counted by path, so its endpoints cannot be given"
    }
  }
  return [list $spec $checks]
}

# Unconstrained paths are included, because a path from an unclocked pin is only timed by its exception.
proc covered_endpoints {spec check} {
  set ends [find_timing_paths {*}$spec -path_delay $check -unconstrained -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set names {}
  foreach end $ends {
    dict set names [get_full_name [$end pin]] 1
  }
  return [lsort [dict keys $names]]
}

# Endpoints are grouped by name with bus indices taken out, largest group first.
proc endpoint_groups {endpoints} {
  set groups {}
  foreach endpoint $endpoints {
    dict incr groups [regsub -all {\[[0-9]+\]} $endpoint {[*]}]
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $groups]
}

# Prints a name in its object's own form, so that a report names ports, pins, cells and clocks alike.
proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    lappend names $name
  }
  return $names
}

# COUNTS
set out [open $report w]
puts $out "level $level"
puts $out "mode $mode"
puts $out "sdc $sdc"
puts $out "netlist $netlist"
set all_setup {}
set all_hold {}
set false_ends {max {} min {}}
set missing_reasons 0
set index 0
foreach exception $exceptions {
  lassign $exception line command arguments
  incr index
  lassign [path_spec $command $arguments] spec checks
  set reason [reason_of $line]
  if {[llength [split $reason]] < 3} {
    incr missing_reasons
  }
  set readable {}
  foreach word $arguments {
    if {[string match _*_p_* $word] || [llength $word] > 1 && [string match _*_p_* [lindex $word 0]]} {
      set shown [object_names $word]
      if {[llength $shown] > 6} {
        set shown "[lrange $shown 0 5] ... ([llength $shown] objects)"
      }
      lappend readable "\{$shown\}"
    } else {
      lappend readable $word
    }
  }
  puts $out ""
  puts $out "exception $index line $line"
  puts $out "command $command [join $readable]"
  puts $out "text [string trim [lindex $sdc_lines [expr {$line - 1}]]]"
  puts $out "reason $reason"
  foreach check {max min} {
    if {$check ni $checks} {
      puts $out "$check not applied"
      continue
    }
    set start [clock seconds]
    set endpoints [covered_endpoints $spec $check]
    if {$check eq "max"} {
      set all_setup [concat $all_setup $endpoints]
    } else {
      set all_hold [concat $all_hold $endpoints]
    }
    if {$command eq "set_false_path"} {
      foreach endpoint $endpoints {
        dict set false_ends $check $endpoint 1
      }
    }
    puts $out "$check endpoints [llength $endpoints] ([expr {[clock seconds] - $start}] s)"
    foreach {stem count} [endpoint_groups $endpoints] {
      puts $out "  $check group $count $stem"
    }
    puts "exceptions: line $line $check [llength $endpoints] endpoints"
  }
  flush $out
}
set all_setup [lsort -unique $all_setup]
set all_hold [lsort -unique $all_hold]
set all_either [lsort -unique [concat $all_setup $all_hold]]
puts $out ""
puts $out "together max [llength $all_setup] min [llength $all_hold] either [llength $all_either]"
puts "exceptions: together max [llength $all_setup] min [llength $all_hold] either [llength $all_either]"

# UNCONSTRAINED ENDPOINTS
# Case analysis alone leaves endpoints without a check in some modes, so the endpoints are listed before
# and after every exception is applied as written, and the exceptions must add none.
proc unconstrained_endpoints {} {
  set text [capture check_setup -verbose -unconstrained_endpoints]
  set lines [split [string trim $text] \n]
  if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
    return {}
  }
  if {![regexp {There are (\d+) unconstrained endpoints} [lindex $lines 0] -> count]} {
    fail "unparsed check_setup output: [lindex $lines 0]"
  }
  set names [lmap line [lrange $lines 1 end] {string trim $line}]
  if {[llength $names] != $count} {
    fail "check_setup gives $count unconstrained endpoints but lists [llength $names]"
  }
  return [lsort $names]
}
# check_setup does not count an endpoint whose every path is false, so each endpoint that a false path
# covers is also asked for a constrained path before and after.
proc has_check {name check} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "$name is no pin"
  }
  return [expr {[llength [find_timing_paths -to $pin -path_delay $check -group_path_count 1 -endpoint_path_count 1]] > 0}]
}
set checked_before {}
foreach check {max min} {
  foreach name [dict keys [dict get $false_ends $check]] {
    if {[has_check $name $check]} {
      lappend checked_before [list $check $name]
    }
  }
}

set unconstrained_bare [unconstrained_endpoints]
foreach exception $exceptions {
  lassign $exception line command arguments
  $command {*}$arguments
}
set unconstrained [unconstrained_endpoints]
set lost {}
foreach item $checked_before {
  lassign $item check name
  if {![has_check $name $check]} {
    lappend lost "$check $name"
  }
}
set added {}
foreach name $unconstrained {
  if {[lsearch -sorted -exact $unconstrained_bare $name] < 0} {
    lappend added $name
  }
}
puts $out ""
puts $out "unconstrained without exceptions [llength $unconstrained_bare]"
puts $out "unconstrained with exceptions [llength $unconstrained]"
puts $out "unconstrained added by exceptions [llength $added]"
foreach {stem count} [lrange [endpoint_groups $unconstrained] 0 39] {
  puts $out "  unconstrained group $count $stem"
}
foreach name [lrange $added 0 19] {
  puts $out "  added $name"
}
puts $out "checks removed by false paths [llength $lost]"
foreach item $lost {
  puts $out "  removed $item"
}
close $out
puts "exceptions: [llength $unconstrained] unconstrained endpoints, [llength $unconstrained_bare] without the exceptions"
puts "exceptions: false paths leave [llength $lost] endpoint checks without a path"
puts "exceptions: report in $report"

if {$missing_reasons > 0} {
  fail "$missing_reasons exceptions have no written reason above them"
}
set lost_setup [lsearch -all -inline $lost "max *"]
if {[llength $lost_setup] > 0} {
  fail "false paths leave [llength $lost_setup] endpoints without a setup check, first [lrange $lost_setup 0 4]"
}
if {[llength $added] > 0} {
  fail "the exceptions leave [llength $added] more endpoints unconstrained, first [lrange $added 0 4]"
}
puts "exceptions: PASS"
