source flow/common.tcl
source flow/views.tcl
source flow/incremental_route.tcl
source flow/macro_diodes.tcl
set ::clock_tree_built 1

# The last change, on the second closing change's routed database: a cell of
# the weakest drive that drives a long wire on a path short of setup gets an
# sg13g2_buf_8 beside it, which takes all the net's loads, so that the wire
# is driven by the buffer. Sizing cannot help such a cell when the library
# has no stronger one (sg13g2_xnor2_1), and the closing changes time new
# buffers on estimates. In release 1.4's run the second closing change's
# database was 0.201 ns short at merged_victim_tag[4], through an
# sg13g2_xnor2_1 of the way-5 check that drove 0.143 pF with a slew of 1.84 ns
# (1.48 ns, and 0.73 ns in the next gate).
# The database is timed as sign-off times it, on its extraction made in a
# session of its own (extraction rewrites the wires it reads, and the
# detailed router then stops on them, DRT-1010), the drivers are taken from
# the worst path of each endpoint within drive_slack of zero, and only the
# two nets of each buffer are routed again.
set drive_slack 0.05
set drive_cap 0.08
load_unconstrained closed2
set block [ord::get_db_block]
read_constraints_after_parasitics $flow/closed2.spef

report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $drive_slack \
    -sort_by_slack -fields {cap slew fanout} -digits 3 > $flow/drivers_paths.rpt
set wns_before [expr {[sta::worst_slack_cmd max] * 1e9}]

# output pins in the report: fanout, cap, slew, delay, time, edge, pin, (cell)
set drivers {}
set report [open $flow/drivers_paths.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^\s+\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+ [\^v] (\S+) \((\S+)\)$} $line -> cap pin cell]} {
        if {$cap >= $drive_cap && [string match *_1 $cell]} {
            dict set drivers $pin $cell
        }
    }
}
close $report
utl::info FLW 210 [format "worst setup slack %.3f ns; %d weak drivers of long wires on paths within %.2f ns" \
    $wns_before [dict size $drivers] $drive_slack]

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[dict size $drivers]} {
    remove_fillers
    # the legalizer is readied before insert_buffer, which stops without it
    # (flow/eco_close.tcl)
    detailed_placement
    global_route -start_incremental
    set count 0
    set touched {}
    dict for {name cell} $drivers {
        set slash [string last / $name]
        set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            utl::error FLW 211 "path report names $name, which is not in the design"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                set pattern [string map {\[ \\[ \] \\]} [[$load getInst] getName]/[[$load getMTerm] getName]]
                lappend loads [get_pins $pattern]
            }
        }
        lassign [$iterm getAvgXY] found x y
        set buffer drive_buffer_$count
        # insert_buffer appends a number to the names given
        set added [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $buffer -net_name ${buffer}_net]
        if {$added eq ""} {
            utl::error FLW 212 "no buffer $buffer after insert_buffer"
        }
        set added [sta::sta_to_db_inst $added]
        lappend touched $net [[$added findITerm X] getNet]
        utl::info FLW 213 "$name ($cell): [llength $loads] loads taken by [$added getName]"
        incr count
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match drive_buffer_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    # a cell input that a block drives and that a new buffer took gets its
    # diode again (flow/macro_diodes.tcl)
    set diode_nets [place_macro_diodes]
    utl::info FLW 232 "[llength $diode_nets] nets got diodes at the blocks"
    lappend touched {*}$diode_nets
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    end_incremental_route
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $flow/drivers_route_drc.rpt -droute_end_iter 64 -verbose 1
    # antenna diodes on the rerouted nets, as in flow/eco.tcl
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $flow/drivers_antenna_$round.rpt]} break
        remove_fillers
        repair_antennas -iterations 5 -ratio_margin 10 -diode_only -allow_congestion
        filler_placement $fill_cells
        global_connect
        check_placement
        detailed_route -output_drc $flow/drivers_route_drc.rpt -droute_end_iter 64 -verbose 1
    }
}
check_placement
check_supplies
check_antennas -report_file $flow/drivers_antenna.rpt
report_macro_diodes "last change"
write_checkpoint drivers
