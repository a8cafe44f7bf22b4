set flow $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set_thread_count $::env(THREADS)

# the corners of the session: slow alone up to the clock tree, all three after it
set flow_corners {slow}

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
    global platform sram_dir flow_corners
    set flow_corners {slow typical fast}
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
    set_bus_setup_uncertainty
}

# The bus clocks' offsets from core_clk for one of the roles of
# constraints/bus_offset.sdc (flow, slow, typical, fast): earliest and latest.
proc bus_offsets {role} {
    set saved [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
    set ::env(SIGNOFF_ROLE) $role
    source constraints/bus_offset.sdc
    if {$saved eq ""} {
        unset ::env(SIGNOFF_ROLE)
    } else {
        set ::env(SIGNOFF_ROLE) $saved
    }
    return $bus_offset
}

# The flow's constraints take the earliest and the latest bus-clock arrival of
# any corner (0.3 to 1.5 ns). Setup binds at the slow corner, whose earliest
# arrival is 0.5 ns, so the setup uncertainty from core_clk into the bus
# clocks is set to time that corner as sign-off does (0.2 ns less than the
# flow's range would give); from the bus clocks into core_clk the latest
# arrival, 1.5 ns, is the same in both.
proc set_bus_setup_uncertainty {} {
    lassign [bus_offsets flow] early late
    lassign [bus_offsets slow] slow_early slow_late
    set mean [expr {($early + $late) / 2.0}]
    foreach bus {fsb0_clk fsb1_clk} {
        set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks $bus] -setup \
            [expr {0.25 + $mean - $slow_early}]
        set_clock_uncertainty -from [get_clocks $bus] -to [get_clocks core_clk] -setup \
            [expr {0.25 + $slow_late - $mean}]
    }
}

# The fast corner's bus clocks arrive 0.3 to 0.9 ns after core_clk, the
# typical corner's 0.3 to 1.5 ns. With one set of offsets for all corners,
# hold from core_clk into the bus clocks is 0.6 ns harder at the fast corner
# than sign-off's, and hold repair added delay cells there that the slow
# corner's setup then paid for. Hold is therefore repaired in two steps, each
# with no check harder than sign-off's:
#  1. the fast corner's bus clocks are moved earlier by the difference of the
#     latest arrivals (an assigned delay on the clock port's net at that
#     corner only): slow and typical as the constraints have them, the fast
#     corner right from core_clk into the bus clocks and easier the other way;
#  2. the move is taken back and the hold uncertainty from core_clk into the
#     bus clocks lowered so that their latest arrival is the fast corner's:
#     right at the fast corner in both directions, easier from core_clk into
#     the bus clocks at the others, which the first step repaired.
# Paths within one bus clock see the move at both ends. Arguments go to
# repair_timing.
proc shift_fast_bus_clocks {delay} {
    set block [ord::get_db_block]
    foreach clock {fsb0_clk fsb1_clk} {
        set loads {}
        foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {![llength $loads]} {
            utl::error FLW 8 "$clock drives no input pin"
        }
        foreach min_max {-min -max} {
            set_assigned_delay -net -scene fast $min_max -from [get_ports $clock] -to $loads $delay
        }
    }
}

proc repair_hold_by_corner {args} {
    lassign [bus_offsets flow] early late
    lassign [bus_offsets fast] fast_early fast_late
    set mean [expr {($early + $late) / 2.0}]
    set range [expr {($late - $early) / 2.0}]
    if {abs($fast_early - $early) > 1e-6} {
        utl::error FLW 9 "the fast corner's earliest bus-clock arrival differs from the flow's"
    }
    shift_fast_bus_clocks [expr {$fast_late - $late}]
    utl::info FLW 10 [format "hold repair, step 1: fast corner's bus clocks moved by %.2f ns" [expr {$fast_late - $late}]]
    repair_timing -hold {*}$args
    shift_fast_bus_clocks 0.0
    foreach bus {fsb0_clk fsb1_clk} {
        set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks $bus] -hold [expr {0.05 + $fast_late - $mean}]
    }
    utl::info FLW 11 [format "hold repair, step 2: hold uncertainty from core_clk into the bus clocks %.2f ns" \
        [expr {0.05 + $fast_late - $mean}]]
    repair_timing -hold {*}$args
    foreach bus {fsb0_clk fsb1_clk} {
        set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks $bus] -hold [expr {0.05 + $range}]
    }
}

# Liberty allows 2.5 ns of slew at the slow corner, which lets repair leave
# long wires unbuffered: in the first full pass such wires gave 2 ns of delay
# each to the worst paths. Repair on routes (global routing and the
# engineering change) works to 1 ns; sign-off keeps Liberty's limits and the
# SRAM pins' own.
proc set_repair_slew {} {
    set_max_transition 1.0 [current_design]
}

proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
        utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
    }
}

# Sign-off extracts with the kit's rules and scales the capacitance by 1.12
# at the slow corner and by 0.88 at the fast one (the C_UNIT of its SPEF),
# resistance unchanged. With the three corners loaded, the estimates scale
# the same way, so that repair sees the slow corner's loads as sign-off does.
set corner_cap_scale {slow 1.12 typical 1.0 fast 0.88}

# the platform's layer values, each capacitance scaled for one corner
proc scaled_rc {corner scale command args} {
    set at [lsearch -exact $args -capacitance]
    if {$at >= 0} {
        lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * $scale}]
    }
    if {$corner ne ""} {
        lappend args -corner $corner
    }
    $command {*}$args
}

proc set_layers {} {
    global platform corner_cap_scale flow_corners
    set file [open $platform/setRC.tcl]
    set text [read $file]
    close $file
    # with one corner loaded (slow, up to the tree) the values apply to it
    # without naming it
    foreach name $flow_corners {
        set corner [expr {[llength $flow_corners] > 1 ? $name : ""}]
        set scale [dict get $corner_cap_scale $name]
        set lines 0
        foreach line [split $text \n] {
            if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
                scaled_rc $corner $scale $command {*}$arguments
                incr lines
            }
        }
        if {$lines < 5} {
            utl::error FLW 7 "$platform/setRC.tcl: only $lines layer values read"
        }
        if {$corner ne ""} {
            set_wire_rc -corner $corner -clock -layer Metal4
        } else {
            set_wire_rc -clock -layer Metal4
        }
    }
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

# The extracted SPEF read at each corner with sign-off's capacitance scale,
# written into the C_UNIT of a copy for that corner.
proc read_corner_spef {spef} {
    global corner_cap_scale flow_corners
    set in [open $spef]
    set text [read $in]
    close $in
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        utl::error FLW 6 "$spef has no C_UNIT of 1 PF"
    }
    foreach name $flow_corners {
        set copy [file rootname $spef].$name.spef
        set out [open $copy w]
        puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $corner_cap_scale $name] PF"]
        close $out
        read_spef -corner $name $copy
    }
}

# Guides that a global routing with overflow marked as congested stop the
# detailed router (DRT-0352). The incremental routing inside repair_antennas
# marks them without regard to -allow_congestion, so after it the guides are
# written again unmarked, as -allow_congestion leaves them; the detailed
# router resolves the overflow. Returns the number of nets rewritten.
proc clear_guide_congestion {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set guides [$net getGuides]
        set congested 0
        foreach guide $guides {
            if {[$guide isCongested]} {
                set congested 1
                break
            }
        }
        if {!$congested} continue
        set saved {}
        foreach guide $guides {
            lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
                [$guide isConnectedToTerm]]
        }
        foreach guide $guides {
            odb::dbGuide_destroy $guide
        }
        foreach entry $saved {
            lassign $entry layer via box jumper term
            set guide [odb::dbGuide_create $net $layer $via $box 0]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
        incr count
    }
    return $count
}

# The bus-clock registers belong at their bus's end of the core, beside the
# ports and clear of the spine, so that each bus-clock tree stays short. The
# placer pulls a queue's reply registers towards the queue, so any that lie
# beyond the spine's end are moved back along their row to the end. Returns
# the registers moved.
proc bus_registers_to_ends {clock} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set spine_left [$core xMax]
    set spine_right [$core xMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] > [$core yMin] + 1000 && [$box yMax] < [$core yMax] - 1000} {
            set spine_left [expr {min($spine_left, [$box xMin])}]
            set spine_right [expr {max($spine_right, [$box xMax])}]
        }
    }
    set inset [ord::microns_to_dbu 30.0]
    set moved {}
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} continue
        lassign [$inst getLocation] x y
        if {$clock eq "fsb0_clk" && $x > $spine_left - $inset} {
            $inst setLocation [expr {$spine_left - $inset}] $y
            lappend moved $inst
        } elseif {$clock eq "fsb1_clk" && $x < $spine_right + $inset} {
            $inst setLocation [expr {$spine_right + $inset}] $y
            lappend moved $inst
        }
    }
    return $moved
}

# Setup repair can string rebuffer cells one behind another on a side path,
# each isolating the next load, until that path is the worst (16 sg13g2_buf_1
# in a row in one placement, 1.7 ns). Chains of three or more such buffers,
# each the only load of the one before, are removed; the callers then repair
# again without buffering. Returns the number removed.
proc remove_buffer_chains {} {
    set block [ord::get_db_block]
    set next {}
    set has_prev {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getBTerms]]} continue
        set loads {}
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf* [[$load getMaster] getName]]} {
            dict set next [$inst getName] [$load getName]
            dict set has_prev [$load getName] 1
        }
    }
    set names {}
    set chains 0
    dict for {first second} $next {
        if {[dict exists $has_prev $first]} continue
        set chain [list $first]
        set name $first
        while {[dict exists $next $name]} {
            set name [dict get $next $name]
            lappend chain $name
        }
        if {[llength $chain] >= 3} {
            lappend names {*}$chain
            incr chains
        }
    }
    if {![llength $names]} {
        return 0
    }
    set before [llength [$block getInsts]]
    # remove_buffers with no argument strips every buffer: the list is not empty here
    remove_buffers {*}$names
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $names]} {
        utl::error FLW 65 "remove_buffers took $removed cells for [llength $names] named"
    }
    utl::info FLW 66 "$removed rebuffer cells removed from $chains chains"
    return $removed
}

# Worst hold slack with each corner's own bus-clock offsets, as sign-off
# times them: the first step's setting of repair_hold_by_corner is right
# everywhere but from the bus clocks into core_clk at the fast corner, where
# it is easier; the second step's setting is right there. The worst of the two
# readings is the figure. Returns {wns slow typical fast}.
proc hold_wns_by_corner {} {
    lassign [bus_offsets flow] early late
    lassign [bus_offsets fast] fast_early fast_late
    set mean [expr {($early + $late) / 2.0}]
    set range [expr {($late - $early) / 2.0}]
    shift_fast_bus_clocks [expr {$fast_late - $late}]
    set by_corner {}
    foreach corner {slow typical fast} {
        set paths [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1]
        set worst inf
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        dict set by_corner $corner $worst
    }
    shift_fast_bus_clocks 0.0
    set paths [find_timing_paths -path_delay min -scenes fast -from [get_clocks {fsb0_clk fsb1_clk}] \
        -to [get_clocks core_clk] -sort_by_slack -group_path_count 1]
    foreach path $paths {
        dict set by_corner fast [expr {min([dict get $by_corner fast], [get_property $path slack])}]
    }
    set wns [tcl::mathfunc::min {*}[dict values $by_corner]]
    return [list $wns {*}[dict values $by_corner]]
}

proc report_hold_by_corner {} {
    lassign [hold_wns_by_corner] wns slow typical fast
    puts [format "hold wns with each corner's bus offsets %.3f (slow %.3f, typical %.3f, fast %.3f)" \
        $wns $slow $typical $fast]
}
