source [file dirname [info script]]/load.tcl

read_db $::env(LANE_STAGE_IN).odb
set out $::env(LANE_HANDOFF)

# NETLIST
# Fill and tap cells carry no logic, so the integration netlist leaves them
# out; the power-aware netlist keeps every cell for layout checks.
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] $out/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $out/$::env(DESIGN_NAME).pg.v

# PARASITICS
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(DESIGN_NAME).spef
