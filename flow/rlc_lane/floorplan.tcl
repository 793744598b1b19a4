source [file dirname [info script]]/load.tcl

read_verilog $::env(LANE_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl

# OUTLINE AND MACROS
source $::env(LANE_FLOORPLAN_TCL)
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SCAN FLOPS
# The swap makes new instances, so it comes before the grid's global
# connections reach them.
source [file dirname [info script]]/scan_swap.tcl

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# PINS
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

write_db $::env(LANE_STAGE_OUT).odb
write_def $::env(LANE_STAGE_OUT).def
write_verilog $::env(LANE_STAGE_OUT).v
