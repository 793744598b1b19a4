source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
read_db $build/4_scan.odb
read_mode_sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the gates behind it. Synthesis leaves
# some ports on gates directly (the grant ports, whose paths are the shortest of the budget), so each
# of those gets one here. Ports on registers, lanes or SRAMs alone keep their nets.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
  set logic 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|INV|HB|DFF|SDF|ICG)} [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  if {[$bterm getIoType] eq "OUTPUT" && $loads > 1} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports $name] \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net -buffer_name port_buffer -net_name port_net
  }
  lappend buffered $name
}
puts "port buffers: [llength $buffered] added ([join $buffered {, }])"

set_opt_config -area_per_period $::env(AREA_PER_PERIOD) -close_reachable $::env(CLOSE_REACHABLE)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# SCAN CHAINS
stitch_chains [ord::get_db_block]

save_stage 5_global_place
