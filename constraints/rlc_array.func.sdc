# UNITS ps and fF, as in the ASAP7 Liberty

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# grants
set grant_inputs [get_ports {grant*_valid grant*_data*}]
set_input_delay {*}$outside -max 650 $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs
set_output_delay {*}$outside -max 650 [get_ports grant*_ready]
set_output_delay {*}$outside -min 0 [get_ports grant*_ready]

# ingress
set sdu_inputs [get_ports {sdu_tvalid sdu_tdata* sdu_tkeep* sdu_tlast sdu_tuser*}]
set_input_delay {*}$outside -max 450 $sdu_inputs
set_input_delay {*}$outside -min 0 $sdu_inputs
set_output_delay {*}$outside -max 400 [get_ports sdu_tready]
set_output_delay {*}$outside -min 0 [get_ports sdu_tready]

# lane outputs
set pdu_outputs [get_ports {pdu*_valid pdu*_data* pdu*_be* pdu*_first pdu*_last pdu*_eog pdu*_carrier* pdu*_pad*}]
set_input_delay {*}$outside -max 450 [get_ports pdu*_ready]
set_input_delay {*}$outside -min 0 [get_ports pdu*_ready]
set_output_delay {*}$outside -max 400 $pdu_outputs
set_output_delay {*}$outside -min 0 $pdu_outputs

# configuration ring
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# scan
# The chains carry no data in functional mode. Half a core cycle keeps their pin wires short, and the
# ring clock's chains (chain 2 of each lane and spine chain 15) count from the ring clock.
set ring_chains {2 5 8 11 15}
for {set chain 0} {$chain < 16} {incr chain} {
  set arrival $outside
  if {$chain in $ring_chains} {
    set arrival $ring_outside
  }
  set_input_delay {*}$arrival -max 500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max 500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# The timer does not follow a clear pin on to its flop's output. It reaches the ready ports instead through
# the test-mode bypass of each synchronizer, an OA222 whose redundant term still passes the pin with
# test_mode at 0. Through that term the pins would also reach every synchronously reset flop and the lane
# reset pins, so the reset exceptions name their ends.
set reset_ends [concat [get_pins {u_core_reset.stage*/RESETN u_ring_reset.stage*/RESETN}] \
  [get_ports {grant*_ready sdu_tready}]]
# Both resets are asynchronous at the pins and reach their synchronizers' clear pins, and the core reset's
# assertion clears the grant ready ports and sdu_tready at once. One core cycle bounds each of these paths.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_ends
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_ends

# The core reset's release reaches the grant ready ports through one gate,
# but ready is still low from its own flop in that cycle, so the release
# cannot change a port (asserted in grant_in). Its assertion is asynchronous
# and bounded by the pin's delay above.
set_false_path -from [get_cells {u_core_reset.stage2*}] -to [get_ports grant*_ready]

# CLOCK CROSSINGS
# Configuration commands cross from the ring by a request and acknowledge through two-flop synchronizers,
# with the data held until the acknowledge returns. One core cycle bounds the skew between held data and
# its request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound holds for the acknowledge and read data coming back.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Nor in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
