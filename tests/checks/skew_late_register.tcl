read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# two delay cells in front of one register's clock pin
set register ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    puts "no sg13g2_sdfrbpq_1 in $::env(CHECK_DB)"
    exit 1
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
foreach index {0 1} {
    set cell [odb::dbInst_create $block $delay_cell late_clock_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net
write_db $::env(CHECK_OUT)
puts "[$register getName]: clock delayed by two sg13g2_dlygate4sd3_1"
