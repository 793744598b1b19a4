source [file dirname [info script]]/setup.tcl
read_db $build/$::env(STAGE).odb
read_mode_sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set reports $build/reports/$::env(STAGE)
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_failing_paths -format tsv -file $reports/failing.tsv -slack_max 0

# CELL FIGURES
# Cells and their area leave out the SRAMs, the lanes and the taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, cell area %.0f um2, SLVT %.1f%% of cells" $cells $area [expr {100.0 * $slvt / $cells}]]
