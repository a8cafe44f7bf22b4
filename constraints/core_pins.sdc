set outside [at_mean_arrival core_clk]

# sram bist
set_input_delay {*}$outside -max 4.2 [get_ports {bist_en bist_sel* bist_we bist_re bist_addr* bist_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_en bist_sel* bist_we bist_re bist_addr* bist_wdata*}]
set_output_delay {*}$outside -max 4.2 [get_ports bist_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports bist_rdata*]

# error and core reset
set_output_delay {*}$outside -max 4.2 [get_ports err_uncorrectable]
set_output_delay {*}$outside -min 0.0 [get_ports err_uncorrectable]
set_input_delay {*}$outside -max 4.2 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# slice strap
set_input_delay {*}$outside -max 4.2 [get_ports slice_id*]
set_input_delay {*}$outside -min 0.0 [get_ports slice_id*]
# slice_id is a static strap that changes only while the core is held in
# reset, so it is bounded like an asynchronous input
set_max_delay 8.47 -ignore_clock_latency -from [get_ports slice_id*]
# a static strap needs no hold delay
set_false_path -hold -from [get_ports slice_id*]

# scan ports, idle in this mode
set_input_delay {*}$outside -max 4.2 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4.2 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
