set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {reg_req reg_we reg_addr* reg_wdata* rst_cfg_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata* rst_cfg_n}]
set_output_delay {*}$outside -max 20.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# handshake crossing
# reg_req and the acknowledge pass two-flop synchronizers, and the address and
# data are held while they cross, so each crossing path must settle within one
# core_clk period and has no hold requirement
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the acknowledge passes a two-flop synchronizer in cfg_clk and the read data
# is held while it crosses, so the way back is bounded in the same way
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# cfg_clk is asynchronous, so a hold check across the handshake has no meaning
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# cfg_clk is asynchronous, so a hold check across the handshake has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# register-port reset into the core
# rst_cfg_n also passes a two-flop synchronizer in core_clk, which holds the
# handshake while the port is in reset. Its budget in cfg_clk is kept and the
# wire to the first flop is bounded by one core_clk period, as the handshake is.
set_max_delay 28.47 -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_clocks core_clk]
