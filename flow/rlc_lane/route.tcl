source [file dirname [info script]]/load.tcl

read_db $::env(LANE_STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set reports $::env(LANE_STAGE_OUT)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# READINESS
# Detailed routing starts only from a global route without overflow, which
# the last stage stops on, and from a setup slack not far below zero.
estimate_parasitics -global_routing
set setup [sta::worst_slack_cmd max]
puts "setup slack on global routes: [format %.1f $setup] ps"
if {$setup < -$::env(ROUTE_START_SLACK)} {
  error "route: setup slack [format %.1f $setup] ps is too far from met to route"
}

# DETAILED ROUTE
set_routing_layers -signal $layers -clock $layers
read_guides $::env(LANE_STAGE_IN).guide
detailed_route -output_drc $reports.route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source [file dirname [info script]]/hold_share.tcl
write_hold_share $reports.hold_buffers.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(LANE_STAGE_OUT).odb
write_def $::env(LANE_STAGE_OUT).def

# ROUTED TIMING
drt::check_drc -output_file $reports.drc.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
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
