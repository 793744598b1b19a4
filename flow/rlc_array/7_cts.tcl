source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/scan.tcl
read_stage 6_detail_place
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $build/reports/7_cts
file mkdir $reports

# SRAM CLOCK PINS OFF
# The tree builder would give the SRAMs a macro tree of their own, well ahead of the registers beside
# them, so their pins leave the clock for the build and join the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# H-TREE
source [file dirname [info script]]/htree.tcl

# CLOCK GATES
# The placer leaves some clock gates far from the registers that they drive (one 120 um away, with a
# slew of 417 ps at its registers), so each gate moves to the middle of its registers. A gate whose
# registers still lie over CTS_GATE_SPAN apart is split into copies with the same inputs, each beside
# its half of the registers, because a gate's net given to the tree builder gets an unbalanced branch.
proc place_gate {inst loads} {
  set xs [lmap iterm $loads {lindex [box_centre [[$iterm getInst] getBBox]] 0}]
  set ys [lmap iterm $loads {lindex [box_centre [[$iterm getInst] getBBox]] 1}]
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] * $::dbu - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] * $::dbu - [$master getHeight] / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list $width $height
}

proc split_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [place_gate $inst $loads] width height
  if {$width + $height <= $::env(CTS_GATE_SPAN) || [llength $loads] < 2} {
    return 0
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set ranked [lsort -real -index 0 [lmap iterm $loads {list [lindex [box_centre [[$iterm getInst] getBBox]] $axis] $iterm}]]
  set half [expr {[llength $ranked] / 2}]
  set copy [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_split[incr ::gate_copies]]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $::block [$copy getName]_gclk]
  [$copy findITerm GCLK] connect $copy_net
  foreach item [lrange $ranked $half end] {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setPlacementStatus PLACED
  expr {1 + [split_gate $inst] + [split_gate $copy]}
}

# Every gate takes the next size, because ICGx1 gave its seven registers up to 75 ps of clock slew at
# TT, where sign-off allows 60.
set gate_copies 0
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $gates {
  $inst swapMaster $gate_master
  split_gate $inst
}
detailed_placement
puts "clock gates: [llength $gates] moved beside their registers, $gate_copies copies added"

# TREES BELOW THE SPINE TAP AND FOR ring_clk
# Only the listed nets get a tree, so the H-tree stays as built.
set tree_nets [list htree_spine_clk ring_clk]
set tree_buffers $::env(CTS_BUFFERS)
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] -no_inverters \
  -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
proc arrival_at {pin {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {[regexp {\((?:clk|ring_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival at the spine's register clock pins, which sit behind the spine tap.
proc spine_leaves {} {
  set times {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      if {[::clock_port $pin] eq "clk"} {
        set time [arrival_at [get_pins [$inst getName]/CLK]]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  return $times
}

proc tap_report {} {
  set lanes {}
  foreach pin $::lane_taps {
    lappend lanes [arrival_at [get_pins [[$pin getInst] getName]/clk]]
  }
  set spine [arrival_at [get_pins htree_spine/Y]]
  set all [concat $lanes $spine]
  set leaves [spine_leaves]
  dict create lanes $lanes spine $spine spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    leaves [mean $leaves] leaf_min [tcl::mathfunc::min {*}$leaves] leaf_max [tcl::mathfunc::max {*}$leaves]
}

# GATED BRANCHES
# The builder ends a clock gate's branch at leaf level, so the gate's registers come the gate's delay
# after the others. A gate whose registers come over CTS_GATE_LATE ps after the spine's mean moves up
# one level of the tree.
set leaf_mean [mean [spine_leaves]]
set raised 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set times {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend times [arrival_at [get_pins [[$iterm getInst] getName]/CLK]]
    }
  }
  if {![llength $times] || [mean $times] - $leaf_mean < $::env(CTS_GATE_LATE)} continue
  set clock_pin [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![dict exists $before [$driver getName]]} {
    set upper [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr raised
  }
}
estimate_parasitics -placement
puts "cts: $raised clock gates raised one level"

# TAP BALANCE
# The spine tap drives a far larger load than a lane pin, so the spine's two buffers are sized to meet
# the lanes' taps.
set best ""
foreach feed $::env(HTREE_SPINE_SIZES) {
  foreach tap $::env(HTREE_SPINE_SIZES) {
    [$block findInst htree_spine_feed] swapMaster [[ord::get_db] findMaster $feed]
    [$block findInst htree_spine] swapMaster [[ord::get_db] findMaster $tap]
    estimate_parasitics -placement
    set lanes {}
    foreach pin $lane_taps {
      lappend lanes [arrival_at [get_pins [[$pin getInst] getName]/clk]]
    }
    set gap [expr {abs([arrival_at [get_pins htree_spine/Y]] - [mean $lanes])}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $feed $tap]
    }
  }
}
[$block findInst htree_spine_feed] swapMaster [[ord::get_db] findMaster [lindex $best 1]]
[$block findInst htree_spine] swapMaster [[ord::get_db] findMaster [lindex $best 2]]
estimate_parasitics -placement
set taps [tap_report]
puts [format "htree: spine buffers %s and %s, lane taps %s ps, spine tap %.1f ps, spread %.1f ps" \
  [lindex $best 1] [lindex $best 2] [lmap time [dict get $taps lanes] {format %.1f $time}] \
  [dict get $taps spine] [dict get $taps spread]]
puts [format "htree: spine leaves %.1f ps mean, %.1f to %.1f ps, %.1f ps below the tap" \
  [dict get $taps leaves] [dict get $taps leaf_min] [dict get $taps leaf_max] \
  [expr {[dict get $taps leaves] - [dict get $taps spine]}]]

# SRAM CLOCK PINS ON
# Each SRAM pin gets a buffer of its own beside it, so that the pin's load slows no register. The
# buffer is tried on every tree net whose driver lies within reach, leaf nets too, and the net whose
# arrival at the pin comes nearest the mean of the sixteen nearest registers, less the lead, is kept.
set lead $::env(SRAM_CLOCK_LEAD)
set tree_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set tree_cells $inst 1
  }
}
set flop_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [::clock_port [$inst findITerm CLK]] eq "clk"} {
    lappend flop_pins [$inst findITerm CLK]
  }
}
set candidates {}
dict for {inst flag} $tree_cells {
  set driver [$inst findITerm Y]
  if {$driver eq "NULL"} continue
  set net [$driver getNet]
  if {$net ne "NULL" && [::clock_port $driver] eq "clk"} {
    lappend candidates [list $net [box_centre [$driver getBBox]]]
  }
}
set sram_lines {}
set sram_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [box_centre [$pin getBBox]] px py
  set name sram_clock_[llength $sram_lines]
  lassign [free_point $px $py] bx by
  set buffer [odb::dbInst_create $block $sram_master $name]
  place_inst -name $name -location [list [expr {$bx - [microns [$sram_master getWidth]] / 2}] $by] -status PLACED
  set sram_net [odb::dbNet_create $block ${name}_clk]
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  set input [$buffer findITerm A]

  set ranked [lsort -real -index 0 [lmap flop $flop_pins {
    lassign [box_centre [$flop getBBox]] fx fy
    list [expr {hypot($fx - $px, $fy - $py)}] $flop
  }]]
  set times {}
  foreach item [lrange $ranked 0 15] {
    lappend times [arrival_at [get_pins [[[lindex $item 1] getInst] getName]/CLK]]
  }
  set neighbours [mean $times]
  set aim [expr {$neighbours - $lead}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver_point
    lassign $driver_point dx dy
    if {abs($dx - $px) + abs($dy - $py) > $::env(SRAM_TAP_REACH)} continue
    $input connect $net
    estimate_parasitics -placement
    set time [arrival_at [get_pins [$inst getName]/clk]]
    $input disconnect
    if {$time ne "" && ($best eq "" || abs($time - $aim) < [lindex $best 0])} {
      set best [list [expr {abs($time - $aim)}] $net]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within reach of [$inst getName]"
  }
  set net [lindex $best 1]
  $input connect $net
  estimate_parasitics -placement
  set arrival [arrival_at [get_pins [$inst getName]/clk]]
  lappend sram_lines [format "%s by %s on %s: arrival %.1f ps, registers %.1f ps, lead %.1f ps" \
    [$inst getName] $name [$net getName] $arrival $neighbours [expr {$neighbours - $arrival}]]
}
detailed_placement
set out [open $reports/sram_clock.rpt w]
puts $out [join $sram_lines "\n"]
close $out
puts [join $sram_lines "\n"]

# PORT DELAYS FROM THE TREE
read_mode_sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.rpt
report_corners

# SCAN ENABLE
# scan_en is held by case analysis in the functional mode, so design repair buffers it only when asked.
repair_design -case_ports

# The enable's buffer tree, level by level from the port, with the largest fanout of each level.
proc buffer_tree {net} {
  set levels {}
  set pending [list $net]
  while {[llength $pending]} {
    set next {}
    set widest 0
    foreach net $pending {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    lappend levels [list [llength $pending] $widest]
    set pending $next
  }
  return $levels
}
set level 0
foreach entry [buffer_tree [[$block findBTerm scan_en] getNet]] {
  puts [format "scan_en: level %d, %d nets, largest fanout %d" $level {*}$entry]
  incr level
}

# HOLD AT THE LANES
# Hold into a lane is repaired on the lane's side, so misses there are read before the repair.
set lane_inputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
report_checks -path_delay min -scene fast -to $lane_inputs -group_path_count 10 -format end -digits 1 > $reports/lane_hold.rpt
with_output_to_variable text {report_checks -path_delay min -scene fast -to $lane_inputs -format slack_only -digits 1}
puts "lane inputs, hold before repair: [string trim $text]"
foreach scene {slow fast} {
  report_checks -path_delay min -scene $scene -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $reports/hold_before_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 3 -format full_clock_expanded -digits 1 >> $reports/hold_before_$scene.rpt
}

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
report_corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
set taps [tap_report]
set out [open $reports/taps.rpt w]
puts $out [format "lane_taps_ps %s\nspine_tap_ps %.1f\ntap_spread_ps %.1f\nspine_leaves_ps %.1f\nspine_leaf_min_ps %.1f\nspine_leaf_max_ps %.1f" \
  [lmap time [dict get $taps lanes] {format %.1f $time}] [dict get $taps spine] [dict get $taps spread] \
  [dict get $taps leaves] [dict get $taps leaf_min] [dict get $taps leaf_max]]
close $out
puts [read [open $reports/taps.rpt]]
report_clock_skew -digits 1 >> $reports/skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/max.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_corners
write_cell_figures $reports/cells.rpt

save_stage 7_cts
