source [file dirname [info script]]/load.tcl

read_db $::env(LANE_STAGE_IN).odb
set design $::env(DESIGN_NAME)
set corner $::env(LANE_CORNER)
set out $::env(LANE_HANDOFF)
set work $::env(VIEWS_WORK)
file mkdir $work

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
  write_verilog -remove_cells $empty $out/$design.v
  write_verilog -include_pwr_gnd $out/$design.pg.v
}

# PARASITICS
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# CONSTRAINTS
# The top drives the lane's pins with its own cells, so the views leave out
# the SDC's driving cells, which would count twice in every arc.
set original [open $::env(LANE_SDC)]
set trimmed [open $work/${design}_$corner.sdc w]
foreach line [split [read $original] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $trimmed $line
  }
}
close $original
close $trimmed
set ::clock_tree_built 1
read_sdc $work/${design}_$corner.sdc
set_propagated_clock [all_clocks]

# The SDC's port loads count only once the parasitics are read after them.
read_spef $out/${design}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "handoff: $design $corner"
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1
