set database $::env(CHECK_DB)
set pattern $::env(CHECK_HOLD_PATTERN)
set limit 8.0

if {![file readable $database]} {
    puts "check-hold-area: FAIL, cannot read $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# the flow also lists the cells that hold repair added, by name and master
set listed {}
set list_file [expr {[info exists ::env(CHECK_HOLD_LIST)] ? $::env(CHECK_HOLD_LIST) : ""}]
if {$list_file ne "" && [file readable $list_file]} {
    set listing [open $list_file]
    foreach line [split [read $listing] \n] {
        if {[regexp {^(\S+)\s+\S+$} $line -> name]} {
            dict set listed $name 1
        } elseif {[string trim $line] ne ""} {
            puts "check-hold-area: FAIL, unparsed line in $list_file: $line"
            exit 1
        }
    }
    close $listing
} else {
    set list_file ""
}

# logic cells only: fillers, decaps and antenna diodes are of class CORE SPACER
# or CORE ANTENNACELL, and the SRAMs are blocks
set total_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set hold_masters {}
set listed_area 0.0
set listed_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total_area [expr {$total_area + $area}]
    incr cell_count
    if {[dict exists $listed [$inst getName]]} {
        set listed_area [expr {$listed_area + $area}]
        incr listed_count
    }
    if {[regexp "^${pattern}\$" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}

if {$cell_count == 0} {
    puts "check-hold-area: FAIL, no standard cells in $database"
    exit 1
}
if {$hold_count == 0} {
    puts "check-hold-area: FAIL, no cell named like $pattern, so hold repair cells cannot be told apart"
    exit 1
}

set share [expr {100.0 * $hold_area / $total_area}]
dict for {name count} $hold_masters {
    puts [format "  %-24s %6d" $name $count]
}
puts [format "hold repair cells: %d of %d, %.1f of %.1f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
    $hold_count $cell_count $hold_area $total_area $share $limit]
if {$list_file ne ""} {
    set listed_share [expr {100.0 * $listed_area / $total_area}]
    puts [format "cells in %s: %d of %d listed found, %.1f um2, %.2f%%" \
        $list_file $listed_count [dict size $listed] $listed_area $listed_share]
    if {$listed_count == 0} {
        puts "check-hold-area: FAIL, none of the listed cells is in $database"
        exit 1
    }
    set share [expr {max($share, $listed_share)}]
}
if {$share >= $limit} {
    puts "check-hold-area: FAIL"
    exit 1
}
puts "check-hold-area: PASS"
exit 0
