source flow/common.tcl
load_checkpoint floorplan

# scan_replace crashes once the supply connections or the power grid exist,
# so every flop becomes a scan flop here, ahead of both
scan_replace

# until the chains are stitched each scan flop shifts from its own output
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} continue
    incr flops
    if {$master ne "sg13g2_sdfrbpq_1"} {
        lappend others [$inst getName]
        continue
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}
if {[llength $others]} {
    utl::error FLW 30 "[llength $others] flops are not sg13g2_sdfrbpq_1, first [lindex $others 0]"
}
utl::info FLW 31 "$flops flops replaced by sg13g2_sdfrbpq_1"

check_constrained
write_checkpoint scan
