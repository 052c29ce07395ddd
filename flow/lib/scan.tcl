# Each DFFHQN flop becomes the SDFH flop of the same drive and Vt. Both have only QN, so no output is inverted.
proc swap_to_scan_flops {enable_port tie_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet $enable_port]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_in_tie]
    set tie_net [odb::dbNet_create $block scan_in_tie]
    [$tie findITerm L] connect $tie_net
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $tie_net
        incr count
    }
    return $count
}
