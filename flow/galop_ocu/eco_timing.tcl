# Setup and hold by VT swaps, sourced by the ECO's timing step with SS and FF loaded. A swap keeps the cell's
# layout apart from its VT layer, so no wire changes. Each swap is timed at once and undone if it costs the other
# check its margin.

# The cells on a path's data part that a swap may change: standard cells only, since the partitions and SRAMs have no
# flavour to change to.
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {_ASAP7_75t_[LR]$} [get_property $cell ref_name]]} {
            lappend cells [get_full_name $cell]
        }
    }
    return $cells
}

# The worst slack of a check through any signal pin of the cell, in ps, at the worst corner.
proc cell_slack {name side} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] ni {input output} || [get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc swap_flavour {name flavour} {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    replace_cell $cell [string range $master 0 end-1]$flavour
    return $master
}

# SETUP
# Every RVT cell on a path within 5 ps of a setup miss goes to LVT. A hold buffer goes too where its hold slack stays
# 5 ps or more: the walker's entry inputs kept seven hold buffers in T14 after routing had left their port registers
# 143 ps early, and missed setup by 2.9 ps.
set picked [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 5] {
    foreach name [path_cells $path_end] {
        if {[string match *_R [get_property [get_cells $name] ref_name]]} {
            dict set picked $name 1
        }
    }
}
set setup_swaps 0
foreach name [dict keys $picked] {
    set before [swap_flavour $name L]
    if {[string match hold* $name] && [cell_slack $name min] < 5} {
        replace_cell [get_cells $name] $before
        continue
    }
    lappend swaps $name [get_property [get_cells $name] ref_name]
    incr setup_swaps
}
puts "eco: $setup_swaps cells on paths within 5 ps of a setup miss to LVT"

# HOLD
# Paths within 2 ps of a hold miss take one LVT cell to RVT per round, nearest the endpoint first, where setup keeps
# 10 ps through it. Sign-off left 31 such endpoints at FF in T14, none worse than -6.5 ps. The paths are read in
# full first, because a swap invalidates the paths found.
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    set paths [lmap path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 2] {
        lreverse [path_cells $path_end]
    }]
    foreach path $paths {
        foreach name $path {
            if {![string match *_L [get_property [get_cells $name] ref_name]] || [cell_slack $name max] < 20} {
                continue
            }
            set before [swap_flavour $name R]
            if {[cell_slack $name max] < 10} {
                replace_cell [get_cells $name] $before
                continue
            }
            lappend swaps $name [get_property [get_cells $name] ref_name]
            incr changed
            break
        }
    }
    puts "eco: hold round $round, $changed cells to RVT"
    incr hold_swaps $changed
    if {!$changed} {
        break
    }
}
puts "eco: $hold_swaps cells on paths within 2 ps of a hold miss to RVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/eco.hold.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $build/reports/eco.setup.rpt
