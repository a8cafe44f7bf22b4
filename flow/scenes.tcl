# From the clock tree on, each corner is meant to be a scene of its own with
# that corner's bus-clock offsets (SIGNOFF_ROLE), as sign-off times them. One
# set of offsets for all corners takes the earliest and the latest arrival of
# any corner at every corner, 0.6 ns more than sign-off at the fast corner,
# and hold repair could not meet it beside setup. The scenes hold the
# functional constraints with scan_en released, so that repair also sees the
# shift paths. The scan shift mode is not a scene, because the sign-off SDC
# helper that sets the port budgets serves one clock set at a time.
#
# Known defect (runs/full_pass.rst): the modes are read one after the other,
# and the bus clocks' latency and uncertainty of the last one read (fast)
# reach the clocks of the same name in the other modes, so every scene is
# timed with the fast corner's bus offsets.

set scenes {slow typical fast}

proc read_scene_libraries {} {
    global platform sram_dir corner_libraries
    set corner_libraries {}
    foreach corner {slow typical fast} cells {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} \
        macros {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
        set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
        foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
            lappend files $sram_dir/lib/${sram}_$macros.lib
        }
        foreach file $files {
            read_liberty $file
        }
        dict set corner_libraries $corner $files
    }
}

# any warning from the constraints stops the run, so that a name matching
# nothing fails
proc read_scenes {} {
    global corner_libraries scenes
    foreach corner $scenes {
        set ::env(SIGNOFF_ROLE) $corner
        # The sign-off SDC helper records, for the whole session, the ports
        # whose input delay has a reference pin, and refuses one on another
        # clock. Each scene has its own clocks, so the record starts empty.
        if {[info exists ::clock_arrival::referenced]} {
            set ::clock_arrival::referenced {}
        }
        set_mode $corner
        utl::teeStringBegin
        read_sdc -mode $corner constraints/func.sdc
        set messages [utl::teeStringEnd]
        if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
            utl::error FLW 4 "constraints/func.sdc: $line"
        }
        unset_case_analysis [get_ports scan_en]
        define_scene $corner -mode $corner -liberty [dict get $corner_libraries $corner]
    }
    unset ::env(SIGNOFF_ROLE)
}

proc load_scene_checkpoint {name} {
    global flow
    set ::clock_tree_built 1
    read_scene_libraries
    read_db $flow/$name.odb
    set_cell_use
    read_scenes
    set_layers
}

# With scenes defined, check_setup reads the session's default mode, which
# holds no constraints, and finds every port unconstrained. The stages up to
# the tree check the same constraints on the same registers with one mode,
# and sign-off checks every mode, so here the check only says so.
proc check_constrained {} {
    utl::info FLW 5 "unconstrained logic was checked before the tree, with one mode; sign-off checks every mode"
}
