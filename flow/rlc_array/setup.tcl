set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

# TIMING LIBRARIES
# Synthesis maps to LVT and SLVT. The RVT buffers come for the port driver that the SDC names, and repairs
# leave them out.
set kit $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] {
      read_liberty $lib
    }
  }
}
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $kit/$macro.lib
}
read_liberty $::env(LANE_LIB)
source $platform/liberty_suppressions.tcl
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_* *DFFLQx4_* ICG*}

# SDC
proc read_mode_sdc {} {
  read_sdc $::env(TOP_SDC)
  source $::platform/setRC.tcl
}

# DATABASE
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
