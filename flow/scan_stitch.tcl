source flow/common.tcl
load_checkpoint placed

set block [ord::get_db_block]
set chains 8
set band_height 40.0
set lockup [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# serpentine through horizontal bands
proc serpentine {insts} {
    global band_height
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 40 "no clock port found behind [$inst getName]"
    }
    dict lappend domains $root $inst
}
foreach root [dict keys $domains] {
    utl::info FLW 41 "$root: [llength [dict get $domains $root]] flops"
}
set core [serpentine [dict get $domains core_clk]]
set total 0
dict for {root insts} $domains {
    incr total [llength $insts]
}

# each small domain sits inside the chain that passes nearest to it, so
# that every chain starts and ends on core_clk like the scan ports
set core_share [expr {[llength $core] / double($chains)}]
set guests {}
foreach root [lsort [dict keys $domains]] {
    if {$root eq "core_clk"} continue
    set insts [serpentine [dict get $domains $root]]
    set sum_y 0.0
    foreach inst $insts {
        set sum_y [expr {$sum_y + [lindex [location $inst] 1]}]
    }
    set centre [expr {$sum_y / [llength $insts]}]
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $core]} {incr index} {
        set distance [expr {abs([lindex [location [lindex $core $index]] 1] - $centre)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
    }
    dict lappend guests [expr {min($chains - 1, int($best / $core_share))}] $insts
}

# No synchronizer stage may end a chain or feed a lockup latch, because its
# output must reach the next stage alone, so a plain flop is swapped in.
proc plain_end {members} {
    if {![string match *sync* [[lindex $members end] getName]]} {
        return $members
    }
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *sync* [[lindex $members $index] getName]]} break
    }
    if {$index < 0} {
        utl::error FLW 49 "a run of [llength $members] flops holds only synchronizer stages"
    }
    set swapped [lindex $members $index]
    lset members $index [lindex $members end]
    lset members end $swapped
    return $members
}

# core pieces sized so that every chain has the same length
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
    set groups [expr {[dict exists $guests $chain] ? [dict get $guests $chain] : {}}]
    set core_length $length
    foreach group $groups {
        incr core_length -[llength $group]
    }
    set piece [lrange $core $start [expr {$start + $core_length - 1}]]
    incr start $core_length

    # guests go in the middle, one behind the other
    set half [expr {[llength $piece] / 2}]
    set members [plain_end [lrange $piece 0 [expr {$half - 1}]]]
    foreach group $groups {
        lappend members {*}[plain_end $group]
    }
    lappend members {*}[plain_end [lrange $piece $half end]]
    lappend order $members
}
if {$start != [llength $core]} {
    utl::error FLW 42 "chain split left [expr {[llength $core] - $start}] core_clk flops over"
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc port_location {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# stitching
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]

    # scan_in through an input buffer
    set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
    place_near $buffer {*}[port_location scan_in\[$chain\]]
    [$buffer findITerm A] connect $in_net
    set from_net [new_net scan_in_buffered_$chain]
    [$buffer findITerm X] connect $from_net
    set from_domain core_clk
    set from_inst ""

    foreach inst $members {
        set domain [clock_root [[$inst findITerm CLK] getNet]]

        # lockup latch held by the launching clock, transparent while it is low
        if {$domain ne $from_domain} {
            set latch [odb::dbInst_create $block $lockup scan_lockup_$lockups]
            set tie [odb::dbInst_create $block $tie_high scan_lockup_tie_$lockups]
            if {$from_inst eq ""} {
                utl::error FLW 43 "chain $chain starts on $domain"
            }
            place_near $latch {*}[location $from_inst]
            place_near $tie {*}[location $from_inst]
            set tie_net [new_net scan_lockup_high_$lockups]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $from_net
            set from_net [new_net scan_lockup_out_$lockups]
            [$latch findITerm Q] connect $from_net
            utl::info FLW 44 "chain $chain: lockup from $from_domain to $domain after [$from_inst getName]"
            incr lockups
        }

        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $from_net
        set from_net [[$inst findITerm Q] getNet]
        set from_domain $domain
        set from_inst $inst
    }
    if {$from_domain ne "core_clk"} {
        utl::error FLW 45 "chain $chain ends on $from_domain"
    }

    # scan_out loses its tie and gets an output buffer
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tielo [[$inst getMaster] getName]]} {
            utl::error FLW 46 "scan_out\[$chain\] is driven by [$inst getName], not a tie"
        }
        odb::dbInst_destroy $inst
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    place_near $buffer {*}[port_location scan_out\[$chain\]]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm X] connect $out_net

    set first [lindex $members 0]
    set last [lindex $members end]
    utl::info FLW 47 "chain $chain: [llength $members] flops, [$first getName] to [$last getName]"
}
utl::info FLW 48 "$lockups lockup latches"

global_connect
detailed_placement
check_placement -verbose
check_supplies
check_constrained
write_checkpoint stitched
write_def $flow/stitched.def
