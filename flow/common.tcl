set flow $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set_thread_count $::env(THREADS)

proc read_libraries {} {
    global platform sram_dir
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
}

# every flop stays sg13g2_sdfrbpq_1, so repair may not size one up, and it
# adds no clock gate
# slow, typical and fast views for the stages after the clock tree
proc read_corner_libraries {} {
    global platform sram_dir
    define_corners slow typical fast
    foreach corner {slow typical fast} cells {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} \
        macros {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
        foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
            read_liberty -corner $corner $sram_dir/lib/${sram}_$macros.lib
        }
    }
}

proc set_cell_use {} {
    set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
}

# any warning from the constraints stops the run, so that a name matching
# nothing fails. scan_en is released afterwards, so that repair also sees the
# shift paths.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc constraints/func.sdc
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
        utl::error FLW 1 "constraints/func.sdc: $line"
    }
    unset_case_analysis [get_ports scan_en]
}

proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
        utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
    }
}

proc set_layers {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer Metal4
    # clock wires on the two upper layers, whose resistance the clock tree
    # estimate assumes; on Metal2 and Metal3 it is two to four times higher
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
}

proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 3 "[llength $open] supply pins are unconnected, first [lindex $open 0]"
    }
}

proc load_checkpoint {name {corners slow}} {
    global flow
    if {$corners eq "all"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $flow/$name.odb
    set_cell_use
    read_constraints
    set_layers
}

proc write_checkpoint {name} {
    global flow
    write_db $flow/$name.odb
}
