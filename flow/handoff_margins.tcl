source flow/common.tcl
set corner $::env(HANDOFF_CORNER)

set cells [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$macros.lib
}
read_db $flow/final.odb

# The corner's hand-off SDC without the port delays and loads, which
# write_timing_model sets aside too, and without the derates, which are
# read later. The input drives stay because the model is written behind them.
set file [open $flow/handoff/khovsgol_sf_func_$corner.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^set_(input_delay|output_delay|load|timing_derate) } $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {$dropped == 0} {
    utl::error FLW 110 "$flow/handoff/khovsgol_sf_func_$corner.sdc has no port delays"
}
set sdc $flow/handoff_margins_$corner.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file

read_spef $flow/final.$corner.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $flow/final.$corner.spef

# Every input is launched by one ideal clock, as write_timing_model does with
# its default arrival. Its 10 ps period divides every clock period, so that
# each pair of clocks has a common period.
create_clock -name model_inputs -period 0.01
set inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        set_input_delay 0 -clock model_inputs $port
        lappend inputs $port
    }
}

# A check's margin as write_timing_model counts it: the worst over the
# registers of each clock edge, against the clock pin. The clock's source
# latency is left out because the chip adds its own at the pin.
proc write_margins {label} {
    # a path end lasts only until the next search, so the clock pins are read first
    find_timing_paths -path_delay max
    set sources {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {$name eq "model_inputs"} continue
        set pin [sta::get_port_pin [get_ports $name]]
        foreach side {min max} {
            foreach rf {rise fall} {
                dict set sources $name $side $rf [get_property $pin arrival_${side}_$rf]
            }
        }
    }
    foreach port $::inputs {
        foreach edge {rise fall} {
            set worst {}
            foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                             -group_path_count 100000 -endpoint_path_count 1] {
                set clock_edge [$end target_clk_edge]
                if {$clock_edge eq "NULL"} continue
                set clock [get_name [$end target_clk]]
                set side [$end min_max]
                set clock_side [expr {$side eq "max" ? "min" : "max"}]
                set clock_rf [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
                set source [expr {[dict get $sources $clock $clock_side $clock_rf] - [$clock_edge time] * 1e9}]
                set data [expr {[[$end path] arrival] * 1e9}]
                set latency [expr {[$end target_clk_delay] * 1e9 - $source}]
                set check [expr {[$end margin] * 1e9}]
                set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
                set key [list $clock [$clock_edge transition] $side]
                if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
                    dict set worst $key $margin
                }
            }
            dict for {key margin} $worst {
                puts $::margins [format "%s %s %s %s %.6f" $label [get_name $port] $edge $key $margin]
            }
        }
    }
}

set margins [open $flow/handoff_derated_$corner.margins w]
write_margins bare

# the block's sign-off derates
source constraints/ocv.sdc
write_margins derated
puts $margins done
close $margins
