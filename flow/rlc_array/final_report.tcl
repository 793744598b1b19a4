source [file dirname [info script]]/corners.tcl
read_stage 10_eco

# EXTRACTION
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# CONSTRAINTS OF THE MODE
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/rlc_array.$mode.sdc
set_propagated_clock [all_clocks]

# REPORTS
set reports $build/reports/final_$mode
file mkdir $reports
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/max_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 20 -digits 1 > $reports/min_$scene.rpt
}
report_clock_skew -digits 1 > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "mode $mode"
report_corners
foreach scene {slow fast} {
  foreach side {max min} {
    puts [format "final %s %s %s wns %.1f tns %.1f" $mode $scene $side \
      [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
  }
}
