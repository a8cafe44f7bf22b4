source flow/common.tcl
source flow/views.tcl
set ::clock_tree_built 1

# Release 1.1's logic change on release 1.0's final database: STATUS bit 2
# (u_regfile.corrected_seen, a new scan flop) and the ID version 0x02. The
# edit is written by hand from the patched RTL, gate by gate, since no tool
# computes a functional patch; the ECO's equivalence check holds the result
# to the patched RTL's own synthesis. Every cell of release 1.0 keeps its
# place: only new cells are placed, and only their nets and the nets whose
# loads changed are routed again.
set start $::env(ECO1_START)
set eco $::env(FLOW_DIR)
read_corner_libraries
read_db $start
set_cell_use
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# names as the patched RTL's synthesis gives them
proc register {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 120 "no register $name in the start database"
    }
    return $inst
}

proc output_net {inst} {
    foreach pin {Q X Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 121 "[$inst getName] drives no net"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# loads of a net, against Liberty's fanout limit of 8
set fanout_limit 8
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A register's output and every copy of it behind plain buffers: the copy
# with room for one more load whose driver lies nearest the given point
# serves the new loads, so that the new logic adds no long wire to a net that
# fans out across the core.
proc nearest_copy {net point} {
    set best ""
    set best_distance 1e18
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[loads $current] < $::fanout_limit} {
            set here [distance [centre [[$current getFirstOutput] getInst]] $point]
            if {$here < $best_distance} {
                set best $current
                set best_distance $here
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set copy [[$inst findITerm X] getNet]
            if {$copy ne "NULL"} {
                lappend queue $copy
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 134 "[$net getName] and every buffered copy of it are at the fanout limit"
    }
    return $best
}

# the read-data registers and the handshake flops of the register file
set anchor_cells {}
foreach name {{core_rdata[0]$_SDFF_PN0_} {core_rdata[1]$_SDFF_PN0_} {core_rdata[2]$_SDFF_PN0_}
    {core_ack_level$_SDFF_PN0_} {u_regfile.req_sync$_DFF_P_}} {
    lappend anchor_cells [register $name]
}
set x 0
set y 0
foreach inst $anchor_cells {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
}
set anchor [list [expr {$x / [llength $anchor_cells]}] [expr {$y / [llength $anchor_cells]}]]
utl::info FLW 122 [format "edit placed around (%.1f, %.1f) um" [ord::dbu_to_microns [lindex $anchor 0]] \
    [ord::dbu_to_microns [lindex $anchor 1]]]

# sources of the new logic. Synthesis merged the decision stage's update_valid
# into g_queue[0].u_defer.commit, an equal register, in both releases.
proc copy_of {name} {
    nearest_copy [output_net [register $name]] $::anchor
}
set live [copy_of {u_core_reset.stage2$_DFF_P_}]
foreach bit {2 3 4 5 6 7} {
    set address($bit) [copy_of "cfg_addr\[$bit\]\$_DFFE_PP_"]
}
set write_enable [copy_of {cfg_we$_DFFE_PP_}]
set write_bit [copy_of {cfg_wdata[2]$_DFFE_PP_}]
set acknowledge [copy_of {core_ack_level$_SDFF_PN0_}]
set request [copy_of {u_regfile.req_sync$_DFF_P_}]
set update_valid [copy_of {g_queue[0].u_defer.commit$_SDFF_PN0_}]
foreach bit {0 1 2 3} {
    set found($bit) [copy_of "u_decision.corrected_found_q\[$bit\]\$_DFF_P_"]
}

set added {}
proc cell {master name connections} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 123 "cannot create $name ($master)"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}
proc net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 124 "cannot create net $name"
    }
    return $net
}

# address decode: word 0 (ID) and word 5 (STATUS)
set upper_zero [net eco1_upper_zero]
cell sg13g2_nor3_1 eco1_upper_zero_nor [list A $address(7) B $address(6) C $address(5) Y $upper_zero]
set lower_zero [net eco1_lower_zero]
cell sg13g2_nor3_1 eco1_lower_zero_nor [list A $address(4) B $address(3) C $address(2) Y $lower_zero]
set word_id [net eco1_word_id]
cell sg13g2_and2_1 eco1_word_id_and [list A $upper_zero B $lower_zero X $word_id]
set status_low_n [net eco1_status_low_n]
cell sg13g2_nand3b_1 eco1_status_low_nand [list A_N $address(3) B $address(4) C $address(2) Y $status_low_n]
set word_status [net eco1_word_status]
cell sg13g2_nor2b_1 eco1_word_status_nor [list A $status_low_n B_N $upper_zero Y $word_status]

# STATUS bit 2: set by a counted corrected error, cleared by a write of 1 to
# STATUS bit 2, set wins; cleared by core reset
set seen [net u_regfile.corrected_seen]
set counted_any [net eco1_counted_any]
cell sg13g2_or4_1 eco1_counted_or [list A $found(0) B $found(1) C $found(2) D $found(3) X $counted_any]
set write_n [net eco1_write_n]
cell sg13g2_nand3b_1 eco1_write_nand [list A_N $acknowledge B $request C $write_enable Y $write_n]
set clear_bit_n [net eco1_clear_bit_n]
cell sg13g2_nand2_1 eco1_clear_bit_nand [list A $write_bit B $word_status Y $clear_bit_n]
set clear [net eco1_clear]
cell sg13g2_nor2_1 eco1_clear_nor [list A $write_n B $clear_bit_n Y $clear]
set kept [net eco1_kept]
cell sg13g2_nor2b_1 eco1_kept_nor [list A $clear B_N $seen Y $kept]
set next [net eco1_next]
cell sg13g2_a21o_1 eco1_next_aoi [list A1 $counted_any A2 $update_valid B1 $kept X $next]
set seen_d [net eco1_seen_d]
cell sg13g2_and2_1 eco1_seen_reset_and [list A $next B $live X $seen_d]

# read data: version 0x02 in ID bits 1:0, corrected_seen in STATUS bit 2.
# Each read-data register's data input keeps its logic, which gives the reset
# value and release 1.0's read value, and gets the difference ahead of it.
proc data_net {bit} {
    set iterm [[register "core_rdata\[$bit\]\$_SDFF_PN0_"] findITerm D]
    set old [$iterm getNet]
    set new [net eco1_rdata_$bit]
    $iterm disconnect
    $iterm connect $new
    list $old $new
}
lassign [data_net 0] old new
cell sg13g2_nor2b_1 eco1_rdata_0_nor [list A $word_id B_N $old Y $new]
lassign [data_net 1] old new
cell sg13g2_a21o_1 eco1_rdata_1_ao [list A1 $word_id A2 $live B1 $old X $new]
lassign [data_net 2] old new
set status_seen [net eco1_status_seen]
cell sg13g2_and3_1 eco1_status_seen_and [list A $word_status B $seen C $live X $status_seen]
cell sg13g2_or2_1 eco1_rdata_2_or [list A $old B $status_seen X $new]

proc clock_trace {net} {
    set gated 0
    set depth 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $gated $depth]
        }
        set driver [[$net getFirstOutput] getInst]
        incr depth
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            set gated 1
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {A CLK}} {
                    set input $iterm
                }
            }
        }
        if {$input eq ""} {
            return [list "" $gated $depth]
        }
        set net [$input getNet]
    }
    return [list "" $gated $depth]
}
proc clock_root {inst} {
    lindex [clock_trace [[$inst findITerm CLK] getNet]] 0
}

# The new register, a scan flop like every other, on the free-running core
# clock (as err_uncorrectable): the leaf net of core_clk nearest the anchor
# that has room under the fanout limit of 8 and lies as deep in the tree as
# the acknowledge flop's leaf. The first ECO run took the nearest leaf with
# room, a shallow one off the spine: the register was clocked 0.6 ns before
# the others and core_clk skew rose from 0.486 to 0.808 ns.
set reference [clock_trace [[[register {core_ack_level$_SDFF_PN0_}] findITerm CLK] getNet]]
if {[lrange $reference 0 1] ne {core_clk 0}} {
    utl::error FLW 135 "the acknowledge flop is not on the ungated core_clk tree: $reference"
}
# The leaf of that depth nearest the anchor serves if it has room. A trial
# on release 1.0's final database found the nearest leaf of that depth with
# room 442.5 um away, so a full leaf gets a sibling instead: a buffer of its
# own master on the same parent net, beside the anchor, driving only the new
# register.
set clock_net ""
set best 1e18
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk_* [$net getName]]} continue
    if {[clock_trace $net] ne $reference} continue
    set here [distance [centre [[$net getFirstOutput] getInst]] $anchor]
    if {$here < $best} {
        set best $here
        set clock_net $net
    }
}
if {$clock_net eq ""} {
    utl::error FLW 125 "no core_clk leaf net as deep as the acknowledge flop's"
}
set leaf_driver [[$clock_net getFirstOutput] getInst]
if {[loads $clock_net] >= $fanout_limit} {
    set parent [[$leaf_driver findITerm A] getNet]
    if {[loads $parent] >= $fanout_limit} {
        utl::error FLW 136 "[$clock_net getName] and its parent [$parent getName] are at the fanout limit"
    }
    set clock_net [net eco1_clock_leaf]
    $clock_net setSigType CLOCK
    cell [[$leaf_driver getMaster] getName] eco1_clock_buffer [list A $parent X $clock_net]
    utl::info FLW 137 "[[[$leaf_driver findITerm X] getNet] getName] is full: eco1_clock_buffer on [$parent getName]"
}
utl::info FLW 126 [format "u_regfile.corrected_seen clocked by %s, %d loads before, %d deep, leaf driver %.1f um from the anchor" \
    [$clock_net getName] [loads $clock_net] [lindex $reference 2] [ord::dbu_to_microns $best]]

# reset pin tied high like every flop's: a tie-high net near the anchor with room
set tie ""
set best 1e18
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] - 1 >= $::tie_max_fanout} continue
    set here [distance [centre $inst] $anchor]
    if {$here < $best} {
        set best $here
        set tie $net
    }
}
if {$tie eq ""} {
    set tie [net eco1_tie_high]
    cell sg13g2_tiehi eco1_tie_high_cell [list L_HI $tie]
}

# Stitched into the chain after the core_clk scan flop nearest the anchor
# whose output feeds the scan input of one other core_clk flop: the chain
# then runs previous, corrected_seen, next, and is one flop longer.
set previous ""
set best 1e18
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set here [distance [centre $inst] $anchor]
    if {$here >= $best} continue
    set out [[$inst findITerm Q] getNet]
    set scan_loads {}
    foreach iterm [$out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_loads $iterm
        }
    }
    if {[llength $scan_loads] != 1 || [loads [[$inst findITerm SCE] getNet]] >= $fanout_limit} continue
    set following [[lindex $scan_loads 0] getInst]
    if {[clock_root $inst] ne "core_clk" || [clock_root $following] ne "core_clk"} continue
    set best $here
    set previous $inst
    set next_scan [lindex $scan_loads 0]
}
if {$previous eq ""} {
    utl::error FLW 127 "no core_clk scan flop near the anchor to stitch after"
}
set scan_enable [[$previous findITerm SCE] getNet]
set previous_out [[$previous findITerm Q] getNet]
cell sg13g2_sdfrbpq_1 {u_regfile.corrected_seen$_SDFFE_PN0P_} [list CLK $clock_net RESET_B $tie D $seen_d \
    SCD $previous_out SCE $scan_enable Q $seen]
$next_scan disconnect
$next_scan connect $seen
utl::info FLW 128 "u_regfile.corrected_seen stitched between [$previous getName] and [[$next_scan getInst] getName]"

# New cells beside the logic they join, at the mean of the anchor and the
# other pins of their small nets; every cell of the start stays locked in
# place while they are legalized.
foreach inst $added {
    set points [list $anchor]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 10} continue
        foreach other [$net getITerms] {
            if {[$other getInst] in $added} continue
            lappend points [centre [$other getInst]]
        }
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set count [llength $points]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}
# Hold of the new paths, before routing: nets that were there are timed on
# release 1.0's extraction, new ones on placement estimates. The new scan
# flop sits on another leaf than the flop ahead of it, and a trial of this
# edit on the routed database read -0.068 ns of hold at the fast corner
# after routing. Only endpoints below the flow's 0.03 ns are repaired, and
# release 1.0 has none.
file copy -force $::env(ECO1_START_SPEF) $eco/start.spef
read_constraints_after_parasitics $eco/start.spef
estimate_parasitics -placement
read_corner_spef $eco/start.spef
utl::redirectFileBegin $eco/edit_timing.txt
puts "edited, release 1.0's parasitics and estimates for new nets"
report_slack_by_scene
repair_hold -hold_margin 0.03 -max_buffer_percent 8
puts "hold repaired"
report_slack_by_scene
utl::redirectFileEnd

# hold cells join the new cells and the list that the hold-area check reads
file copy -force $::env(ECO1_HOLD_LIST) $eco/edit_hold_cells.txt
set hold_file [open $eco/edit_hold_cells.txt a]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || $inst in $added} continue
    lappend added $inst
    puts $hold_file "[$inst getName] [[$inst getMaster] getName]"
}
close $hold_file

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# every net of a new cell, and the nets that lost or gained a load, lose
# their wires and are routed again
set rerouted {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set rerouted [$net getName] $net
    }
}
set report [open $eco/edit_nets.txt w]
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report $name
}
close $report
utl::info FLW 129 "[llength $added] cells added, [dict size $rerouted] nets to route"
global_route -end_incremental -allow_congestion

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $eco/edited_route_drc.rpt -droute_end_iter 64 -verbose 1

# antenna diodes on the rerouted nets, as in the closing change
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $eco/edited_antenna_$round.rpt]} break
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 10 -diode_only -allow_congestion
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $eco/edited_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement
check_supplies
if {[check_antennas -report_file $eco/edited_antenna.rpt]} {
    utl::warn FLW 130 "antenna ratios left over after the edit: $eco/edited_antenna.rpt"
}
write_db $eco/edited.odb
