set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.2 [get_ports mem_cpl_*]
set_input_delay {*}$outside -min 0.0 [get_ports mem_cpl_*]
