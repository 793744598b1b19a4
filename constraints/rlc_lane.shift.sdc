set_units -time ps -capacitance fF

# CLOCKS
# The tester runs both clocks at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# CLOCK CROSSINGS
# PDU_COUNT reaches ring_clk by a four-phase handshake: request and
# acknowledge each pass a two-flop synchronizer, and the held count is
# sampled two ring_clk edges after its request.
# Held count and request into ring_clk, bounded to the functional clk period
# as in the functional mode. While the chains shift, only the request reaches
# its synchronizer, because the count flops take their scan input.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
# Acknowledge back into its clk synchronizer, bounded alike.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are unrelated, so no hold check applies across them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so no hold check applies across them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The staging buffers and the grant queue have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]

# MODE
# Chains shift with clock gates open, and both resets stay released so that
# no flop is cleared in the middle of a shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK PORTS
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {resv_* head_pop job_* rd_valid rd_data* rd_req_ready link_req_ready link_rsp_* pdu_ready scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set clk_outputs [get_ports {head_valid head_bearer* head_carrier* head_len* head_budget* head_num* head_age* retire rd_req_valid rd_req_block* rd_req_beat* link_req_valid link_req_block* pdu_valid pdu_data* pdu_be* pdu_first pdu_last pdu_eog pdu_carrier* pdu_pad* scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# RING_CLK PORTS
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 3000 [get_ports {ring_in* scan_in[2]}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in* scan_in[2]}]
set_output_delay {*}$ring_side -max 3000 [get_ports {ring_out* scan_out[2]}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out* scan_out[2]}]
