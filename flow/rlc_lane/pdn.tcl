# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The M5 straps are the block's supply pins, joined by the top's grid above.
define_pdn_grid -name lane -voltage_domains CORE -pins $::env(PDN_STRAP_LAYER)
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer $::env(PDN_STRAP_LAYER) -width $::env(PDN_STRAP_WIDTH) \
  -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers [list M2 $::env(PDN_STRAP_LAYER)]

# SRAM GRID
# The SRAM supply pins run on M4 across the macro, and the cell grid's
# straps pass over it, so vias alone join them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $::env(STAGING_MACRO) $::env(QUEUE_MACRO)] \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers [list M4 $::env(PDN_STRAP_LAYER)]

pdngen
