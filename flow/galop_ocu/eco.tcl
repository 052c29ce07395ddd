source flow/lib/stage.tcl
# The timing step reads both corners, since its swaps are judged on setup at SS and hold at FF. The functional
# constraints have no generated clock, whose latency would mix the corners.
set corners [expr {$::env(ECO_STEP) eq "timing" ? {SS FF} : {SS}}]
set ::clock_tree_built 1
if {$::env(ECO_STEP) eq "timing"} {
    read_db $build/route.odb
    read_timing_views
    set_kit_dont_use
    source $kit/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
    open_stage route flow
}
set block [ord::get_db_block]
file mkdir $build/eco

proc read_swaps {} {
    global build
    set file [open $build/eco/swaps.txt]
    set swaps [read $file]
    close $file
    return $swaps
}

# The stage runs in three sessions. The first extracts the routed database and aligns the partition pins, the second
# changes cells for setup and hold on both corners, and the third makes all changes in a fresh copy, because
# extraction drops the router's patches from the database in memory.
if {$::env(ECO_STEP) eq "apply"} {
    set swaps [read_swaps]
    foreach {inst master} $swaps {
        replace_cell [get_cells $inst] $master
    }
    puts "eco: [expr {[llength $swaps] / 2}] cells changed"
    save_stage eco
    exit
}

# NET NAMES
# A net that shares its name with an instance, as insert_buffer leaves them, loses its wires when the SPEF is read
# back, so such nets take a suffix first, as in the finishing stage.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# PARASITICS
if {$::env(ECO_STEP) eq "timing"} {
    foreach corner $corners {
        read_spef -corner $corner $build/eco/route.spef
    }
    # The port budgets count from the register nearest the clock's mean arrival, which is picked as the constraints
    # are read. Read before the parasitics, the pick rested on unloaded nets, and this step read the request inputs
    # at FF 6 ps better than sign-off did (T26). With the parasitics first it read them 1.3 ps worse.
    read_sdc constraints/$design/flow.sdc
    set swaps [read_swaps]
    foreach {inst master} $swaps {
        replace_cell [get_cells $inst] $master
    }
    source flow/galop_ocu/eco_timing.tcl
    set file [open $build/eco/swaps.txt w]
    puts $file $swaps
    close $file
    exit
}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/eco/route.spef
read_spef $build/eco/route.spef

# PARTITION CLOCK PINS
# The clock tree stage aligns the partition pins on placement estimates, and the routed repeater chains to the far
# partitions came out up to 100 ps faster than estimated. An early pin is moved here toward the top registers' mean
# arrival less the partition's mean tree delay, as sign-off measures both. The buffers of its own chain go from LVT to
# RVT, nearest the pin first. The two flavours share their layout apart from the VT layer, so the routing stays as it
# is and no new wire is needed.
set file [open [dict get $block_libs SS]]
set text [read $file]
close $file
regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> shortest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> longest
set insertion [expr {($shortest + $longest) / 2}]

proc pin_latency {pin} {
    set object [get_pins $pin]
    expr {([get_property $object arrival_min_rise] + [get_property $object arrival_max_rise]) / 2}
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set mean [mean_clock_arrival clk_core]
set target [expr {$mean - $insertion}]
puts [format "eco: top registers at %.1f ps, partition pins due at %.1f ps" $mean $target]

set swaps {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    if {[[[$block findInst $inst] getMaster] getName] ni $hardened} {
        continue
    }
    set pin $inst/clk
    set before [pin_latency $pin]

    # The chain ends at the group mux's output buffer, which two partitions share.
    set chain {}
    set driver [net_driver [[[$block findInst $inst] findITerm clk] getNet]]
    while {$driver ne "" && [regexp {^clock_(repeater|delay)} [$driver getName]]} {
        lappend chain $driver
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    # A swap that would take the pin further past the target than it stood short of it is undone, and the chain
    # ends there. Stopping at the first swap past the target left u_part2 9 ps late in T14.
    foreach buffer $chain {
        set latency [pin_latency $pin]
        if {$latency >= $target} {
            break
        }
        set master [[$buffer getMaster] getName]
        if {![string match *_ASAP7_75t_L $master]} {
            continue
        }
        set slower [string range $master 0 end-1]R
        replace_cell [get_cells [$buffer getName]] $slower
        if {[pin_latency $pin] - $target > $target - $latency} {
            replace_cell [get_cells [$buffer getName]] $master
            break
        }
        lappend swaps [$buffer getName] $slower
    }
    puts [format "eco: %s from %.1f to %.1f ps, %d buffers in its chain" $pin $before [pin_latency $pin] [llength $chain]]
}
puts "eco: [expr {[llength $swaps] / 2}] buffers to RVT"

report_worst_slack -max -digits 1
set file [open $build/eco/swaps.txt w]
puts $file $swaps
close $file
