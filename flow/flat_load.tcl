set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set_thread_count $::env(FLAT_THREADS)

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    fail "missing input '$path'"
  }
  return $path
}

proc spef_design {path} {
  set stream [open $path]
  set head [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> design]} {
    fail "$path has no *DESIGN line"
  }
  return $design
}

proc module_count {text name} {
  return [regexp -all -line "^\\s*module\\s+$name\\M" $text]
}

# Reads a file's whole text.
proc slurp {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Captures what a report command prints.
proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$args: $result"
  }
  return $text
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# INPUTS
set top_netlist [need_file $::env(FLAT_TOP_NETLIST)]
set lane_netlist [need_file $::env(FLAT_LANE_NETLIST)]
set lane_spef [need_file $::env(FLAT_LANE_SPEF)]
set sdc [need_file $::env(FLAT_SDC)]
# FLAT_TOP_SPEF=none is for development on a top that has no routes: its wires then carry no load and
# its clocks stay ideal, so no figure of such a run stands for the design.
set top_spef $::env(FLAT_TOP_SPEF)
set ideal [expr {$top_spef eq "none"}]
if {!$ideal} {
  need_file $top_spef
  if {[spef_design $top_spef] ne "rlc_array"} {
    fail "$top_spef describes [spef_design $top_spef], not rlc_array"
  }
}
if {[spef_design $lane_spef] ne "rlc_lane"} {
  fail "$lane_spef describes [spef_design $lane_spef], not rlc_lane"
}
puts "flat: corner $corner, mode $mode"
puts "flat: top netlist $top_netlist"
puts "flat: top parasitics [expr {$ideal ? {none (development only, clocks ideal)} : $top_spef}]"
puts "flat: lane netlist $lane_netlist"
puts "flat: lane parasitics $lane_spef"
puts "flat: constraints $sdc"

# LIBRARIES
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc read_one {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    fail "expected one library for $pattern, found [llength $found]"
  }
  read_liberty [lindex $found 0]
}
foreach vt {LVT SLVT} {
  read_one $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_one $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz
  }
}
read_one $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib.gz
# The SRAMs have a typical view only, which serves both corners.
set top_macros {fakeram_256x128 fakeram_256x64 fakeram7_2048x39}
set lane_macros {fakeram7_128x64 fakeram7_64x28}
foreach macro [concat $top_macros $lane_macros] {
  read_one $kit/$macro.lib
}

# NETLISTS
set top_text [slurp $top_netlist]
set lane_text [slurp $lane_netlist]
if {[module_count $top_text rlc_array] != 1} {
  fail "$top_netlist does not define rlc_array once"
}
if {[module_count $top_text rlc_lane] != 0 || [module_count $lane_text rlc_lane] != 1} {
  fail "rlc_lane must be defined once, in $lane_netlist"
}
unset top_text lane_text
read_verilog $top_netlist
read_verilog $lane_netlist
link_design rlc_array

# LANES
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {$cell eq "" || [get_property $cell ref_name] ne "rlc_lane" || ![get_property $cell is_hierarchical]} {
    fail "$lane is not a linked copy of rlc_lane"
  }
}
set copies [get_cells -quiet -filter "ref_name == rlc_lane" *]
if {[llength $copies] != [llength $lanes]} {
  fail "the top holds [llength $copies] copies of rlc_lane, not [llength $lanes]"
}

# BLACK BOXES
# Tap and fill cells have no Liberty and no signal pins, so they are counted and left out. Any other
# cell without Liberty stops the run.
set boxes {}
set physical 0
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]] == 0} {
    incr physical
  } else {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $boxes] > 0} {
  fail "[llength $boxes] black boxes after linking, first [lrange $boxes 0 4]"
}
puts "flat: linked $leaves leaf cells, $physical of them physical only"

# PARASITICS
if {!$ideal} {
  read_spef $top_spef
}
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# A driver of a net without loads needs no parasitics, nor does a tie cell, whose net never switches. In a
# development run the top's nets and the lane port nets that run into them are left out of the check.
proc has_loads {pin} {
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}
proc is_tie {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -filter "direction == input" -of_objects [$pin instance]]] == 0}]
}
proc inside_lane {pin} {
  if {![regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} {
    return 0
  }
  set iterator [$pin connected_pin_iterator]
  set inside 1
  while {[$iterator has_next]} {
    if {![string match $lane/* [get_full_name [$iterator next]]]} {
      set inside 0
      break
    }
  }
  $iterator finish
  return $inside
}

set annotation [capture report_parasitic_annotation -report_unannotated]
set section ""
set missing {}
set seen 0
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
    set section partly
    incr seen
    continue
  }
  if {[regexp {Found (\d+) unannotated} $line -> count]} {
    set section none
    incr seen
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} {
    fail "unparsed line in the annotation report: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "the annotation report names $name, which is no pin"
  }
  if {$ideal && ![inside_lane $pin]} continue
  if {[is_tie $pin] || ![has_loads $pin]} continue
  lappend missing "$name ($section)"
}
if {$seen != 2} {
  fail "the annotation report lacks its counts"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded drivers lack parasitics, first [lrange $missing 0 4]"
}
puts "flat: every loaded net [expr {$ideal ? {inside the lanes } : {}}]is annotated"

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival once the tree is built.
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
# The top's constraints derate only its own SRAMs. The lanes' SRAMs get the same 10% as in the lane's
# constraints, because they too have a typical view only.
set lane_macro_cells [get_lib_cells [lmap macro $lane_macros {string cat */ $macro}]]
set_timing_derate -cell_delay -early 0.90 $lane_macro_cells
set_timing_derate -cell_delay -late 1.10 $lane_macro_cells
