source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
read_db $build/4_scan.odb
read_mode_sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_opt_config -area_per_period $::env(AREA_PER_PERIOD) -close_reachable $::env(CLOSE_REACHABLE)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# SCAN CHAINS
stitch_chains [ord::get_db_block]

save_stage 5_global_place
