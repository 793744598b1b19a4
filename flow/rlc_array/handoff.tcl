set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set out $::env(TOP_HANDOFF)
set_thread_count $::env(THREADS)

# LIBRARIES OF ONE CORNER
# One corner a session, so that no view takes another corner's delays.
set corner $::env(TOP_CORNER)
set role [dict get {SS slow FF fast TT typical} $corner]
set kit $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] {
      read_liberty $lib
    }
  }
}
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $kit/$macro.lib
}
read_liberty [file dirname $::env(LANE_LIB)]/rlc_lane_$role.lib
read_db $build/10_eco.odb

# CONSTRAINTS
# The chip drives the ports with its own cells, so the views leave out the driving cells, which would
# count twice in every arc.
set original [open constraints/rlc_array.func.sdc]
set trimmed [open $out/constraints.sdc w]
foreach line [split [read $original] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $trimmed $line
  }
}
close $original
close $trimmed
set ::clock_tree_built 1
read_sdc $out/constraints.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# VIEWS
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rlc_array.lef
  write_verilog -remove_cells [list {*}$::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] \
    $out/rlc_array.v
  write_verilog -include_pwr_gnd $out/rlc_array.pg.v
  write_spef $out/rlc_array.spef
}
write_timing_model -library_name rlc_array_$role $out/rlc_array_$role.lib
