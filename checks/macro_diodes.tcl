# check-macro-diodes: every signal input of a hardened block (an SRAM) and
# every standard-cell input on a net that a block drives has an antenna
# diode (sg13g2_antennanp) on its own net beside it: within 80 um of a block
# input, whose diode lies beyond the 40 um that the floorplan keeps free of
# cells in front of the SRAM's pins, and within 20 um (five rows) of a cell
# input, from the pin to the diode's centre along x plus along y. This is the rule that the flow keeps (flow/macro_diodes.tcl),
# counted here on its own; the ratios themselves are check-antenna-gds's.
#
#   CHECK_DB=build/flow/final.odb openroad -no_init -exit checks/macro_diodes.tcl
set database $::env(CHECK_DB)
set reach(block) 80.0
set reach(cell) 20.0
set diode_master sg13g2_antennanp

if {![file readable $database]} {
    puts "check-macro-diodes: FAIL, cannot read $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the pin's own shapes, else its cell's box
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    return [centre [[$iterm getInst] getBBox]]
}

set count(block) 0
set count(cell) 0
set blocks 0
set far(block) 0.0
set far(cell) 0.0
set misses {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr blocks
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        switch [[$iterm getMTerm] getIoType] {
            INPUT {
                lappend pins [list $iterm block]
            }
            OUTPUT {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $diode_master} continue
                    if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                    lappend pins [list $load cell]
                }
            }
        }
        foreach entry $pins {
            lassign $entry pin kind
            incr count($kind)
            lassign [pin_point $pin] x y
            set best -1
            foreach other [[$pin getNet] getITerms] {
                if {[[[$other getInst] getMaster] getName] ne $diode_master} continue
                lassign [centre [[$other getInst] getBBox]] dx dy
                set d [expr {(abs($dx - $x) + abs($dy - $y)) / $dbu}]
                if {$best < 0 || $d < $best} {
                    set best $d
                }
            }
            set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            if {$best < 0} {
                lappend misses "$name ($kind input): no diode on net [[$pin getNet] getName]"
            } elseif {$best > $reach($kind)} {
                lappend misses [format "%s (%s input): nearest diode %.1f um away, reach %.0f um" \
                    $name $kind $best $reach($kind)]
            } elseif {$best > $far($kind)} {
                set far($kind) $best
            }
        }
    }
}

puts [format "check-macro-diodes: %s, %d blocks; %d block inputs (farthest diode %.1f um), %d cell inputs driven by blocks (%.1f um)" \
    $database $blocks $count(block) $far(block) $count(cell) $far(cell)]
foreach miss [lrange $misses 0 49] {
    puts "  $miss"
}
if {[llength $misses] > 50} {
    puts "  and [expr {[llength $misses] - 50}] more"
}
if {$blocks == 0 || $count(block) == 0} {
    puts "check-macro-diodes: FAIL, no block inputs found in $database"
    exit 1
}
if {[llength $misses]} {
    puts "check-macro-diodes: FAIL, [llength $misses] pins without a diode beside them"
    exit 1
}
puts "check-macro-diodes: PASS"
