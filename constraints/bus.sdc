foreach bus {fsb0 fsb1} {
    set channels "${bus}_req_* ${bus}_rsp_* ${bus}_dfr_* ${bus}_snp_*"
    set inputs [get_ports -filter "direction == input" "$channels rst_${bus}_n"]
    set outputs [get_ports -filter "direction == output" $channels]

    set outside [at_mean_arrival ${bus}_clk]
    set_input_delay {*}$outside -max 3.8 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 3.4 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
