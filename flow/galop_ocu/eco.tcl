source flow/lib/stage.tcl
set corners {SS}
set ::clock_tree_built 1
open_stage route flow
set block [ord::get_db_block]
file mkdir $build/eco

# The stage runs twice. The first session extracts the routed database and picks the cells to change, and the second
# changes them in a fresh copy, because extraction drops the router's patches from the database in memory.
if {$::env(ECO_STEP) eq "apply"} {
    set file [open $build/eco/swaps.txt]
    set swaps [read $file]
    close $file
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
    foreach buffer $chain {
        if {[pin_latency $pin] >= $target - 5} {
            break
        }
        set master [[$buffer getMaster] getName]
        if {![string match *_ASAP7_75t_L $master]} {
            continue
        }
        set master [string range $master 0 end-1]R
        replace_cell [get_cells [$buffer getName]] $master
        lappend swaps [$buffer getName] $master
    }
    puts [format "eco: %s from %.1f to %.1f ps, %d buffers in its chain" $pin $before [pin_latency $pin] [llength $chain]]
}
puts "eco: [expr {[llength $swaps] / 2}] buffers to RVT"

# SETUP
# Every RVT cell on a path within 5 ps of a setup miss goes to LVT, as in the partition's ECO, apart from hold
# buffers, whose delay other paths need. Hold repair with 30 ps in hand had put a hold buffer on the output of
# change_ppn[18]_reg, which also starts the spine's worst setup path (T14 on the views of P14t: -20.8 ps at
# u_fill.walk_stale[0]_reg). The paths are read in full first, because a swap invalidates the paths found.
set picked [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 5] {
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        set name [get_full_name $cell]
        if {[string match *_ASAP7_75t_R [get_property $cell ref_name]] && ![string match hold* $name]} {
            dict set picked $name 1
        }
    }
}
set setup_swaps 0
foreach name [dict keys $picked] {
    set cell [get_cells $name]
    set master [string range [get_property $cell ref_name] 0 end-1]L
    replace_cell $cell $master
    lappend swaps $name $master
    incr setup_swaps
}
puts "eco: $setup_swaps cells on paths within 5 ps of a setup miss to LVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set file [open $build/eco/swaps.txt w]
puts $file $swaps
close $file
