source [file dirname [info script]]/corners.tcl
read_stage 8_grt
read_mode_sdc

set block [ord::get_db_block]
set reports $build/reports/9_route
file mkdir $reports
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# READINESS
# Detailed routing starts only from a setup slack on global routes not far below zero.
estimate_parasitics -global_routing
set setup [worst_slack -max]
puts "setup slack on global routes: [format %.1f $setup] ps"
if {$setup < -$::env(ROUTE_START_SLACK)} {
  error "route: setup slack [format %.1f $setup] ps is too far from met to route"
}

# DETAILED ROUTE
set htree_nets {}
foreach net [$block getNets] {
  if {[string match htree_*_clk [$net getName]]} {
    lappend htree_nets [$net getName]
  }
}
route_nets_on_layers $htree_nets $::env(HTREE_LAYERS)
set_routing_layers -signal $layers -clock $layers
read_guides $build/8_grt.guide
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_cell_figures $reports/cells.rpt

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 9_route
file mkdir $build/final
write_db $build/final/rlc_array.odb
write_def $build/final/rlc_array.def
write_verilog $build/final/rlc_array.v

# ROUTED CHECKS
drt::check_drc -output_file $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt
