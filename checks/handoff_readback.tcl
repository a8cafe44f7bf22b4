set view $::env(READBACK_VIEW)
set corner $::env(READBACK_CORNER)
set work $::env(READBACK_WORK)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
lassign $::env(READBACK_DERATE) early late
set_thread_count 1

set cells [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
set out [open $work/$view.$corner.txt w]

set registers {}
set in [open $work/registers.txt]
while {[gets $in line] >= 0} {
    lappend registers $line
}
close $in

# worst slack of the paths, by the clock at their end
proc write_slacks {label port check paths} {
    set worst {}
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        # an unclocked end (scan_in into the first flop with scan_en held low)
        if {$clock eq "" || $clock eq "NULL"} continue
        set name [get_name $clock]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    dict for {clock slack} $worst {
        puts $::out [format "slack %s %s %s %s %.6f" $label $port $check $clock $slack]
    }
}

proc top_slacks {label} {
    foreach line $::registers {
        lassign $line kind port register clock
        set end [expr {$kind eq "input" ? [get_pins block/$port] : [get_pins $register/D]}]
        foreach {check side} {setup max hold min} {
            write_slacks $label $port $check [find_timing_paths -to $end -path_delay $side \
                -group_path_count 8 -endpoint_path_count 8]
        }
    }
}

proc block_slacks {label} {
    foreach line $::registers {
        lassign $line kind port register clock
        set object [get_ports $port]
        foreach {check side} {setup max hold min} {
            if {$kind eq "input"} {
                set paths [find_timing_paths -from $object -path_delay $side -group_path_count 8 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -to $object -path_delay $side -group_path_count 8 -endpoint_path_count 8]
            }
            write_slacks $label $port $check $paths
        }
    }
}

if {$view eq "top"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $::env(READBACK_LEF)
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty $::env(READBACK_LIB)
    read_verilog $work/handoff_top.v
    link_design handoff_top

    # the block's own clock definitions, so that offsets and uncertainties
    # are those of its sign-off at this corner
    source constraints/clocks_func.sdc
    foreach {port value} $::env(READBACK_CASE) {
        set_case_analysis $value [get_pins block/$port]
    }
    # arrivals can be read from pins only after a first search
    find_timing_paths -path_delay max

    set ports [open $work/ports.$corner.sdc w]
    set flop_d [get_lib_pins -of_objects [get_lib_cells */$::env(READBACK_REGISTER)] -filter "name == D"]
    set load [get_property [lindex $flop_d 0] capacitance]
    foreach line $registers {
        lassign $line kind port register clock
        set source [get_property [sta::get_port_pin [get_ports $clock]] arrival_max_rise]
        if {$kind eq "input"} {
            # the launch register as a delay after the clock's source edge;
            # the block session adds the source latency
            set q [get_pins $register/Q]
            foreach edge {rise fall} {
                foreach side {max min} {
                    set delay [expr {[get_property $q arrival_${side}_$edge] - $source}]
                    puts $ports [format "set_input_delay -clock %s -%s -%s -add_delay %.6f \[get_ports {%s}\]" \
                        $clock $edge $side $delay $port]
                }
            }
            continue
        }

        # The capture register's setup and hold become output delays, less
        # the network latency to its clock pin because the block session
        # counts only the source latency. A path end lasts only until the
        # next search, so each is read at once. With no path here the block
        # is still given a delay, so that a path there shows as missing here.
        set d [get_pins $register/D]
        foreach edge {rise fall} {
            foreach side {max min} {
                set end [lindex [find_timing_paths -${edge}_to $d -path_delay $side] 0]
                set delay 0.0
                if {$end ne ""} {
                    set network [expr {[$end target_clk_delay] * 1e9 - $source}]
                    set margin [expr {[$end margin] * 1e9}]
                    set delay [expr {$side eq "max" ? $margin - $network : -($margin + $network)}]
                }
                puts $ports [format "set_output_delay -clock %s -%s -%s -add_delay %.6f \[get_ports {%s}\]" \
                    $clock $edge $side $delay $port]
            }
        }
        puts $ports [format "set_load -pin_load %.6f \[get_ports {%s}\]" $load $port]
    }
    close $ports

    top_slacks bare

    # the block's on-chip variation on the model's delay arcs, the
    # registers of the top left as they were measured
    set_timing_derate -early -cell_delay $early [get_cells block]
    set_timing_derate -late -cell_delay $late [get_cells block]
    top_slacks ocv
} else {
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
        read_liberty $sram_dir/lib/${sram}_$macros.lib
    }
    read_db $::env(READBACK_DB)

    # The block's port budgets count from an internal reference register,
    # and OpenSTA can't replace an input delay that has a reference pin. The
    # session reads the hand-off SDC of the corner instead, written from the
    # same constraints, without its port delays and loads. The drives stay
    # (sg13g2_buf_2 on every input, clocks included) because the model's
    # arcs were written behind them. Timed from the pins, the clock ports
    # have none.
    read_spef $::env(READBACK_SPEF)
    read_sdc $work/block.$corner.sdc
    set_propagated_clock [all_clocks]
    source $work/ports.$corner.sdc
    read_spef $::env(READBACK_SPEF)
    block_slacks ocv

    # write_timing_model sets the derates aside, so the model is compared
    # with the block timed without them
    unset_timing_derate
    block_slacks bare

    # why a port has no path: its loads, the cells that drive it
    foreach bterm [[ord::get_db_block] getBTerms] {
        set loads 0
        set drivers {}
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            puts $out "net [$bterm getName] 0"
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [[[$iterm getInst] getMaster] getName]
            }
        }
        puts $out "net [$bterm getName] $loads [join [lsort -unique $drivers] ,]"
    }
}

puts $out done
close $out
