source [file dirname [info script]]/setup.tcl
read_db $build/5_global_place.odb
read_mode_sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
# Timing repair can leave a long net behind a weak block pin (the lanes' scan outputs), so limits are
# checked once more.
repair_design
detailed_placement
improve_placement
check_placement

save_stage 6_detail_place
