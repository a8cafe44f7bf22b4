source flow/common.tcl
source flow/views.tcl
source flow/incremental_route.tcl
source flow/macro_diodes.tcl
set ::clock_tree_built 1

# The closing change, on the engineering-change stage's routed database and
# its own extraction (flow/extract_eco.tcl), timed as sign-off times it: the
# parasitics first, then the constraints (flow/views.tcl). It runs twice: the
# second time on the first one's routed database and its extraction, since
# the first one times the nets that it changes on estimates (sixth full pass:
# the first change's view read -0.086 ns, its extraction -0.019 ns on another
# endpoint, through a buffer of the change stage driving 100 fF). The change
# is kept small, so that the extracted parasitics stay those of almost every
# net:
# - SRAM pins at or near their slew and load limits get a buffer beside them;
# - setup is repaired by sizing cells only: no buffer is added or removed and
#   no cell is cloned, so the nets keep their routes and only the resized
#   cells' nets are routed again;
# - hold is repaired in both modes at the three corners, each scene at its
#   corner's bus offsets, as in the earlier stages.
# In the fourth full pass the engineering-change stage's estimate read 0.000
# ns of setup and sign-off -0.166 ns on 25 endpoints: the 4,000 cells it
# added or moved were timed on global-route estimates.
# CLOSE_FROM and CLOSE_TO name the databases: the first closing change runs
# from eco to closed, the second from closed to closed2, each on the
# extraction of the database it starts from (SPEF of the same name).
set close_from [expr {[info exists ::env(CLOSE_FROM)] ? $::env(CLOSE_FROM) : "eco"}]
set close_to [expr {[info exists ::env(CLOSE_TO)] ? $::env(CLOSE_TO) : "closed"}]
utl::info FLW 108 "closing change from $close_from to $close_to on $close_from.spef"
load_unconstrained $close_from
set block [ord::get_db_block]

proc report_close {label} {
    global flow close_to
    utl::redirectFileAppendBegin $flow/${close_to}_timing.txt
    puts "$label"
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_slack_by_scene
    report_check_types -max_slew -max_capacitance -violators -format end
    utl::redirectFileEnd
}

# every cell as it is before the change: master, place and the net on each
# pin, since a pin swap changes only the nets
proc cell_state {inst} {
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [[$inst getMaster] getName] $x $y [$inst getOrient] $nets
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Setup is repaired first on the extracted parasitics alone: without an
# estimate, a resized cell's nets keep their extracted wires, with the new
# cell's pin loads. With estimates read first (as in flow/eco.tcl), the nets
# of resized cells were estimated from global routes that reach only some of
# their pins (EST-0026): sizing then read 0.000 ns, the routed result
# -0.146 ns. The global routing is started for the pin swaps, which mark the
# nets they change in it.
remove_fillers
global_route -start_incremental
read_constraints_after_parasitics $flow/$close_from.spef
set_repair_slew
file delete $flow/${close_to}_timing.txt
report_close "extracted, before the change"

# Setup by sizing alone, with 0.1 ns of margin for the resized cells'
# routes. A resized cell's nets lose their parasitics inside repair, which
# then times them as bare pins: on the fourth pass's database sizing read
# 0.000 ns and -0.061 ns once the extracted parasitics were read again. The
# parasitics are read again after each round, and sizing goes on from there,
# up to four rounds.
for {set round 1} {$round <= 4} {incr round} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 1000 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    read_corner_spef $flow/$close_from.spef
    report_close "setup repaired by sizing, round $round, extracted parasitics read again"
    set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    utl::info FLW 89 [format "sizing round %d: worst setup slack %.3f ns on the extracted parasitics" $round $wns]
    if {$wns >= 0.05} break
}

# resized cells placed legally, every other cell where it was
proc legalize_changed {} {
    global block before
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
}
# this also readies the legalizer for insert_buffer, which stops without it
# (floating-point exception in Opendp::pointOffMacro)
legalize_changed

# New cells need estimates for their nets (RSZ-0075); every net that was
# there gets its extracted parasitics again. The estimates come from
# placement: repair_design stopped on a net whose global route reached one of
# its four pins (RSZ-0074, sixth full pass), since the change stage's
# incremental routing leaves such guides behind.
estimate_parasitics -placement
read_corner_spef $flow/$close_from.spef
report_close "estimates for new nets, extracted parasitics read again"

# In the sixth full pass sizing alone stopped at -0.072 ns on the enables of
# the two wait gates, whose paths run through single-strength buffers with
# eight loads each. The endpoints still short of the margin get one round
# with buffering, and their new cells are placed and routed as the others.
# The margin is 0.25 ns because the stage reads rerouted nets optimistically:
# with 0.1 ns the round changed nothing and the final views read -0.064 ns,
# with 0.25 ns they read -0.019 ns on the same endpoint. The round runs only
# where sizing stopped short of its own 0.05 ns, since its new nets are timed
# on estimates: a second closing change whose sizing meets that target keeps
# every net it does not resize on its extracted wires.
if {[sta::worst_slack_cmd max] * 1e9 < 0.05} {
    repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_passes 1000 \
        -skip_buffer_removal -skip_gate_cloning
    # repair_timing can string rebuffer cells on a side path: in the sixth
    # run of release 1.3 the second closing change's round left 21 sg13g2_buf_1 in a
    # row on the path to u_decision.merged_view[31], which its estimates
    # timed at +0.031 ns and the routed database at -0.176 ns. Chains of
    # three or more go, as after the earlier repairs (flow/common.tcl).
    remove_buffer_chains
    read_corner_spef $flow/$close_from.spef
    report_close "setup repaired with buffering, extracted parasitics read again"
    utl::info FLW 105 [format "buffering round: worst setup slack %.3f ns on the extracted parasitics" \
        [expr {[sta::worst_slack_cmd max] * 1e9}]]
    legalize_changed
}

# The flow's own slew target of 1 ns (set_repair_slew), which the change
# stage's repair_design meets before its hold cells are moved and repaired
# again: the fifth full pass left it on 25 pins (up to 1.22 ns) after that
# stage. Repaired here on the extracted parasitics, with estimates for the
# nets that the repair makes, ahead of the SRAM pins and hold.
#
# The fanout limit of the cells' Liberty (8) counts antenna diodes as loads,
# and sign-off leaves them aside. A net that the antenna repair has taken
# over 8 loads with diodes alone is kept out of this repair: in the sixth
# run of release 1.3 the second closing change split such a net (merged_victim_tag[15]
# with two diodes) with an sg13g2_buf_1 placed 200 um from the loads it took,
# which its placement estimate timed at +0.055 ns and the routed database at
# -0.763 ns.
set diode_fanout [diode_only_fanout_nets 8]
utl::info FLW 205 "[llength $diode_fanout] nets over the fanout limit by antenna diodes alone kept out of repair_design"
foreach name $diode_fanout {
    set_dont_touch [get_nets $name]
}
repair_design -slew_margin 0 -cap_margin 0
foreach name $diode_fanout {
    unset_dont_touch [get_nets $name]
}
read_corner_spef $flow/$close_from.spef
report_close "slew and load repaired to the flow's targets"

# repair_design finds a load violation on the extracted parasitics but
# repairs the net on estimates, which read a long net under the limit: in the
# sixth full pass it left 13 sg13g2_buf_1 over their 300 fF, up to 347 fF at
# the slow corner. Each such buffer gets a stronger one in its place, which
# keeps its net.
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
utl::redirectStringBegin
report_check_types -max_capacitance -violators -format end
set overloaded [utl::redirectStringEnd]
set count 0
foreach line [split $overloaded \n] {
    if {![regexp {^(\S+)/X\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    # a pin is listed once for each scene
    if {[info exists strengthened($name)]} continue
    set strengthened($name) 1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $stronger [[$inst getMaster] getName]]} {
        utl::warn FLW 106 "$name/X over its load limit is no buffer that can be made stronger here"
        continue
    }
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    utl::info FLW 107 "$name/X over its load limit: $master made [dict get $stronger $master]"
    incr count
}
read_corner_spef $flow/$close_from.spef
report_close "$count buffers over their load limit made stronger"

# SRAM pins within 3% of their slew or load limit at any corner, from the
# checks of each pin's net: the fourth pass's sign-off found B_BIST_DIN[2] of
# g_way[5] 0.0007 ns over its slew limit and A_DOUT[11] of g_way[7] 5 fF over
# its load limit, so a pin just under its limit is taken too. (A listing of
# every pin in the design took more than ten minutes.)
proc sram_pins_near_limit {} {
    global block
    set found {}
    set rows 0
    foreach inst [$block getInsts] {
        if {![string match RM_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            foreach check {-max_slew -max_capacitance} {
                utl::redirectStringBegin
                report_check_types $check -net [get_nets [$net getName]] -max_count 1000 -digits 5 -format end
                set text [utl::redirectStringEnd]
                foreach line [split $text \n] {
                    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit \
                        value slack]} {
                        continue
                    }
                    incr rows
                    if {$pin eq $name && $slack < 0.03 * $limit} {
                        dict set found $name $iterm
                    }
                }
            }
        }
    }
    if {!$rows} {
        utl::error FLW 92 "the slew and load checks of the SRAM pins' nets listed no pin"
    }
    return $found
}
set count 0
set near [sram_pins_near_limit]
dict for {name iterm} $near {
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -location $location \
            -buffer_name sram_close_buffer_$count -net_name sram_close_buffer_${count}_net
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 \
            -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -location $location \
            -buffer_name sram_close_buffer_$count -net_name sram_close_buffer_${count}_net
    }
    utl::info FLW 93 "$name near or over its limit: buffer beside it"
    incr count
}
set left [dict size [sram_pins_near_limit]]
utl::info FLW 94 "$count SRAM pins buffered, $left still near or over their limits"
report_close "SRAM pins buffered"

# Hold on input ports. Sign-off times each corner in a session of its own,
# and the port budgets there count from the register nearest that corner's
# mean clock arrival. Here each scene's constraints were read with the scenes
# before it in the session, and the sign-off SDC helper picks the register
# nearest the mean at all of them, which may arrive later than the mean at
# one corner, so that the input arrives later and hold reads better than
# sign-off's. Each scene's offset, reference against mean, is added to the
# hold margin of the paths from the inputs in that scene, and an endpoint
# short of it gets a delay cell in front of it when its setup slack allows;
# only paths within one clock are taken. (On the fourth pass's database, with
# one set of constraints for three corners, the reference read before the
# parasitics lay 0.045 ns late at the fast corner: sign-off -0.005 ns at
# u_tracker.cpl_line[10] from mem_cpl_addr[13], the flow's view +0.040 ns.)
proc reference_offsets {} {
    global flow_scenes scene_references
    set offsets {}
    foreach mode $::flow_modes {
        set scenes [lsearch -all -inline $flow_scenes ${mode}_*]
        set_mode [lindex $scenes 0]
        set clocks {}
        foreach scene $scenes {
            dict for {clock reference} [dict get $scene_references $scene] {
                dict set clocks $clock 1
            }
        }
        foreach clock [dict keys $clocks] {
            lassign [::clock_arrival::measure $clock] name pins means
            foreach scene $scenes {
                if {![dict exists $scene_references $scene $clock]} continue
                set reference [dict get $scene_references $scene $clock]
                if {![dict exists $means $scene] || ![dict exists $pins $reference $scene]} {
                    utl::error FLW 103 "$clock in $scene: no arrival of the reference [get_full_name $reference]"
                }
                set offset [expr {([dict get $pins $reference $scene] - [dict get $means $scene]) * 1e9}]
                utl::info FLW 97 [format "%s in %s: reference %s %+.4f ns from the mean" $clock $scene \
                    [get_full_name $reference] $offset]
                if {![dict exists $offsets $scene] || $offset > [dict get $offsets $scene]} {
                    dict set offsets $scene $offset
                }
            }
        }
    }
    return $offsets
}

proc repair_input_hold {margin} {
    global flow_scenes
    set offsets [reference_offsets]
    set added {}
    for {set round 1} {$round <= 4} {incr round} {
        set short {}
        foreach scene $flow_scenes {
            set needed [expr {$margin + max(0.0, [dict get $offsets $scene])}]
            foreach path [find_timing_paths -path_delay min -from [all_inputs] -scenes $scene -sort_by_slack \
                -group_path_count 10000 -endpoint_path_count 1 -slack_max $needed] {
                set pin [get_property $path endpoint]
                if {[get_property $pin is_port]} continue
                # across clocks hold repair times each scene's offsets
                set launch [get_property $path startpoint_clock]
                set capture [get_property $path endpoint_clock]
                if {$launch eq "" || $capture eq "" ||
                    [get_property $launch full_name] ne [get_property $capture full_name]} continue
                dict set short [get_full_name $pin] $pin
            }
        }
        if {![dict size $short]} break
        dict for {name pin} $short {
            set setup [get_property $pin slack_max]
            if {$setup < 1.0} {
                utl::warn FLW 98 [format "%s short of hold from an input, setup slack %.3f ns: no delay cell" \
                    $name $setup]
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name hold_port_[llength $added] -net_name hold_port_[llength $added]_net]
            lappend added [get_full_name $cell]
            utl::info FLW 99 "$name short of hold from an input: delay cell [get_full_name $cell]"
        }
    }
    return $added
}
set port_cells [repair_input_hold 0.03]
report_close "[llength $port_cells] delay cells on paths from the inputs"

repair_hold -hold_margin 0.03 -max_buffer_percent 8
report_close "hold repaired, on the extracted parasitics of the unchanged nets"

# the cells that were there keep their place; new ones are placed
legalize_changed
# a block pin that the repair put on a new net gets its diode again
# (flow/macro_diodes.tcl); its nets are routed again with the new cells'
utl::info FLW 232 "[llength [place_macro_diodes]] nets got diodes at the blocks"
check_placement

# the nets of every new, resized or moved cell lose their wires; new hold
# cells are added to the list that the final stage counts
set changed {}
set resized 0
set added 0
set hold_file [open $flow/hold_cells.txt a]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    if {[dict exists $before $name]} {
        incr resized
    } else {
        incr added
        if {[string match hold* $name] || $name in $port_cells} {
            puts $hold_file "$name [[$inst getMaster] getName]"
        }
    }
    # a new, resized or moved cell has all its nets routed again; a cell
    # whose pins changed nets (a pin swap, loads taken by a new buffer) only
    # those, so that a register's clock net keeps its wires
    set all [expr {![dict exists $before $name] ||
        [lrange [dict get $before $name] 0 3] ne [lrange [cell_state $inst] 0 3]}]
    set old_nets [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 4] : {}}]
    set index 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set old [lindex $old_nets $index]
        incr index
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
        set now [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {!$all && $now eq $old} continue
        foreach name_changed [list $now $old] {
            if {$name_changed eq ""} continue
            set found [$block findNet $name_changed]
            if {$found ne "NULL"} {
                dict set changed $name_changed $found
            }
        }
    }
}
close $hold_file
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 95 "$resized cells resized, moved or with swapped pins, $added added, [dict size $changed] nets rerouted"
end_incremental_route

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $flow/${close_to}_route_drc.rpt -droute_end_iter 64 -verbose 1

# antenna diodes on the rerouted nets, as in flow/eco.tcl
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $flow/${close_to}_antenna_$round.rpt]} break
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 10 -diode_only -allow_congestion
    utl::info FLW 71 "[clear_guide_congestion] nets with congested guides after antenna repair"
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $flow/${close_to}_route_drc.rpt -droute_end_iter 64 -verbose 1
}

check_placement
check_supplies
if {[check_antennas -report_file $flow/${close_to}_antenna.rpt]} {
    utl::warn FLW 96 "antenna ratios left over after the closing change: $flow/${close_to}_antenna.rpt"
}
report_macro_diodes "closing change"
write_checkpoint $close_to
