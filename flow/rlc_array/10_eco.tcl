source [file dirname [info script]]/corners.tcl
read_stage 9_route
read_mode_sdc

set block [ord::get_db_block]
set reports $build/reports/10_eco
file mkdir $reports
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORTS WITHOUT A BUFFER
# Repairs after placement can turn a port's buffer into a gate (grant2_valid and grant3_valid in T14), and
# a port that reaches only lane pins keeps its net up to here. Sign-off counts a lane pin and the reset pin
# of a flop (ring_rst_n into its synchronizer in T20) as logic, and the path from such a port to the lane is
# the shortest of the hold budget, so each of these ports gets a buffer on the routed layout.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$net getSigType] ne "SIGNAL" || $name in $clock_ports || [$bterm getIoType] ne "INPUT"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB|DFFH|DFFL|SDF|ICG)} [$master getName]]} {
      lappend bare $name
      break
    }
  }
}
puts "eco: [llength $bare] input ports without a buffer ([join $bare {, }])"

# BUFFERS
# Unchanged cells are locked while the new buffers are legalized, so only the new ones move.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set_routing_layers -signal $layers -clock $layers
global_route -start_incremental
set touched {}
foreach name $bare {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$bterm getNet] -location $location \
    -buffer_name eco_port_buffer -net_name eco_port_net
  lappend touched $name
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

# Each port's net now ends at its buffer and loses its old wire. The buffer's new net is unrouted.
foreach name $touched {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $layers -clock $layers
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_cell_figures $reports/cells.rpt

save_stage 10_eco
write_db $build/final/rlc_array.odb
write_def $build/final/rlc_array.def
write_verilog $build/final/rlc_array.v

# ROUTED CHECKS
drt::check_drc -output_file $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt
estimate_parasitics -global_routing
report_corners
