set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib $platform/lib/NLDM
set_thread_count $::env(LANE_THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro [list $::env(STAGING_MACRO) $::env(QUEUE_MACRO)] {
  read_lef $platform/lef/$macro.lef
}

# The slow corner alone, a view's own corner (LANE_CORNER), or the slow and
# fast corners together for the repairs after the tree (LANE_CORNERS).
proc read_corner_libs {corner args} {
  global kit_lib
  foreach vt {LVT SLVT} {
    read_liberty {*}$args $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$args [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
  }
  foreach macro [list $::env(STAGING_MACRO) $::env(QUEUE_MACRO)] {
    read_liberty {*}$args $kit_lib/$macro.lib
  }
}

if {[info exists ::env(LANE_CORNERS)]} {
  define_corners slow fast
  read_corner_libs SS -corner slow
  read_corner_libs FF -corner fast
} elseif {[info exists ::env(LANE_CORNER)]} {
  read_corner_libs $::env(LANE_CORNER)
} else {
  read_corner_libs SS
}
