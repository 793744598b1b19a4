source [file dirname [info script]]/setup.tcl
read_db $build/2_pins.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 as in the lanes, and the top grid on M8 and M9. M6 and M7 stay free for
# signals and the clock trunk.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The cut pitches keep the stacked vias within the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' supply pins are M4 rails across the macro, joined by M5 straps over it.
define_pdn_grid -macro -name sram -cells {fakeram.*} -halo $::env(PDN_MACRO_HALO) -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

# LANE GRID
# Each lane brings its own M5 straps as pins, which the top's M8 straps meet from above.
define_pdn_grid -macro -name lanes -cells {rlc_lane} -halo $::env(PDN_MACRO_HALO) -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
