-f tb/rlc_array_tb.f
tb/reset_x_tb.sv
