source flow/lib/stage.tcl
read_db $build/place.odb
read_timing_views
set_kit_dont_use
source $kit/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
source flow/$design/scan.tcl

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A tie cell is removed with its net once the last pin on that net has moved to a chain.
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    drop_tie $old
}

# The net that the chain's first scan input joins: the port's own net, or the output of its port buffer.
proc chain_source {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# UNSCANNED FLOPS
# Synchronizer first stages and the clock generator's counter stay out of the chains. Their scan enable is tied low,
# because the counter must keep running while scan_en is high in shift mode.
set scanned {}
set unscanned {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set keep 1
    foreach pattern $unscanned_patterns {
        if {[string match $pattern $name]} {
            set keep 0
        }
    }
    if {$keep} {
        lappend scanned $inst
    } else {
        lappend unscanned $name
        set tie [odb::dbInst_create $block $tie_master ${name}_se_tie]
        set tie_net [odb::dbNet_create $block ${name}_se_tie]
        [$tie findITerm L] connect $tie_net
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        move_pin [$inst findITerm SE] $tie_net
    }
}
puts "scan: [llength $scanned] flops in chains, [llength $unscanned] kept out: [lsort $unscanned]"

# ORDER BY LOCATION
# Registers are shared out so that every stitched chain, with the partition chain that follows it, has the same
# length to one flop. The flops are cut into one vertical strip per chain, and each strip is walked in columns of
# alternating direction.
set total [llength $scanned]
foreach chain $chains {
    incr total [llength [dict get $chain tail]]
}
set chain_count [llength $chains]
set share [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set sorted [lsort -integer -index 1 [lmap inst $scanned {list $inst {*}[center $inst]}]]
set column_width [expr {round($scan_column_width * $dbu)}]
set first 0
set orders {}
foreach chain $chains {
    set count [expr {$share + ([llength $orders] < $extra) - [llength [dict get $chain tail]]}]

    # Flops behind one clock gate follow each other, because a shift path between two gated branches loses the whole
    # tree below the gate to on-chip variation and needs hold buffers. The gated groups of the strip are taken from
    # north to south, with the northernmost last, so that both ends of the chain lie near the scan ports.
    set groups {}
    foreach entry [lrange $sorted $first [expr {$first + $count - 1}]] {
        lassign $entry inst x y
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    incr first $count
    set ranked {}
    dict for {clock members} $groups {
        set top [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
        lappend ranked [list $members $top]
    }
    set order {}
    set ranked [lsort -integer -decreasing -index 1 $ranked]
    foreach group [concat [lrange $ranked 1 end] [lrange $ranked 0 0]] {
        set strip {}
        foreach member [lindex $group 0] {
            lassign $member inst x y
            set column [expr {$x / $column_width}]
            lappend strip [list $inst $column [expr {$column % 2 ? $y : -$y}]]
        }
        lappend order {*}[lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $strip]] {lindex $entry 0}]
    }
    lappend orders $order
}

# STITCH
# SDFH has only QN, so each flop inverts the shifted data, and the parity of every chain is recorded.
file mkdir $build/scan
set map [open $build/scan/chains.tsv w]
puts $map "chain\tgroup\tlength\tfirst\tlast\tparity"
foreach chain $chains flops $orders {
    set net [chain_source [dict get $chain source]]
    set previous ""
    foreach flop $flops {
        move_pin [$flop findITerm SI] $net
        if {$previous ne ""} {
            lappend links [list $previous [$flop findITerm SI]]
        }
        set net [[$flop findITerm QN] getNet]
        set previous $flop
    }

    # The sink is the scan input of a partition, or an output port fed through its buffer if it has one.
    set sink [dict get $chain sink]
    if {[regexp {^(\w+)/(\S+)$} $sink -> instance pin]} {
        move_pin [[$block findInst $instance] findITerm $pin] $net
        lappend links [list $previous [[$block findInst $instance] findITerm $pin]]
    } else {
        set bterm [$block findBTerm $sink]
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            move_pin [$driver findITerm A] $net
            lappend links [list $previous [$driver findITerm A]]
        } else {
            set old [$bterm getNet]
            $bterm disconnect
            $bterm connect $net
            if {$driver ne ""} {
                drop_tie $old
            }
        }
    }
    lappend chain_rows [list [dict get $chain chain] [dict get $chain group] [concat [lmap flop $flops {$flop getName}] [dict get $chain tail]]]
}
foreach row [lsort -integer -index 0 $chain_rows] {
    lassign $row chain group names
    set length [llength $names]
    puts $map [join [list $chain $group $length [lindex $names 0] [lindex $names end] [expr {$length % 2}]] \t]
    set list [open $build/scan/chain_$chain.txt w]
    puts $list [join $names \n]
    close $list
}
close $map
puts [exec cat $build/scan/chains.tsv]

# LONG SHIFT LINKS
# A shift link that leaves its neighbourhood gets a buffer beside its driver, so that the long wire loads the buffer
# and not the flop's functional output.
set isolated 0
foreach link $links {
    lassign $link driver load
    lassign [center $driver] driver_x driver_y
    lassign [center [$load getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $scan_link_length * $dbu} {
        set name scan_link[incr isolated]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
            -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] -buffer_name $name -net_name $name
    }
}
puts "scan: $isolated long shift links buffered"

# PORT BUFFERS
# Every scan port that now switches gets a buffer, unless a buffer already stands at it.
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered && [llength [$net getITerms]]} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name [string map {[ _ ] ""} [$bterm getName]]_buffer
    }
}

set ties 0
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        incr ties
    }
}
puts "scan: $ties tie cells left"

# REPAIR AND LEGALIZATION
# Wires longer than 150 um get repeaters. At the top a chain runs from the spine to the farthest partitions over the
# others, and its repeaters are legalized into the channels between them.
read_sdc constraints/$design/flow.sdc
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement
check_placement
estimate_parasitics -placement
report_setup scan

save_stage scan
