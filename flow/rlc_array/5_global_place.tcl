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

# Returns the ports buffered, each with its new buffer.
proc buffer_logic_ports {} {
  set buffered {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$net getSigType] ne "SIGNAL" || $name in $::clock_ports} continue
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
    set before [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {[$bterm getIoType] eq "OUTPUT" && $loads > 1} {
      insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports $name] \
        -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net -buffer_name port_buffer -net_name port_net
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getName] ni $before} {
        set buffer [[$iterm getInst] getName]
      }
    }
    dict set buffered $name $buffer
  }
  return $buffered
}

set buffered [buffer_logic_ports]
puts "port buffers: [dict size $buffered] added ([join [dict keys $buffered] {, }])"

set_opt_config -area_per_period $::env(AREA_PER_PERIOD) -close_reachable $::env(CLOSE_REACHABLE)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Timing-driven placement takes the buffer off a port now and then (sdu_tvalid in T12). Such a port gets
# it back, under dont_touch so that the repairs keep it. The other port buffers stay free, because
# holding them all missed setup on the grant ports by 11 ps (T13).
set restored [buffer_logic_ports]
dict for {name buffer} $restored {
  if {$buffer eq ""} {
    error "port buffers: no new buffer found on $name"
  }
  set_dont_touch [get_cells $buffer]
}
puts "port buffers: [dict size $restored] restored after placement ([join [dict keys $restored] {, }])"

# SCAN CHAINS
stitch_chains [ord::get_db_block]

save_stage 5_global_place
