set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TOP_HANDOFF)
set work $::env(VIEWS_WORK)
set corner $::env(TOP_CORNER)
set_thread_count $::env(THREADS)
file mkdir $work

# LIBRARIES OF ONE CORNER
# One corner a session, so that no view takes another corner's delays. The
# lanes are read by the hand-off view of the same corner.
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
read_liberty $::env(LANE_HANDOFF)/rlc_lane_$corner.lib
source $platform/liberty_suppressions.tcl
read_db $::env(TOP_DB)

# NETLISTS
# The integration netlist leaves out every cell that carries no logic (fill,
# decap and taps); the power-aware one keeps every cell for layout checks.
if {$corner eq "SS"} {
  set empty {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend empty [$master getName]
      }
    }
  }
  write_verilog -remove_cells $empty $out/rlc_array.v
  write_verilog -include_pwr_gnd $out/rlc_array.pg.v
  write_abstract_lef -bloat_occupied_layers $out/rlc_array.lef
}

# PARASITICS
# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rlc_array_$corner.spef
read_spef $out/rlc_array_$corner.spef

# CONSTRAINTS
# The chip drives the ports with its own cells, so the views leave out the
# driving cells, which would count twice in every arc.
set original [open constraints/rlc_array.func.sdc]
set trimmed [open $work/rlc_array_$corner.sdc w]
foreach line [split [read $original] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $trimmed $line
  }
}
close $original
close $trimmed
set ::clock_tree_built 1
read_sdc $work/rlc_array_$corner.sdc
set_propagated_clock [all_clocks]

# The SDC's port loads count only once the parasitics are read after them.
read_spef $out/rlc_array_$corner.spef

# TIMING VIEW
write_timing_model -library_name rlc_array_$corner $out/rlc_array_$corner.lib
puts "handoff: rlc_array $corner"
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1
