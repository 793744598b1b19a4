set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

# TIMING LIBRARIES
# The tree and every stage after it time SS for setup and FF for hold together. Each lane view was
# written in a session of its own corner. The SRAMs have one view, read at both corners.
set kit $platform/lib/NLDM
set lane_views [file dirname $::env(LANE_LIB)]
define_corners slow fast
foreach {corner tag view} {slow SS slow fast FF fast} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $kit/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $kit/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
    read_liberty -corner $corner $kit/$macro.lib
  }
  read_liberty -corner $corner $lane_views/rlc_lane_$view.lib
}
source $platform/liberty_suppressions.tcl
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_* *DFFLQx4_* ICG*}

# SDC
# Port budgets follow the built tree, so every stage reads the SDC with the tree marked built.
proc read_mode_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# DATABASE
# Settings that only the router's own commands can express come from the tool folder, once the design
# is loaded.
proc read_stage {name} {
  read_db $::build/$name.odb
  if {[info exists ::env(PNR_SETTINGS)]} {
    uplevel #0 [list source $::env(PNR_SETTINGS)]
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# REPORTS
proc report_corners {} {
  foreach scene {slow fast} {
    puts "$scene corner"
    report_checks -path_delay max -scene $scene -format slack_only -digits 1
    report_checks -path_delay min -scene $scene -format slack_only -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Hold repair names its buffers hold*. Macros, taps and fill are left out of the cell area.
proc write_cell_figures {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set text [format "cells %d\ncell_area_um2 %.1f\nhold_buffers %d\nhold_area_um2 %.1f\nhold_share_pct %.2f" \
    $cells $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  set out [open $file w]
  puts $out $text
  close $out
  puts $text
}
