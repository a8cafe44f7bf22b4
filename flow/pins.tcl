# each interface takes the longest stretch of its edge that no macro touches,
# 10 um clear of the macro corners
proc free_span {edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set touch [ord::microns_to_dbu 5.0]
    set margin [ord::microns_to_dbu 10.0]
    if {$edge in {top bottom}} {
        set low [$die xMin]
        set high [$die xMax]
    } else {
        set low [$die yMin]
        set high [$die yMax]
    }

    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        switch $edge {
            bottom { set near [expr {[$box yMin] - [$core yMin] <= $touch}] }
            top { set near [expr {[$core yMax] - [$box yMax] <= $touch}] }
            left { set near [expr {[$box xMin] - [$core xMin] <= $touch}] }
            right { set near [expr {[$core xMax] - [$box xMax] <= $touch}] }
        }
        # the side edges also stop level with the north and south bands
        if {$edge in {left right}} {
            set near [expr {$near || [$box yMin] - [$core yMin] <= $touch || [$core yMax] - [$box yMax] <= $touch}]
        }
        if {!$near} continue
        if {$edge in {top bottom}} {
            lappend taken [list [$box xMin] [$box xMax]]
        } else {
            lappend taken [list [$box yMin] [$box yMax]]
        }
    }

    set best {0 0}
    set start $low
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
        lassign $span from to
        if {$from - $start > [lindex $best 1] - [lindex $best 0]} {
            set best [list $start $from]
        }
        set start [expr {max($start, $to)}]
    }
    lassign $best from to
    if {$from > $low} {
        set from [expr {$from + $margin}]
    }
    if {$to < $high} {
        set to [expr {$to - $margin}]
    }
    return [list [ord::dbu_to_microns $from] [ord::dbu_to_microns $to]]
}

proc constrain_pins {} {
    set sides {
        left {fsb0_* rst_fsb0_n}
        right {fsb1_* rst_fsb1_n}
        bottom {mem_cpl_* bist_* slice_id* err_uncorrectable core_clk rst_core_n scan_*}
        top {reg_* cfg_clk rst_cfg_n}
    }
    set placed {}
    foreach {edge patterns} $sides {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    break
                }
            }
        }
        lassign [free_span $edge] from to
        if {($to - $from) < 2 * 0.48 * [llength $names]} {
            utl::error FLW 22 [format "%d pins do not fit in %.1f um of the %s edge" [llength $names] [expr {$to - $from}] $edge]
        }
        utl::info FLW 20 [format "%d pins on the %s edge from %.1f to %.1f um" [llength $names] $edge $from $to]
        set_io_pin_constraint -pin_names $names -region $edge:$from-$to
        lappend placed {*}$names
    }

    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $placed} {
            utl::error FLW 21 "port [$bterm getName] has no edge"
        }
    }
}
