# The failing case of checks/macro_diodes.tcl: the diodes beside the first
# two SRAM inputs found are removed, and the diode beside one more is moved
# 150 um along the block's edge.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
        set diodes {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes [$other getInst]
            }
        }
        if {[llength $diodes]} {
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
