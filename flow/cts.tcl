source flow/common.tcl
source flow/clock_report.tcl
load_checkpoint stitched

set block [ord::get_db_block]
set sram_lead 0.25
set bus_lead 1.0
source constraints/bus_offset.sdc
set bus_source [expr {([lindex $bus_offset 0] + [lindex $bus_offset 1]) / 2.0}]

estimate_parasitics -placement

proc um {dbu} {
    expr {$dbu / 1000.0}
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [um $x] [um $y]
}

# The spine of SRAMs blocks Metal1 to Metal4, so no vertical wire crosses it
# except in the slot between its two columns. The core_clk tree is split at
# the spine's middle: the lower half is fed from the south gap, the upper half
# through the slot, and each half gets its own tree.
set core [$block getCoreArea]
set spine {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMin] + 1000 && [$box yMax] < [$core yMax] - 1000} {
        lappend spine [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
}
if {[llength $spine] != 4} {
    utl::error FLW 53 "expected four spine macros, found [llength $spine]"
}
set spine_bottom [tcl::mathfunc::min {*}[lmap box $spine {lindex $box 2}]]
set spine_top [tcl::mathfunc::max {*}[lmap box $spine {lindex $box 3}]]
set spine_mid [expr {($spine_bottom + $spine_top) / 2.0}]
set upper_boxes {}
foreach box $spine {
    if {[lindex $box 2] >= $spine_mid - 1} {
        lappend upper_boxes $box
    }
}
set upper_boxes [lsort -real -index 0 $upper_boxes]
set slot_left [lindex $upper_boxes 0 1]
set slot_right [lindex $upper_boxes 1 0]
set slot_x [expr {($slot_left + $slot_right) / 2.0}]
utl::info FLW 54 [format "spine %.1f to %.1f um, slot %.2f to %.2f um" $spine_bottom $spine_top $slot_left $slot_right]

# the net that reaches the sinks of a clock port, behind a port buffer if any
proc sink_net {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# SRAM clock pins are taken off the tree and hung on it later, ahead of the
# registers, because the tree builder would balance them with the registers
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend sram_pins [$inst getName] [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

proc insert_driver {name master net x y {status PLACED}} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set x [expr {int($x * 1000)}]
    set y [expr {int($y * 1000)}]
    if {$status eq "FIRM"} {
        # on a site of the row below the point, in the row's orientation
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
                set site [$row getSpacing]
                set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
                set y [$box yMin]
                $inst setOrient [$row getOrient]
                break
            }
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    return $out
}

# a buffer ahead of a driver's input, at the driver
proc delay_input {name driver} {
    set input [$driver findITerm A]
    set net [$input getNet]
    lassign [$driver getLocation] x y
    $input disconnect
    set out [insert_driver $name sg13g2_buf_4 $net [um $x] [um $y]]
    $input connect $out
}

# core_clk sinks by half of the spine
set core_net [sink_net core_clk]
set halves {upper {} lower {}}
set lower_x 0.0
set lower_y 0.0
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [iterm_xy $iterm] x y
    if {$y > $spine_mid} {
        dict lappend halves upper $iterm
    } else {
        dict lappend halves lower $iterm
        set lower_x [expr {$lower_x + $x}]
        set lower_y [expr {$lower_y + $y}]
    }
}
set lower_count [llength [dict get $halves lower]]
utl::info FLW 55 "core_clk sinks: [llength [dict get $halves upper]] above and $lower_count below the spine's middle"

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
# the buffers at both ends of the slot stay where they are put
set trunk [insert_driver core_clk_root sg13g2_buf_16 $core_net $port_x [expr {$port_y + 10.0}]]
set below_slot [insert_driver core_clk_slot_south sg13g2_buf_16 $trunk $slot_x [expr {$spine_bottom - 46.0}] FIRM]
set upper_net [insert_driver core_clk_upper sg13g2_buf_16 $below_slot $slot_x [expr {$spine_top + 46.0}] FIRM]
set lower_net [insert_driver core_clk_lower sg13g2_buf_16 $trunk \
    [expr {$lower_x / $lower_count}] [expr {$lower_y / $lower_count}]]
foreach half {upper lower} {
    set net [set ${half}_net]
    foreach iterm [dict get $halves $half] {
        $iterm disconnect
        $iterm connect $net
    }
}

# every tree root: the two halves, the other clock ports and every clock
# gate's output
set roots [list [$upper_net getName] [$lower_net getName]]
foreach port {fsb0_clk fsb1_clk cfg_clk} {
    lappend roots [[sink_net $port] getName]
}
set gates 0
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
        lappend roots [$gclk getName]
        incr gates
    }
}
utl::info FLW 56 "[llength $roots] tree roots, $gates behind clock gates"

# trees, leaves of at most eight sinks, the fanout limit of the library
clock_tree_synthesis -clk_nets [join $roots " "] -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]

# Liberty's fanout limit of 8 binds the trees too; the sink clustering keeps
# the leaves to it, but a root may drive more (clkbuf_0_fsb0_clk drove 16 in
# the second full pass). Such a buffer gets a twin on the same input, and the
# loads are split between them by position, each buffer at its loads' centre.
proc split_clock_fanout {} {
    global block
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= 8 || $driver eq ""} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf* $master]} {
            utl::warn FLW 62 "[$net getName] drives [llength $loads] loads from $master, not split"
            continue
        }
        set xs [lmap iterm $loads {lindex [iterm_xy $iterm] 0}]
        set ys [lmap iterm $loads {lindex [iterm_xy $iterm] 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
            ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [iterm_xy $iterm] $axis]}]]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        set input_net [[$inst findITerm A] getNet]
        set twin_name [$inst getName]_twin
        set twin_net [insert_driver $twin_name $master $input_net 0 0]
        set twin [$block findInst $twin_name]
        foreach group $groups buffer [list $inst $twin] {
            set sum_x 0.0
            set sum_y 0.0
            foreach entry $group {
                lassign [iterm_xy [lindex $entry 0]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            $buffer setLocation [expr {int($sum_x / [llength $group] * 1000)}] [expr {int($sum_y / [llength $group] * 1000)}]
        }
        foreach entry [lindex $groups 1] {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        utl::info FLW 63 "[$net getName]: [llength $loads] loads split between [$inst getName] and $twin_name"
        incr split
    }
    return $split
}
split_clock_fanout
estimate_parasitics -placement

# mean clock arrival at the registers of a clock, optionally on one side of
# the spine's middle
proc mean_register_arrival {clock {side all}} {
    global spine_mid
    report_checks -path_delay max > /dev/null
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {$side ne "all"} {
            lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
            if {($y > $spine_mid) != ($side eq "upper")} continue
        }
        set sum [expr {$sum + [pin_arrival $pin max]}]
        incr count
    }
    expr {$sum / $count}
}

# the earlier half is delayed at its root until the two halves meet
for {set step 0} {$step < 20} {incr step} {
    set upper [mean_register_arrival core_clk upper]
    set lower [mean_register_arrival core_clk lower]
    utl::info FLW 57 [format "core_clk registers above %.3f ns, below %.3f ns" $upper $lower]
    if {abs($upper - $lower) < 0.06} break
    set earlier [expr {$lower < $upper ? "lower" : "upper"}]
    delay_input core_clk_${earlier}_delay_$step [$block findInst core_clk_$earlier]
    estimate_parasitics -placement
}

# Each SRAM gets a buffer on a core_clk tree net of its own half, near its
# pins, whose arrival is nearest the lead, among nets that can take one more
# load. A hundred micrometres of distance weigh as 0.2 ns. The balancing
# below then brings the SRAM pins to the lead.
set core_mean [mean_register_arrival core_clk]
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_*core_clk_* [$inst getName]] && ![string match balance_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} continue
    set arrival [pin_arrival [get_pins [$inst getName]/X] max]
    lappend taps [list $net $arrival {*}[iterm_xy [$inst findITerm X]]]
}
set buffer_delay 0.2
set count 0
dict for {name pins} $sram_pins {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [iterm_xy [lindex $pin 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set target [expr {$core_mean - $sram_lead - $buffer_delay}]
    set best ""
    set best_cost inf
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        if {($tap_y > $spine_mid) != ($y > $spine_mid)} continue
        set cost [expr {abs($arrival - $target) + (abs($tap_x - $x) + abs($tap_y - $y)) / 500.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    if {$best eq ""} {
        utl::error FLW 58 "no core_clk tap for $name"
    }
    set out [insert_driver sram_clock_buffer_$count sg13g2_buf_8 [lindex $best 0] $x $y]
    foreach pin $pins {
        [lindex $pin 0] connect $out
    }
    utl::info FLW 52 [format "%s clocked from %s at %.3f ns, %.0f um away" $name [[lindex $best 0] getName] \
        [lindex $best 1] [expr {abs([lindex $best 2] - $x) + abs([lindex $best 3] - $y)}]]
    incr count
}

estimate_parasitics -placement

# The tree builder balances each root's tree on its own, so registers behind
# a clock gate arrive later than those beside it, the more so the more the
# gate drives. Each leaf buffer and each clock gate is a unit: an early unit
# gets buffers ahead of its input, a late one is moved to an earlier net of
# its half's tree, until every unit's registers meet the mean.
set ::balance_master sg13g2_buf_2
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            # the tree builder's dummy loads drive nothing
            if {[[$inst findITerm X] getNet] eq "NULL"} continue
            lappend found {*}[registers_below [[$inst findITerm X] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# units and tap nets of one half of the core_clk tree
proc walk_tree {net half} {
    global units taps
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master]} {
            if {[[$inst findITerm X] getNet] eq "NULL"} continue
            incr buffers
            walk_tree [[$inst findITerm X] getNet] $half
        } elseif {[string match *lgcp* $master]} {
            incr buffers
            lappend units [list $half $iterm [registers_below [[$inst findITerm GCLK] getNet]]]
        } else {
            lappend registers $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set inst [$driver getInst]
    lappend taps [list $half $net $driver]
    if {![llength $registers]} return
    if {$buffers == 0 && ![string match core_clk_upper* [$inst getName]] \
            && ![string match core_clk_lower* [$inst getName]]} {
        lappend units [list $half [$inst findITerm A] $registers]
    } else {
        # registers beside buffers or gates are units of their own
        foreach iterm $registers {
            lappend units [list $half $iterm [list $iterm]]
        }
    }
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival [pin_of $iterm] max]}]
    }
    expr {$sum / [llength $iterms]}
}

# The mean is fixed before the first round. Only the first round moves late
# units, to a nearby net with room; later rounds only add delay, which moves
# nothing else, so that the rounds converge.
set balance_count 0
set balance_mean [mean_register_arrival core_clk]
for {set round 0} {$round < 6} {incr round} {
    set core_mean $balance_mean
    set units {}
    set taps {}
    walk_tree [$block findNet core_clk_upper_out] upper
    walk_tree [$block findNet core_clk_lower_out] lower
    set early 0
    set late 0
    set worst 0.0
    foreach unit $units {
        lassign $unit half input registers
        set target $core_mean
        if {[string match RM_* [[[[lindex $registers 0] getInst] getMaster] getName]]} {
            set target [expr {$core_mean - $sram_lead}]
        }
        set error [expr {[mean_arrival $registers] - $target}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) < 0.06} continue
        set inst [$input getInst]
        lassign [$inst getLocation] x y
        if {$error < 0} {
            # one buffer of about 0.1 ns for each step
            set steps [expr {max(1, int(floor(-$error / 0.1 + 0.3)))}]
            for {set step 0} {$step < $steps} {incr step} {
                set net [$input getNet]
                $input disconnect
                set out [insert_driver balance_$balance_count $::balance_master $net [um $x] [um $y]]
                $input connect $out
                incr balance_count
            }
            incr early
        } elseif {$round == 0} {
            # an earlier net of the same half, near the unit, with room for a load
            set arrival [pin_arrival [pin_of $input] max]
            set wanted [expr {$arrival - $error}]
            set best ""
            set best_cost inf
            # A clock gate or an SRAM's buffer more than 0.15 ns late that
            # finds no such net may reach further, 400 um to the tap's driver
            # and 500 um of half perimeter, where it and the driver lie on
            # one side of the spine (both below it or both above it), so
            # that no wire goes round it. In the third full pass the two wait-queue gates
            # (g_queue[*].u_defer.u_wait_gate, 515 registers each, trees four
            # and five deep) hung on leaves and their registers came 0.31 and
            # 0.37 ns after the mean, the whole of the skew beyond the limit.
            set limits {{150.0 300.0 0}}
            if {$error > 0.15 && ([string match *lgcp* [[$inst getMaster] getName]] ||
                                  [string match sram_clock_buffer_* [$inst getName]])} {
                lappend limits {400.0 500.0 1}
            }
            foreach limit $limits {
                lassign $limit max_distance max_perimeter same_side
                if {$best ne ""} break
                foreach tap $taps {
                    lassign $tap tap_half net driver
                    if {$tap_half ne $half || [llength [$net getITerms]] > 7 || $net eq [$input getNet]} continue
                    # the new wire is taken as 0.1 ns for each 100 um. In the
                    # second full pass a gate moved to a net 400 um away was
                    # routed round the spine and arrived 1.2 ns late, so the
                    # first search keeps the tap's driver within 150 um and
                    # the net, with the unit, within 300 um of half perimeter.
                    lassign [iterm_xy $driver] tap_x tap_y
                    set distance [expr {abs($tap_x - [um $x]) + abs($tap_y - [um $y])}]
                    if {$distance > $max_distance} continue
                    if {$same_side && !(([um $y] < $spine_bottom && $tap_y < $spine_bottom) ||
                                        ([um $y] > $spine_top && $tap_y > $spine_top))} continue
                    set box_xs [list [um $x]]
                    set box_ys [list [um $y]]
                    foreach iterm [$net getITerms] {
                        lassign [iterm_xy $iterm] pin_x pin_y
                        lappend box_xs $pin_x
                        lappend box_ys $pin_y
                    }
                    if {[tcl::mathfunc::max {*}$box_xs] - [tcl::mathfunc::min {*}$box_xs] +
                        [tcl::mathfunc::max {*}$box_ys] - [tcl::mathfunc::min {*}$box_ys] > $max_perimeter} continue
                    set tap_arrival [expr {[pin_arrival [pin_of $driver] max] + $distance / 1000.0}]
                    if {$tap_arrival > $wanted} continue
                    set cost [expr {$wanted - $tap_arrival + $distance / 1000.0}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best $net
                        set best_distance $distance
                    }
                }
            }
            if {$best ne ""} {
                if {$best_distance > 150.0} {
                    utl::info FLW 79 [format "%s, %.3f ns late, moved to %s, %.0f um away" \
                        [$inst getName] $error [$best getName] $best_distance]
                }
                $input disconnect
                $input connect $best
                incr late
            }
        }
    }
    utl::info FLW 59 [format "balance round %d: mean %.3f ns, worst unit %.3f ns off, %d delayed, %d moved earlier" \
        $round $core_mean $worst $early $late]
    if {$early == 0 && $late == 0} break
    estimate_parasitics -placement
}

# buffers left without a load by a later move
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match balance_* [$inst getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {[llength [$out getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
        }
    }
}
estimate_parasitics -placement

set core_mean [mean_register_arrival core_clk]
utl::info FLW 50 "core_clk registers at [format %.3f $core_mean] ns"

# The bus trees are delayed at their root until they are about 1 ns shorter
# than the core_clk tree, and cfg_clk's until it equals the core_clk tree,
# since in scan shift one test clock drives cfg_clk and core_clk. Each step is
# one buffer between the port and the root.
foreach clock {fsb0_clk fsb1_clk cfg_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$clock eq "cfg_clk"} {
        set source 0.0
        set target [expr {$core_mean - 0.03}]
    } else {
        set source $bus_source
        set target [expr {$core_mean - $bus_lead}]
    }
    for {set step 0} {$step < 40} {incr step} {
        set tree [expr {[mean_register_arrival $clock] - $source}]
        if {$tree >= $target - 0.05} break
        set loads [$port_net getITerms]
        set out [insert_driver ${clock}_delay_$step sg13g2_buf_4 $port_net $x $y]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        estimate_parasitics -placement
    }
    utl::info FLW 51 "$clock tree [format %.3f $tree] ns after $step root buffers, target [format %.3f $target]"
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement

# no clock buffer may drive more than the library's fanout limit
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set count [expr {[llength [$net getITerms]] - 1}]
    if {$count > 8} {
        utl::warn FLW 64 "clock net [$net getName] drives $count loads"
    }
}

estimate_parasitics -placement
report_clock_arrivals $flow/cts_clocks.txt
check_supplies
write_checkpoint cts
