source [file dirname [info script]]/load.tcl

read_db $::env(LANE_STAGE_IN).odb
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
# The platform's clock wire value is about 51 ohm/um, where the M5 that the
# tree's upper levels take has 19, so the tree is estimated on M5.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_* SDFL*}
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(LANE_STAGE_OUT)

# SRAM CLOCK PINS OFF
# The tree builder would put the SRAMs on a macro tree of their own, well
# ahead of the registers beside them, so their pins leave the clock net for
# the build and rejoin the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# CLOCK TREES
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -no_inverters \
  -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS ON
proc arrival_at {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lead [expr {$::env(SRAM_CLOCK_LEAD)}]
set reach [expr {$::env(SRAM_TAP_REACH) * $dbu}]
set flop_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_pins [$inst findITerm CLK]
  }
}
set sram_lines {}
foreach entry $srams {
  lassign $entry inst root_name
  set pin [$inst findITerm clk]
  lassign [centre $pin] px py

  # The tree's nets below the SRAM's own clock net, through tree buffers only.
  set tree {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$load getMaster] getName] in $tree_buffers} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }

  # Mean clock arrival of the sixteen nearest registers.
  set ranked [lsort -real -index 0 [lmap flop $flop_pins {
    lassign [centre $flop] fx fy
    list [expr {hypot($fx - $px, $fy - $py)}] $flop
  }]]
  set times {}
  foreach item [lrange $ranked 0 15] {
    set flop [lindex $item 1]
    set time [arrival_at [get_pins [[$flop getInst] getName]/CLK]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set neighbours [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set aim [expr {$neighbours - $lead}]

  # Each upper tree net whose driver lies within reach is tried on the pin,
  # and the one whose arrival comes nearest the aim is kept.
  set best ""
  foreach net $tree {
    set driver ""
    set upper 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] in $tree_buffers} {
        set upper 1
      }
    }
    if {!$upper} {
      continue
    }
    if {$driver ne ""} {
      lassign [centre $driver] dx dy
      if {abs($dx - $px) + abs($dy - $py) > $reach} {
        continue
      }
    }
    $pin connect $net
    estimate_parasitics -placement
    set time [arrival_at [get_pins [$inst getName]/clk]]
    $pin disconnect
    if {$time ne "" && ($best eq "" || abs($time - $aim) < [lindex $best 0])} {
      set best [list [expr {abs($time - $aim)}] $net]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within reach of [$inst getName]"
  }
  set tap [lindex $best 1]
  $pin connect $tap
  estimate_parasitics -placement
  set arrival [arrival_at [get_pins [$inst getName]/clk]]
  lappend sram_lines [format "%s on %s: arrival %.1f ps, registers %.1f ps, lead %.1f ps" \
    [$inst getName] [$tap getName] $arrival $neighbours [expr {$neighbours - $arrival}]]
}
set sram_log [open $reports.sram_clock.rpt w]
puts $sram_log [join $sram_lines "\n"]
close $sram_log
puts [join $sram_lines "\n"]

# PORT DELAYS FROM THE TREE
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports.skew.rpt

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
global_connect
check_placement

# HOLD BUFFER SHARE
source [file dirname [info script]]/hold_share.tcl
write_hold_share $reports.hold_buffers.rpt

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 >> $reports.skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.max.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.min.rpt
report_design_area
foreach scene {slow fast} {
  puts "$scene corner"
  report_checks -path_delay max -scene $scene -format slack_only -digits 1
  report_checks -path_delay min -scene $scene -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(LANE_STAGE_OUT).odb
write_def $::env(LANE_STAGE_OUT).def
