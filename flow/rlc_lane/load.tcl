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

# The slow corner unless a view of another corner is being written.
set corner SS
if {[info exists ::env(LANE_CORNER)]} {
  set corner $::env(LANE_CORNER)
}
foreach vt {LVT SLVT} {
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
}
foreach macro [list $::env(STAGING_MACRO) $::env(QUEUE_MACRO)] {
  read_liberty $kit_lib/$macro.lib
}
