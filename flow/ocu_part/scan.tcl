set unscanned_patterns {}
set scan_column_width 4.32
set scan_link_length 10.0     ;# um, longer shift links get a buffer at their driver

# CHAINS
# Four chains, scan_in[k] to scan_out[k]. The partition does not know its shift group, so the map leaves it open.
set chains {}
set chain_rows {}
foreach chain {0 1 2 3} {
    lappend chains [dict create chain $chain group - source "scan_in\[$chain\]" sink "scan_out\[$chain\]" tail {}]
}
