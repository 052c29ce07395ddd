set unscanned_patterns {u_clkgen.* *sync_stage1_reg}
set scan_column_width 4.32
set scan_link_length 10.0     ;# um, longer shift links get a buffer at their driver

# PARTITION CHAINS
set partition_chains {}
foreach chain {0 1 2 3} {
    set file [open build/ocu_part/scan/chain_$chain.txt]
    lappend partition_chains [split [string trim [read $file]] "\n"]
    close $file
}

# CHAINS
# Group g holds u_part{g} and u_part{g+4}, which carry top chains 8g to 8g+3 and 8g+4 to 8g+7. In group 0 the top's
# own registers stand in front of the partition chains. The other groups pass straight through, as the RTL wires them.
set chains {}
set chain_rows {}
foreach group {0 1 2 3} {
    foreach half {0 1} {
        set part u_part[expr {$group + 4 * $half}]
        foreach chain {0 1 2 3} {
            set number [expr {8 * $group + 4 * $half + $chain}]
            set tail [lmap register [lindex $partition_chains $chain] {string cat $part/ $register}]
            if {$group == 0} {
                lappend chains [dict create chain $number group 0 source "scan_in\[$number\]" sink "$part/scan_in\[$chain\]" tail $tail]
            } else {
                lappend chain_rows [list $number $group $tail]
            }
        }
    }
}
