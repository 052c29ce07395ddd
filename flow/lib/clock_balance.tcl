# CLOCK TREE BALANCING
# The tree builder leaves the registers behind clock gates later than the free ones and spreads the leaves of one
# clock over 100 to 200 ps. These procedures delay the early part of a built tree with buffers, each as high in the
# tree as the leaves below it allow, so that few buffers move many registers.

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate.
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        return [$inst findITerm A]
    }
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    return ""
}

# Mean arrival at the register clock pins of each cell that drives them, as a dict. An empty clock name takes the
# registers of every clock.
proc clock_leaf_means {clock} {
    set arrivals [dict create]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        if {$clock ne "" && [get_full_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        dict lappend arrivals [get_full_name $driver] [get_property $pin arrival_max_rise]
    }
    dict map {driver values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}

# Delays the clock input of one tree cell by a chain of buffers placed at the cell.
proc clock_delay_cell {inst count buffer} {
    set input [clock_input $inst]
    set pin [$inst getName]/[[$input getMTerm] getName]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$input getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) / double($dbu)}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name clock_balance -net_name clock_balance
        set pin [[clock_net_driver [$input getNet]] getName]/A
    }
}

# One round: every leaf below the target is owed the difference, and each tree cell takes, in whole steps, what all the
# leaves below it are still owed, from the root down. A cell takes a further step once it is owed the given share of
# one. Returns the number of buffers added.
proc clock_balance_round {means target step buffer share} {
    set block [ord::get_db_block]
    set owed [dict create]
    set depth [dict create]
    dict for {leaf mean} $means {
        set inst [$block findInst $leaf]
        if {$inst eq "NULL" || [clock_input $inst] eq "" || $mean <= 0} {
            continue
        }
        set need [expr {$target - $mean}]
        set chain {}
        while {$inst ne "" && [clock_input $inst] ne ""} {
            lappend chain $inst
            set inst [clock_net_driver [[clock_input $inst] getNet]]
        }
        set level [llength $chain]
        foreach inst $chain {
            set name [$inst getName]
            if {![dict exists $owed $name] || $need < [dict get $owed $name]} {
                dict set owed $name $need
            }
            incr level -1
            dict set depth $name $level
        }
    }

    set added 0
    set given [dict create]
    set order [lsort -integer -index 1 [lmap name [dict keys $owed] {list $name [dict get $depth $name]}]]
    foreach entry $order {
        set name [lindex $entry 0]
        set inst [$block findInst $name]
        set above 0
        set parent [clock_net_driver [[clock_input $inst] getNet]]
        if {$parent ne "" && [dict exists $given [$parent getName]]} {
            set above [dict get $given [$parent getName]]
        }
        set count [expr {int(([dict get $owed $name] - $above) / $step + 1.0 - $share)}]
        if {$count >= 1} {
            clock_delay_cell $inst $count $buffer
            incr added $count
        }
        dict set given $name [expr {$above + max(0, $count) * $step}]
    }
    return $added
}

# Mean delay of the balancing buffers placed so far, from input to output.
proc clock_balance_step {} {
    set delays {}
    foreach inst [get_cells -quiet clock_balance*] {
        set input [get_property [get_pins [get_full_name $inst]/A] arrival_max_rise]
        set output [get_property [get_pins [get_full_name $inst]/Y] arrival_max_rise]
        lappend delays [expr {$output - $input}]
    }
    if {![llength $delays]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

# Balances the leaves of a clock toward a percentile of their means, in a few rounds, since a buffer's delay depends
# on where it stands. The first round counts whole steps of a long step, so that no leaf passes the target. Later
# rounds count with the delay that the buffers placed so far show, and a cell owed two thirds of a step takes one more.
# Counted in whole steps alone, a leaf could stay a full step (31 ps) early, which left two leaves of P25 30 ps
# below the rest. With the two-thirds rule a leaf passes the target by at most a third of a step, about the spread of
# the leaves already above it. Returns the target.
proc balance_clock_tree {clock percentile step buffer} {
    set means [clock_leaf_means $clock]
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
    set count [llength $sorted]
    puts [format "clock: leaves from %.1f to %.1f ps, 10th to 90th percentile %.1f to %.1f ps" [lindex $sorted 0] \
        [lindex $sorted end] [lindex $sorted [expr {int(0.1 * $count)}]] [lindex $sorted [expr {int(0.9 * $count)}]]]
    for {set round 0} {$round < 4} {incr round} {
        set added [clock_balance_round $means $target $step $buffer [expr {$round ? 2.0 / 3.0 : 1.0}]]
        estimate_parasitics -placement
        set means [clock_leaf_means $clock]
        set sorted [lsort -real [dict values $means]]
        set count [llength $sorted]
        puts [format "clock: balance round %d, target %.1f ps, %d buffers, leaves from %.1f to %.1f ps, 10th to 90th percentile %.1f to %.1f ps" \
            $round $target $added [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {int(0.1 * $count)}]] \
            [lindex $sorted [expr {int(0.9 * $count)}]]]
        if {!$added && $round} {
            break
        }
        set measured [clock_balance_step]
        if {$measured ne ""} {
            set step $measured
            puts [format "clock: balancing buffers take %.1f ps" $step]
        }
    }
    return $target
}

# EARLY REGISTERS ON SHARED LEAVES
# A tree cell that drives registers and, through further cells, other registers is owed only what its latest leaf is
# owed, so the balancing cannot delay the registers that it drives itself. Such registers still owed the given share
# of a step or more after the balancing get a chain of buffers of their own, one for each driver, in two rounds.
proc clock_delay_early_registers {clock target step buffer share} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set round 0} {$round < 2} {incr round} {
        set early [dict create]
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
            if {$clock ne "" && [get_full_name [get_property $pin clocks]] ne $clock} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$target - $arrival >= $share * $step} {
                set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
                dict lappend early [get_full_name $driver] [list $pin $arrival]
            }
        }
        set added 0
        set registers 0
        dict for {driver entries} $early {
            incr registers [llength $entries]
            set arrivals [lmap entry $entries {lindex $entry 1}]
            set count [expr {int(($target - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]) / $step + 1.0 - $share)}]
            if {$count < 1} {
                continue
            }
            # The pins are kept as timer objects, since a register's name holds brackets that a pattern would read.
            set pins [lmap entry $entries {lindex $entry 0}]
            lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $buffer -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name clock_delay -net_name clock_delay
                set driver_pin [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
                set pins [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction == input"]
            }
            incr added $count
        }
        estimate_parasitics -placement
        set means [clock_leaf_means $clock]
        set sorted [lsort -real [dict values $means]]
        puts [format "clock: %d registers on %d drivers early, %d buffers, leaves now from %.1f to %.1f ps" \
            $registers [dict size $early] $added [lindex $sorted 0] [lindex $sorted end]]
        if {!$added} {
            break
        }
    }
}
