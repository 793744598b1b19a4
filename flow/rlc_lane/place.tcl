source [file dirname [info script]]/load.tcl

read_db $::env(LANE_STAGE_IN).odb
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_* SDFL*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# Every port that switches gets its own buffer at the lane edge, so the top
# sees one cell behind each pin.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
set reports $::env(LANE_STAGE_OUT)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.max.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.min.rpt
report_checks -unconstrained -format end > $reports.unconstrained.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(LANE_STAGE_OUT).def
write_verilog $::env(LANE_STAGE_OUT).v

# CHECKS
check_setup -verbose > $reports.check_setup.rpt
if {[file size $reports.check_setup.rpt] > 0} {
  error "place: constraints leave gaps, see $reports.check_setup.rpt"
}

set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "place: $unpowered supply pins are on no net"
}

set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "place: macro [$inst getName] is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

write_db $::env(LANE_STAGE_OUT).odb
