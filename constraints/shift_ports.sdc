# functional ports, held by the tester at the scan budget
set core_side {mem_cpl_* slice_id* bist_* err_uncorrectable rst_core_n reg_* rst_cfg_n}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 [get_ports -filter "direction == input" $core_side]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" $core_side]
set_output_delay {*}$outside -max 10.0 [get_ports -filter "direction == output" $core_side]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" $core_side]

foreach bus {fsb0 fsb1} {
    set channels "${bus}_req_* ${bus}_rsp_* ${bus}_dfr_* ${bus}_snp_*"
    set inputs [get_ports -filter "direction == input" "$channels rst_${bus}_n"]
    set outputs [get_ports -filter "direction == output" $channels]

    set outside [at_mean_arrival ${bus}_clk]
    set_input_delay {*}$outside -max 10.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 10.0 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}

# slice_id is a static strap that changes only while the core is held in
# reset (the functional constraints say the same); the tester holds it
# through the shift, so it is bounded like an asynchronous input, within one
# shift period, and needs no hold delay in this mode either
set_max_delay 40.0 -ignore_clock_latency -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]
