source [file dirname [info script]]/corners.tcl
read_stage 7_cts
read_mode_sdc

set block [ord::get_db_block]
set reports $build/reports/8_grt
file mkdir $reports
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LANE EDGES
# The lanes are read from an abstract whose obstructions stop at the outline, so that the router can reach
# their south-edge pins on M5. The lane's own rails and grid via pads reach up to 0.017 um past that
# outline on M1 to M4, and each of these shapes becomes a routing obstruction here, turned with its lane.
set dbu [$block getDbUnitsPerMicron]
set edge_shapes {}
set edges [open $::env(LANE_EDGES)]
foreach line [split [string trim [read $edges]] "\n"] {
  lappend edge_shapes $line
}
close $edges
set obstructions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlc_lane"} continue
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach shape $edge_shapes {
    lassign $shape layer x0 y0 x1 y1
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    if {$orient ni {R0 MY MX R180}} {
      error "lane edges: [$inst getName] stands at $orient"
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
    incr obstructions
  }
}
puts "lane edges: $obstructions obstructions from [llength $edge_shapes] shapes a lane"

# H-TREE LAYERS
set htree_nets {}
foreach net [$block getNets] {
  if {[string match htree_*_clk [$net getName]]} {
    lappend htree_nets [$net getName]
  }
}
route_nets_on_layers $htree_nets $::env(HTREE_LAYERS)

# GLOBAL ROUTE
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $::env(ROUTING_ITERATIONS) -verbose

# ANTENNAS
# ASAP7's technology LEF has no antenna rules and the kit no diode, so the check can only confirm that
# nothing is found. A violation found here is cured by bridges.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antennas: $antennas violations on global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
  puts "antennas: [check_antennas -report_file $reports/antenna_repair.rpt] violations after repair"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $reports/skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/max.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_corners
write_cell_figures $reports/cells.rpt

save_stage 8_grt
write_guides $build/8_grt.guide
