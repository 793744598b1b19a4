source [file dirname [info script]]/corners.tcl
read_stage 10_eco
read_mode_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports/11_fix
file mkdir $reports
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CONE PATCH
# The fixed RTL's netlist gives the new fan-in cones of the registers whose next state changed. Nets of
# the routed layout that carry the same function are kept, and the rest of each cone is built from new
# cells.
write_verilog $reports/routed_before.v
set lefs [list $::env(LANE_LEF)]
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
    fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
  lappend lefs $platform/lef/$lef.lef
}
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    if {[regexp {_(AO|INVBUF|OA|SIMPLE|SEQ)_} $lib]} {
      lappend libs $lib
    }
  }
}
set patch $reports/patch.txt
exec >@stdout 2>@stderr python3 [file dirname [info script]]/../eco_cones.py \
  --old $::env(LAYOUT_NETLIST) --new $::env(FIX_NETLIST) --routed $reports/routed_before.v \
  {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] {*}[concat {*}[lmap lib $libs {list --lib $lib}]] \
  --patch $patch --loose-names

# EDITS
remove_fillers
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $layers -clock $layers
global_route -start_incremental

set added {}
set removed 0
set renamed {}
set touched [dict create]
set file [open $patch]
foreach line [split [read $file] "\n"] {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      lassign $words - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach {pin net} [lrange $words 3 end] {
        [$inst findITerm $pin] connect [$block findNet $net]
        dict set touched $net 1
      }
      lappend added $inst
    }
    connect {
      lassign $words - name pin net
      set iterm [[$block findInst $name] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect [$block findNet $net]
      dict set touched $net 1
    }
    rename {
      # The database keeps the brackets of a register's name escaped, as the DEF shows them.
      lassign $words - name new_name
      set new_name [string map [list "\[" "\\\[" "\]" "\\\]"] $new_name]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![$inst rename $new_name]} {
        error "fix: $name cannot be renamed $new_name"
      }
      set type [[$inst getMaster] getName]
      dict unset original $name
      dict set original $new_name $type
      lappend renamed $new_name
    }
    remove {
      set inst [$block findInst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
close $file

# Nets left without a pin go with the cells that drove them.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# PLACEMENT
# Each new cell starts at the centre of the placed cells it connects to, the new cells that are already
# placed among them, so a chain of new cells is laid out from its ends inward.
proc pin_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $placed $peer]} continue
      set box [$peer getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {$xs eq ""} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Unchanged cells are locked while the new ones are legalized, so only the new ones move.
set fixed {}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
    dict set placed $inst 1
  }
}
set waiting $added
while {$waiting ne ""} {
  set next {}
  set located {}
  foreach inst $waiting {
    set centre [pin_centre $inst $placed]
    if {$centre eq ""} {
      lappend next $inst
    } else {
      lappend located $inst $centre
    }
  }
  if {$located eq ""} {
    error "fix: [llength $next] new cells reach no placed cell"
  }
  foreach {inst centre} $located {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  set waiting $next
}

# TIMING OF THE NEW CELLS
# The new cells come as synthesis sized them, before any buffering, and their cones missed setup by
# 363 ps in the first ECO run. They are sized and buffered here with every other cell and net held.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  set new 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $original [[$iterm getInst] getName]]} {
      set new 1
    }
  }
  if {!$new && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
report_corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

# Repair may rebuild new cones, so the new cells are counted again, and no held cell may have changed.
set added {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    lappend added $inst
  } elseif {[dict get $original $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {$changed > 0} {
  error "fix: repair changed $changed cells outside the new cones"
}
puts "fix: [llength $added] new cells after repair, [llength $renamed] registers renamed"
detailed_placement
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTE
# Every net of a new cell and every net whose pins changed is routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend rerouted $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $layers -clock $layers
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
puts "fix: [llength $added] cells added, $removed removed, [llength $rerouted] nets rerouted"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_cell_figures $reports/cells.rpt

save_stage 11_fix
file mkdir $build/final
write_db $build/final/rlc_array.odb
write_def $build/final/rlc_array.def
write_verilog $build/final/rlc_array.v

# ROUTED CHECKS
drt::check_drc -output_file $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt
estimate_parasitics -global_routing
report_corners
