set block [ord::get_db_block]
set db [ord::get_db]

# LATE REGISTER
# Sixteen buffers in series ahead of one flop's clock pin, placed beside it.
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
$flop rename planted_late_flop
set pin [$flop findITerm CLK]
set net [$pin getNet]
set location [$flop getLocation]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 16} {incr index} {
    set stage [odb::dbInst_create $block $buffer planted_clock_delay_$index]
    $stage setLocation {*}$location
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block planted_clock_net_$index]
    [$stage findITerm Y] connect $net
}
$pin disconnect
$pin connect $net
