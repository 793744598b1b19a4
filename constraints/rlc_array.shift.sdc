# UNITS ps and fF, as in the ASAP7 Liberty

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift holds scan enable and test mode high, and both resets released, so the chains only shift.
set_case_analysis 1 [get_ports {scan_en test_mode rst_n ring_rst_n}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_2048x39}]

# PORT TIMING
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Chain 2 of every lane and spine chain 15 shift on ring_clk.
set ring_chains {2 5 8 11 15}
set ring_scan_in [get_ports [lmap chain $ring_chains {string cat "scan_in\[$chain\]"}]]
set ring_scan_out [get_ports [lmap chain $ring_chains {string cat "scan_out\[$chain\]"}]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain in $ring_chains} continue
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# core inputs
set core_inputs [get_ports [concat {grant*_valid grant*_data* sdu_tvalid sdu_tdata* sdu_tkeep* sdu_tlast sdu_tuser* pdu*_ready} $core_scan_in]]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# core outputs
set core_outputs [get_ports [concat {grant*_ready sdu_tready pdu*_valid pdu*_data* pdu*_be* pdu*_first pdu*_last pdu*_eog pdu*_carrier* pdu*_pad*} $core_scan_out]]
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ring and ring chains
set ring_inputs [concat [get_ports ring_in*] $ring_scan_in]
set ring_outputs [concat [get_ports ring_out*] $ring_scan_out]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CLOCK CROSSINGS
# The tester runs both clocks at 10 ns without a fixed phase, and no chain crosses between them. Paths that
# do cross are the functional handshake, which only matters in capture, so one shift cycle bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Nor in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
