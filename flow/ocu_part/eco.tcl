source flow/lib/stage.tcl
set corners {SS FF}
set ::clock_tree_built 1
open_stage route func
set block [ord::get_db_block]
file mkdir $build/eco

# The stage runs twice. The first session extracts the routed database and picks the cells to change, and the second
# changes them in a fresh copy, because extraction drops the router's patches from the database in memory. Every
# change is a swap between the RVT and LVT flavours of one cell, which share their layout apart from the VT layer,
# so no wire changes.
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

# PARASITICS
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/eco/route.spef
foreach corner $corners {
    read_spef -corner $corner $build/eco/route.spef
}
set_propagated_clock [all_clocks]

proc to_lvt {cell} {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_R $master]} {
        return ""
    }
    set master [string range $master 0 end-1]L
    replace_cell $cell $master
    return $master
}
set swaps {}

# SETUP
# Every RVT cell on a path within 5 ps of a setup miss goes to LVT. The paths are read in full first, because a swap
# invalidates the paths found.
set picked [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 5] {
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $pin direction] eq "output" && [string match *_ASAP7_75t_R [get_property $cell ref_name]]} {
            dict set picked [get_full_name $cell] 1
        }
    }
}
foreach name [dict keys $picked] {
    lappend swaps $name [to_lvt [get_cells $name]]
}
puts "eco: [dict size $picked] cells on paths within 5 ps of a setup miss to LVT"

# SLEW
# Routing took one scan_en leaf of P13 to 324 ps at an ICG's test enable at FF, against the library's 320 ps. The
# driver of every input pin within 5% of that limit at either corner goes to LVT.
set slow_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > 304} {
            lappend slow_pins [list [get_full_name $pin] $slew [$iterm getNet]]
        }
    }
}
foreach entry $slow_pins {
    lassign $entry pin slew net
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set cell [get_cells -quiet [[$driver getInst] getName]]
            if {$cell eq ""} {
                continue
            }
            set name [get_full_name $cell]
            set master [to_lvt $cell]
            if {$master ne ""} {
                lappend swaps $name $master
            }
            puts [format "eco: %s at %.1f ps, driver %s %s" $pin $slew $name [expr {$master eq "" ? "kept" : "to $master"}]]
        }
    }
}

foreach entry $slow_pins {
    set pin [get_pins [lindex $entry 0]]
    puts [format "eco: %s now at %.1f ps" [lindex $entry 0] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

puts "eco: [expr {[llength $swaps] / 2}] cells to LVT"
set file [open $build/eco/swaps.txt w]
puts $file $swaps
close $file
