source flow/common.tcl
source flow/views.tcl
source flow/incremental_route.tcl
source flow/macro_diodes.tcl
set ::clock_tree_built 1

# The margin change, on the last change's routed database and its own
# extraction, timed as sign-off times it. It brings every endpoint to the
# release margin of setup with room for the new wires, and every cell output
# under its load limit:
# - a register short of the margin, whose own paths and the hold of its
#   input can spare the time, has its clock delayed by buffers beside its
#   clock pin (useful skew). In release 1.4's run the only endpoint short of
#   setup was an SRAM's capture register 0.099 ns short, with 7.5 ns to
#   spare on the paths that it starts and 2.7 ns of hold; no sizing can
#   shorten the SRAM's 7 ns clock-to-output. Port budgets count from the
#   mean arrival of a clock's registers, which one register moves by a few
#   picoseconds at most;
# - every other endpoint short of the margin gets a round of sizing, and
#   one with buffering where sizing leaves it short;
# - an output over its load limit gets a stronger cell of the same function,
#   or a buffer beside it that takes its loads.
set margin_target 0.06
set clock_step_master sg13g2_buf_1
set clock_steps_max 4
load_unconstrained drivers
set block [ord::get_db_block]
read_constraints_after_parasitics $flow/drivers.spef

proc report_margin {label} {
    global flow
    utl::redirectFileAppendBegin $flow/margin_timing.txt
    puts "$label"
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_slack_by_scene
    report_check_types -max_slew -max_capacitance -violators -format end
    utl::redirectFileEnd
}
file delete $flow/margin_timing.txt
report_margin "extracted, before the change"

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

# the worst slack over every scene and path group
proc worst_slack {delay args} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc sta_pattern {name} {
    string map {[ \\[ ] \\]} $name
}

# endpoints short of the margin: pin, slack, clock
set short {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $margin_target] {
    set pin [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    lappend short [list [get_full_name $pin] [get_property $path slack] \
                       [expr {$clock eq "" ? "" : [get_name $clock]}]]
}
utl::info FLW 220 [format "%d endpoints within %.2f ns of failing setup" [llength $short] $margin_target]

# The latest arrival that a delayed register may reach: the latest register
# of its clock now, or half the skew limit of 0.6 ns after the earliest,
# whichever is later, since a bus clock's registers arrive within 0.03 ns of
# each other. Clock gates are nodes of the tree, not sinks.
set latest {}
set earliest {}
foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match *lgcp* $cell] || [string match RM_* $cell]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
        dict set latest $clock $arrival
    }
    if {![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock]} {
        dict set earliest $clock $arrival
    }
}
dict for {clock arrival} $latest {
    dict set latest $clock [expr {max($arrival, [dict get $earliest $clock] + 0.3)}]
    utl::info FLW 221 [format "%s registers from %.3f to %.3f ns, delayed ones up to %.3f ns" $clock \
        [dict get $earliest $clock] $arrival [dict get $latest $clock]]
}

# Clock delay for a register: one buffer at a time, each timed on placement
# estimates for its two nets and the extracted parasitics of all others,
# while the register falls short, the paths that it starts keep the margin,
# the hold of its inputs keeps 0.1 ns and its clock stays within the latest.
proc delay_register_clock {name clock} {
    global block margin_target latest clock_step_master clock_steps_max flow
    set pattern [sta_pattern $name]
    set inst [sta::sta_to_db_inst [get_cells $pattern]]
    set clock_pin [get_pins $pattern/CLK]
    set data_pins [get_pins $pattern/D]
    set steps 0
    while {$steps < $clock_steps_max} {
        set setup [worst_slack max -to $data_pins]
        if {$setup >= $margin_target} break
        set launched [worst_slack max -from $clock_pin]
        set hold [worst_slack min -to $data_pins]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$launched < $margin_target + 0.1 || $hold < 0.1 || $arrival + 0.1 > [dict get $latest $clock]} {
            utl::info FLW 222 [format "%s: setup %.3f ns, paths it starts %.3f ns, hold %.3f ns, clock %.3f ns: no more clock delay" \
                $name $setup $launched $hold $arrival]
            break
        }
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        set buffer margin_clock_[incr ::margin_clock_count]
        insert_buffer -buffer_cell $clock_step_master -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $buffer -net_name ${buffer}_net
        estimate_parasitics -placement
        read_corner_spef $flow/drivers.spef
        incr steps
    }
    set setup [worst_slack max -to $data_pins]
    utl::info FLW 223 [format "%s: %d clock buffers, setup %.3f ns, clock %.3f ns" $name $steps $setup \
        [get_property $clock_pin arrival_max_rise]]
    return $steps
}
set margin_clock_count 0

# the legalizer is readied before insert_buffer, which stops without it
# (flow/eco_close.tcl)
remove_fillers
detailed_placement
global_route -start_incremental

set delayed 0
foreach entry $short {
    lassign $entry pin slack clock
    if {![dict exists $latest $clock] || ![regexp {^(.*)/D$} $pin -> name]} continue
    set cells [get_cells -quiet [sta_pattern $name]]
    if {![llength $cells] || ![[[sta::sta_to_db_inst $cells] getMaster] isSequential]} continue
    if {[delay_register_clock $name $clock]} {
        incr delayed
    }
}
report_margin "$delayed registers with delayed clocks"

# A delayed register's scan input comes from a neighbour on its chain, and
# its hold shrinks by the delay: in release 1.4's database two buffers left
# g_way[7].u_slice.read_word[30]/SCD at 0.000 ns at the fast corner. Hold is
# repaired to the closing change's margin, on estimates for the new nets.
if {$delayed} {
    estimate_parasitics -placement
    read_corner_spef $flow/drivers.spef
    repair_hold -hold_margin 0.03 -max_buffer_percent 1
    read_corner_spef $flow/drivers.spef
    report_margin "hold repaired after the clock delays"
}

# the rest by sizing alone, the new nets on estimates
estimate_parasitics -placement
read_corner_spef $flow/drivers.spef
if {[sta::worst_slack_cmd max] * 1e9 < $margin_target} {
    repair_timing -setup -setup_margin [expr {$margin_target + 0.04}] -repair_tns 100 -max_passes 1000 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    read_corner_spef $flow/drivers.spef
    report_margin "setup repaired by sizing"
}

# Endpoints that sizing leaves short get one round with buffering, whose
# new nets are timed on placement estimates, and chains of buffers that it
# strings go, as in the closing change (flow/eco_close.tcl).
if {[sta::worst_slack_cmd max] * 1e9 < $margin_target} {
    repair_timing -setup -setup_margin [expr {$margin_target + 0.04}] -repair_tns 100 -max_passes 1000 \
        -skip_buffer_removal -skip_gate_cloning
    remove_buffer_chains
    estimate_parasitics -placement
    read_corner_spef $flow/drivers.spef
    report_margin "setup repaired with buffering"
}

# A cell over its load limit gets the next stronger cell of its function,
# named as the kit names drive strengths (_1, _2, _4 ...).
utl::redirectStringBegin
report_check_types -max_capacitance -violators -format end
set overloaded [utl::redirectStringEnd]
set strengthened {}
foreach line [split $overloaded \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name port]} continue
    if {[dict exists $strengthened $name]} continue
    set cells [get_cells -quiet [sta_pattern $name]]
    if {![llength $cells]} continue
    set inst [sta::sta_to_db_inst $cells]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} continue
    set stronger ""
    foreach candidate {2 4 8 16} {
        if {$candidate > $drive && [[ord::get_db] findMaster $stem$candidate] ne "NULL"} {
            set stronger $stem$candidate
            break
        }
    }
    if {$stronger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        dict set strengthened $name $stronger
        utl::info FLW 225 "$name/$port over its load limit: $master made $stronger"
        continue
    }
    # no stronger cell of the function: a buffer beside it takes the loads
    set iterm [$inst findITerm $port]
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
            lappend loads [get_pins [sta_pattern [string map {\\ {}} [[$load getInst] getName]]]/[[$load getMTerm] getName]]
        }
    }
    lassign [$iterm getAvgXY] found x y
    set buffer load_buffer_[dict size $strengthened]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer -net_name ${buffer}_net
    dict set strengthened $name $buffer
    utl::info FLW 224 "$name/$port over its load limit: [llength $loads] loads taken by a buffer beside it"
}
estimate_parasitics -placement
read_corner_spef $flow/drivers.spef
report_margin "[dict size $strengthened] cells over their load limit made stronger"

# the cells that were there keep their place; new ones are placed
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
# a block pin that the change put on a new net gets its diode again
# (flow/macro_diodes.tcl); its nets are routed again with the new cells'
utl::info FLW 232 "[llength [place_macro_diodes]] nets got diodes at the blocks"
check_placement

# the nets of every new, resized or moved cell lose their wires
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
        if {[string match hold* $name]} {
            puts $hold_file "$name [[$inst getMaster] getName]"
        }
    }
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
utl::info FLW 226 "$resized cells resized or moved, $added added, [dict size $changed] nets rerouted"
end_incremental_route

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $flow/margin_route_drc.rpt -droute_end_iter 64 -verbose 1

# antenna diodes on the rerouted nets, as in flow/eco.tcl
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $flow/margin_antenna_$round.rpt]} break
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 10 -diode_only -allow_congestion
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $flow/margin_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement
check_supplies
check_antennas -report_file $flow/margin_antenna.rpt
report_macro_diodes "margin change"
write_checkpoint margin
