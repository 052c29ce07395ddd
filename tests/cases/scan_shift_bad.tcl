set block [ord::get_db_block]
set db [ord::get_db]

proc chain_flop {chain index} {
    global block
    set file [open $::env(SCAN_LISTS)/chain_$chain.txt]
    set names [split [string trim [read $file]] \n]
    close $file
    return [$block findInst [lindex $names $index]]
}

# INVERTER IN CHAIN 1
set pin [[chain_flop 1 10] findITerm SI]
set net [$pin getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] planted_chain_inverter]
set inverted [odb::dbNet_create $block planted_chain_inverted]
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$pin disconnect
$pin connect $inverted

# CHAIN 2 BROKEN
set pin [[chain_flop 2 20] findITerm SI]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] planted_chain_tie]
set low [odb::dbNet_create $block planted_chain_low]
[$tie findITerm L] connect $low
$pin disconnect
$pin connect $low
