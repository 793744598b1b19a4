source [file dirname [info script]]/setup.tcl
read_db $build/5_global_place.odb
read_mode_sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_failing_paths -format tsv -file $reports/6_failing.tsv -slack_max 0

save_stage 6_detail_place
