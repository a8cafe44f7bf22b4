# The failing case of checks/macro_diodes.tcl: of the SRAM inputs that are
# the only block pins on their nets, the diodes beside the first two found
# are removed, and those beside a third are moved 150 um along the block's
# edge.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
        # a net into one block pin only, so that each fault touches one pin
        set diodes {}
        set block_pins 0
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$master getName] eq "sg13g2_antennanp"} {
                lappend diodes [$other getInst]
            } elseif {[$master isBlock]} {
                incr block_pins
            }
        }
        if {[llength $diodes] && $block_pins == 1} {
            lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $diodes]
        }
        if {[llength $found] == 3} break
    }
    if {[llength $found] == 3} break
}
if {[llength $found] < 3} {
    puts "fewer than three SRAM inputs with a diode in $::env(CHECK_DB)"
    exit 1
}
foreach entry [lrange $found 0 1] {
    lassign $entry name diodes
    foreach diode $diodes {
        odb::dbInst_destroy $diode
    }
    puts "$name: [llength $diodes] diodes removed"
}
lassign [lindex $found 2] name diodes
foreach diode $diodes {
    lassign [$diode getLocation] x y
    $diode setLocation [expr {$x + 150 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
}
puts "$name: [llength $diodes] diodes moved 150 um"
write_db $::env(CHECK_OUT)
