source [file dirname [info script]]/load.tcl

read_db $::env(LANE_STAGE_IN).odb

# The top drives the lane's pins with its own cells, so the views leave out
# the SDC's driving cells, which would count twice in every arc.
set original [open $::env(LANE_SDC)]
set trimmed [open $::env(LANE_VIEWS)/constraints.sdc w]
foreach line [split [read $original] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $trimmed $line
  }
}
close $original
close $trimmed

# A routed lane is timed on its tree and extracted wires, a placed one on
# ideal clocks and estimates.
set routed [expr {[info exists ::env(LANE_VIEW_ROUTED)] && $::env(LANE_VIEW_ROUTED)}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(LANE_VIEWS)/constraints.sdc
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# One corner a session, so that no view takes another corner's delays.
set role $::env(LANE_VIEW_ROLE)
# The abstract obstructs every occupied layer over the whole outline. The
# core stands back from the outline, so no drawn shape reaches past it and
# the top's router and sign-off can read this one file as it is.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/$::env(DESIGN_NAME).lef
}
write_timing_model -library_name $::env(DESIGN_NAME)_$role $::env(LANE_VIEWS)/$::env(DESIGN_NAME)_$role.lib
