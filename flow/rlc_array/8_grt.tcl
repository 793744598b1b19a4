source [file dirname [info script]]/corners.tcl
read_stage 7_cts
read_mode_sdc

set block [ord::get_db_block]
set reports $build/reports/8_grt
file mkdir $reports
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LANE HALO
# Top wires keep a track's pitch from every lane on M1 to M5, by an obstruction ring just outside its
# outline. On an edge that carries pins of a layer, that layer's ring leaves the pins' span open so the
# router can reach them straight across the edge.
set tech [ord::get_db_tech]
set halo_layers {M1 M2 M3 M4 M5}
set rings 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "rlc_lane"} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  # Pin spans by edge and layer, in the placed lane's coordinates
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        set pin [$iterm getBBox]
        lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] px0 py0 px1 py1
        if {$px0 <= $x0} {set edge west} elseif {$px1 >= $x1} {set edge east} \
          elseif {$py0 <= $y0} {set edge south} elseif {$py1 >= $y1} {set edge north} else continue
        set low [expr {$edge in {west east} ? $py0 : $px0}]
        set high [expr {$edge in {west east} ? $py1 : $px1}]
        set key $edge/$layer
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] old_low old_high
          set low [expr {min($low, $old_low)}]
          set high [expr {max($high, $old_high)}]
        }
        dict set spans $key [list $low $high]
      }
    }
  }
  foreach layer_name $halo_layers {
    set layer [$tech findLayer $layer_name]
    set width [$layer getPitch]
    set sides [list \
      west [list [expr {$x0 - $width}] [expr {$y0 - $width}] $x0 [expr {$y1 + $width}]] \
      east [list $x1 [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]] \
      south [list $x0 [expr {$y0 - $width}] $x1 $y0] \
      north [list $x0 $y1 $x1 [expr {$y1 + $width}]]]
    foreach {edge rect} $sides {
      lassign $rect rx0 ry0 rx1 ry1
      set pieces [list $rect]
      if {[dict exists $spans $edge/$layer_name]} {
        # Open the pins' span, widened by four pitches at each end. With one pitch the router could not
        # keep the line-end spacing to the ring at the end pins, and reached them from the layer above,
        # across the lane's own obstruction.
        lassign [dict get $spans $edge/$layer_name] low high
        set low [expr {$low - 4 * $width}]
        set high [expr {$high + 4 * $width}]
        if {$edge in {west east}} {
          set pieces [list [list $rx0 $ry0 $rx1 $low] [list $rx0 $high $rx1 $ry1]]
        } else {
          set pieces [list [list $rx0 $ry0 $low $ry1] [list $high $ry0 $rx1 $ry1]]
        }
      }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 <= $px0 || $py1 <= $py0} continue
        odb::dbObstruction_create $block $layer $px0 $py0 $px1 $py1
        incr rings
      }
    }
  }
}
puts "lane halo: $rings obstructions on [join $halo_layers {, }]"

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
# scan_en is a constant in the functional mode, which hides the slew of its tree from design repair, so
# its case is lifted for the repair. With it in place, net214 of T20 kept a BUFx2 for 24 loads over
# 170 um and missed the slew limit at sign-off.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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
