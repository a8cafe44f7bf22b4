# Sourced after flow/common.tcl by the stages from global routing on.

# Antenna diodes at the hardened blocks. The SRAMs' LEF states the gate and
# the wire of each input only as areas, and OpenROAD's check_antennas sees no
# more of a block than that. Measured on the GDS, with the gates and wire
# inside the SRAMs and a driver or diode counted only from the metal that
# joins it, a route into or out of an SRAM can break the technology LEF's
# cumulative ratio of 200 while check_antennas passes it, for instance where
# the route crosses an SRAM on Metal5 and so joins its driver only there.
# Every signal input of a block therefore has an sg13g2_antennanp beside it,
# and so has every standard-cell input on a net that a block drives, whatever
# the routes turn out to be.
#
# A pin is served when a diode on its own net lies within macro_diode_reach
# of it (um, from the pin to the diode's centre, along x plus along y). The
# floorplan keeps 40 um in front of an SRAM's pins free of cells for the
# nets into them (flow/floorplan.tcl), so a block input's diode lies just
# beyond that, and the rows there are full of the SRAMs' own logic: placed
# on the database repaired after the clock trees, the farthest lay 65 um from
# its pin, and the farthest cell input's 15 um. The reach is 80 um for a
# block input and 20 um (five rows) for a cell input, as check-macro-diodes
# has it.
set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach(block) 80.0
set ::macro_diode_reach(cell) 20.0

# {iterm kind} for every pin that needs a diode beside it: kind is block for
# a block's input and cell for a standard-cell input that a block drives
proc macro_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                lappend targets [list $iterm block]
            } elseif {$io eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $::macro_diode_master} continue
                    if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                    lappend targets [list $load cell]
                }
            }
        }
    }
    return $targets
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# the distance in um from a pin to the nearest diode on its net, or -1
proc macro_diode_distance {iterm} {
    lassign [iterm_point $iterm] x y
    set best -1
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ne $::macro_diode_master} continue
        set box [$inst getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best < 0 || $d < $best} {
            set best $d
        }
    }
    return [expr {$best < 0 ? -1 : [ord::dbu_to_microns $best]}]
}

# the targets with no diode within reach: {iterm kind distance}
proc macro_diode_missing {} {
    set missing {}
    foreach target [macro_diode_targets] {
        lassign $target iterm kind
        set d [macro_diode_distance $iterm]
        if {$d < 0 || $d > $::macro_diode_reach($kind)} {
            lappend missing [list $iterm $kind $d]
        }
    }
    return $missing
}

# Adds a diode beside each pin that lacks one, at the pin (a block input's
# just beyond the kept space, on the block's nearest side), left PLACED for
# the caller's legalisation. Returns the nets that got a diode, and leaves
# the names of the new diodes in ::macro_diodes_added.
proc add_macro_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    set index 0
    foreach inst [$block getInsts] {
        if {[regexp {^macro_diode_([0-9]+)$} [$inst getName] -> n] && $n >= $index} {
            set index [expr {$n + 1}]
        }
    }
    set offset [ord::microns_to_dbu 42.0]
    set nets {}
    set ::macro_diodes_added {}
    foreach entry [macro_diode_missing] {
        lassign $entry iterm kind
        lassign [iterm_point $iterm] x y
        if {$kind eq "block"} {
            set box [[$iterm getInst] getBBox]
            set sides [list \
                [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        lappend ::macro_diodes_added macro_diode_$index
        incr index
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    return [dict values $nets]
}

# Adds the missing diodes and places them with every other cell held, so
# that no diode already beside its pin is pushed away, in up to three rounds:
# a new diode that the legaliser puts beyond reach gets another. A
# legalisation of the whole design, after a repair round, can push a diode
# beyond reach too. Returns the nets that got a diode.
proc place_macro_diodes {} {
    set block [ord::get_db_block]
    set nets {}
    for {set round 1} {$round <= 3} {incr round} {
        set added [add_macro_diodes]
        if {![llength $added]} break
        lappend nets {*}$added
        set new {}
        foreach name $::macro_diodes_added {
            dict set new $name 1
        }
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    return [lsort -unique $nets]
}

# a line on the diodes at the blocks: targets, diodes, farthest and missing
proc report_macro_diodes {label} {
    set count(block) 0
    set count(cell) 0
    set far(block) 0.0
    set far(cell) 0.0
    set missing 0
    foreach target [macro_diode_targets] {
        lassign $target iterm kind
        incr count($kind)
        set d [macro_diode_distance $iterm]
        if {$d < 0 || $d > $::macro_diode_reach($kind)} {
            incr missing
        } elseif {$d > $far($kind)} {
            set far($kind) $d
        }
    }
    utl::info FLW 230 [format "%s: %d block inputs (farthest diode %.1f um) and %d cell inputs driven by blocks (%.1f um), %d without a diode within reach" \
        $label $count(block) $far(block) $count(cell) $far(cell) $missing]
    return $missing
}

# The fanout limit of the cells' Liberty (8) counts antenna diodes as loads,
# and sign-off leaves them aside: the nets over it by diodes alone
proc diode_only_fanout_nets {limit} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            }
        }
        if {$loads > $limit && $loads - $diodes <= $limit} {
            lappend nets [$net getName]
        }
    }
    return $nets
}
