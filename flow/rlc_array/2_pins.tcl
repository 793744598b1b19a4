source [file dirname [info script]]/setup.tcl
read_db $build/1_floorplan.odb
read_mode_sdc

source $build/pins_plan.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 2_pins
