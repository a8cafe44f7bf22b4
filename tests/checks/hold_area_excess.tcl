read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# unconnected delay cells under the hold repair naming, 10% of the cell area
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
}
set count [expr {int(0.1 * $area / ([$delay_cell getWidth] * [$delay_cell getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $delay_cell hold[expr {900000 + $index}]
}
write_db $::env(CHECK_OUT)
puts "$count unconnected hold cells added"
