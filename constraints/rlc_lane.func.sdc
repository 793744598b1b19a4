set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# CLOCK CROSSINGS
# PDU_COUNT reaches ring_clk by a four-phase handshake: request and
# acknowledge each pass a two-flop synchronizer, and the held count is
# sampled two ring_clk edges after its request.
# Held count and request into ring_clk, bounded to one clk period so that
# the count settles well before the synchronized request is seen.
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
# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
# Every lane port faces a spine cell across a channel of at most 12 um.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK INTERFACES
set outside [at_mean_arrival clk]

# reservations, pieces and answers, launched by spine flops
set spine_inputs [get_ports {resv_* head_pop job_* rd_valid link_rsp_*}]
set_input_delay {*}$outside -max 550 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# read data from the second crossbar stage at the lane edge
set_input_delay {*}$outside -max 450 [get_ports rd_data*]
set_input_delay {*}$outside -min 0 [get_ports rd_data*]

# ready answers are combinational in the spine from the lane's own request
set_input_delay {*}$outside -max 700 [get_ports {rd_req_ready link_req_ready}]
set_input_delay {*}$outside -min 0 [get_ports {rd_req_ready link_req_ready}]

set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# outputs sampled by spine flops
set head_outputs [get_ports {head_valid head_bearer* head_carrier* head_len* head_budget* head_num* head_age* retire}]
set_output_delay {*}$outside -max 550 $head_outputs
set_output_delay {*}$outside -min 0 $head_outputs

# outputs that the spine answers combinationally
set spine_answered [get_ports {rd_req_valid rd_req_block* rd_req_beat* link_req_valid link_req_block*}]
set_output_delay {*}$outside -max 750 $spine_answered
set_output_delay {*}$outside -min 0 $spine_answered

# output port toward the die edge
set_input_delay {*}$outside -max 500 [get_ports pdu_ready]
set_input_delay {*}$outside -min 0 [get_ports pdu_ready]
set pdu_outputs [get_ports {pdu_valid pdu_data* pdu_be* pdu_first pdu_last pdu_eog pdu_carrier* pdu_pad*}]
set_output_delay {*}$outside -max 450 $pdu_outputs
set_output_delay {*}$outside -min 0 $pdu_outputs

# The chains idle in this mode, so their ports take the budgets of the other
# ports on their clock rather than stay untimed.
set_input_delay {*}$outside -max 550 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1]}]

# RING_CLK INTERFACES
# Ring nodes pass words from flop to flop, so half the ring period lies on
# each side of a lane pin and two lanes next to each other fit one period.
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 2500 [get_ports {ring_in* ring_rst_n}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in* ring_rst_n}]
set_output_delay {*}$ring_side -max 2500 [get_ports ring_out*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out*]
set_input_delay {*}$ring_side -max 2500 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_side -max 2500 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[2]}]
