source [file dirname [info script]]/setup.tcl
read_db $build/2_pins.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 as in the lanes, and the top grid on M8 and M9. M6 and M7 stay free for
# signals and the clock trunk.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 1.5
set top_strap_width 1.6
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The cut pitches keep the stacked vias within the V6 and V8 spacing rules. Where an M5 strap meets a
# 1.6 um M8 strap, the stack's M6 and M7 pads are as tall as its via arrays. M6 runs across and may be at
# most 0.64 um tall, and a full stack holds 20 cuts of V6 under 21 of V7, which leaves the outer V7 cuts
# without M7 around them. Eight rows keep the M6 pad at 0.60 um and give V6 and V7 the same rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' supply pins are M4 rails across the macro, joined by M5 straps over it.
define_pdn_grid -macro -name sram -cells {fakeram.*} -halo $::env(PDN_MACRO_HALO) -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)

# LANE GRID
# Each lane brings its own M5 straps as pins, which the top's M8 straps meet from above.
define_pdn_grid -macro -name lanes -cells {rlc_lane} -halo $::env(PDN_MACRO_HALO) -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)

pdngen

# SHORT STACKS
# Where an M8 strap only overlaps the end of an SRAM grid strap, the stack gets one V7 row more than V6
# rows, and the outer V7 cuts stand outside the M7 pad. Those few stacks, on less than the M8 strap's
# width, are dropped, as the full crossings of the same straps carry the current.
proc cut_rows {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    return 0
  }
  [$via getViaParams] getNumCutRows
}

# The vias of one stack share their x, and their arrays overlap in y. pdngen also fills the stack's M6
# and M7 between arrays with short wires of the same x.
proc stack_boxes {net} {
  set columns {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        dict lappend columns [lindex [$box getViaXY] 0] $box
      } elseif {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
        dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $box
      }
    }
  }
  return $columns
}

proc overlaps {one other} {
  expr {[$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]}
}

proc bottom_layer {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  [[$box getBlockVia] getBottomLayer] getName
}

# A short stack is named by its V7 array's x and y. A box handle goes stale once another box of its wire
# is destroyed, so the wires are read again after each removal.
proc short_stacks {net} {
  set short {}
  dict for {x boxes} [stack_boxes $net] {
    foreach upper $boxes {
      if {![$upper isVia] || [bottom_layer $upper] ne "M7"} continue
      foreach lower $boxes {
        if {[$lower isVia] && [bottom_layer $lower] eq "M6" && [overlaps $upper $lower] &&
            [cut_rows $upper] > [cut_rows $lower] && [$upper getDY] < $::full_overlap} {
          lappend short [$upper getViaXY]
        }
      }
    }
  }
  return $short
}

set full_overlap [expr {round($top_strap_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
set dropped 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach point [short_stacks $net] {
    lassign $point x y
    while {1} {
      set doomed ""
      set columns [stack_boxes $net]
      foreach box [expr {[dict exists $columns $x] ? [dict get $columns $x] : {}}] {
        if {[bottom_layer $box] in {M5 M6 M7} && [$box yMin] <= $y && $y <= [$box yMax]} {
          set doomed $box
          break
        }
      }
      if {$doomed eq ""} break
      odb::dbSBox_destroy $doomed
    }
    incr dropped
  }
}
puts "pdn: $dropped M5 to M8 stacks with more V7 than V6 rows dropped"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
