source [file dirname [info script]]/load.tcl

read_db $::env(LANE_STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_* SDFL*}

set reports $::env(LANE_STAGE_OUT)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M5, below the top's own layers.
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports.congestion_repair.rpt
check_placement

# HOLD BUFFER SHARE
source [file dirname [info script]]/hold_share.tcl
write_hold_share $reports.hold_buffers.rpt

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so this check can only
# confirm that nothing is found.
check_antennas -report_file $reports.antenna.rpt

# REPORTS
estimate_parasitics -global_routing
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
write_guides $::env(LANE_STAGE_OUT).guide
