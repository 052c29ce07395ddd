# Setup and hold by VT swaps, sourced by the ECO's timing step with SS and FF loaded. A swap keeps the cell's
# layout apart from its VT layer, so no wire changes. Each swap is timed at once and undone if it costs the other
# check its margin. The windows are wider than a miss, because sign-off read the walker and request ports about 4 ps
# worse than this session did on T14's route.
set setup_window 10
set hold_window 5
# Paths from input ports take a wider hold window, because their budgets count from a reference register that this
# session, with both corners loaded, picks nearest the mean of both, and sign-off at each corner alone. With the
# constraints read before the parasitics the two stood 18.9 ps apart at FF on T21's route (walk_rsp_entry[7] at
# +5.3 ps here, -13.4 ps in sign-off).
set input_hold_window 25

# The cells of a path from its startpoint on that a swap may change: standard cells only, since the partitions and
# SRAMs have no flavour to change to.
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
# Every RVT cell on a path within the window of a setup miss goes to LVT where its hold slack stays 2 ps or more, and
# a hold buffer where it stays 5 ps: the walker's entry inputs kept seven hold buffers in T14 after routing had left
# their port registers 143 ps early, and missed setup by 2.9 ps. The pass runs again after the hold swaps, which
# change the loads and slews of the paths around them. The paths are read in full first, because a swap invalidates
# the paths found.
proc repair_setup {} {
    global swaps setup_window
    set picked [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_window] {
        foreach name [path_cells $path_end] {
            if {[string match *_R [get_property [get_cells $name] ref_name]]} {
                dict set picked $name 1
            }
        }
    }
    set count 0
    foreach name [dict keys $picked] {
        set before [swap_flavour $name L]
        if {[cell_slack $name min] < ([string match hold* $name] ? 5 : 2)} {
            replace_cell [get_cells $name] $before
            continue
        }
        lappend swaps $name [get_property [get_cells $name] ref_name]
        incr count
    }
    return $count
}
puts "eco: [repair_setup] cells on paths within $setup_window ps of a setup miss to LVT"

# HOLD
# Paths within the window of a hold miss take one LVT cell to RVT per round, nearest the endpoint first, where setup
# keeps 10 ps through it. Sign-off left 31 such endpoints at FF in T14, none worse than -6.5 ps.
set hold_swaps 0
set blocked [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $input_hold_window] {
        if {[get_property $path_end slack] >= $hold_window && ![get_property [get_property $path_end startpoint] is_port]} {
            continue
        }
        lappend paths [list [get_full_name [get_property $path_end endpoint]] [lreverse [path_cells $path_end]]]
    }
    foreach entry $paths {
        lassign $entry endpoint cells
        set done 0
        foreach name $cells {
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
            set done 1
            break
        }
        if {!$done} {
            dict set blocked $endpoint 1
        }
    }
    puts "eco: hold round $round, $changed cells to RVT"
    incr hold_swaps $changed
    if {!$changed} {
        break
    }
}
puts "eco: $hold_swaps cells on paths within $hold_window ps of a hold miss, $input_hold_window ps from input ports, to RVT"

# REGISTER CLOCKS
# A hold miss whose data path has no LVT cell left, such as a hold buffer and an inverter between two leaves, is
# helped by its clocks instead. The launch register goes to RVT, whose clock-to-output is slower, then the capture
# register's clock cells go from RVT to LVT (mostly the leaf's clock gate) and the launch register's from LVT to RVT,
# nearest the register first. A clock cell moves every register behind it, so each swap stands only where the miss
# improves and no other path to or from those registers falls below its window, or further below it, in hold or in
# setup. T24 left three such paths at -2.4, -1.5 and -1.2 ps, and this step took them to +0.6, +21.0 and +1.8 ps
# in this session on T24's route, with three clock gates to LVT.

# The hold and setup endpoints within their windows on paths to or from the cells, with their slacks.
proc endpoints_within {cells} {
    global hold_window input_hold_window setup_window
    set within [dict create]
    foreach side {min max} {
        foreach direction {-to -from} {
            foreach path_end [find_timing_paths -path_delay $side $direction [get_cells $cells] -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $input_hold_window] {
                set slack [get_property $path_end slack]
                set window [expr {$side eq "max" ? $setup_window : \
                    ([get_property [get_property $path_end startpoint] is_port] ? $input_hold_window : $hold_window)}]
                if {$slack < $window} {
                    dict set within "$side [get_full_name [get_property $path_end endpoint]]" $slack
                }
            }
        }
    }
    return $within
}

# True when no endpoint of the second set is new or worse than in the first.
proc no_worse {before after skip} {
    dict for {key slack} $after {
        if {$key eq $skip} {
            continue
        }
        if {![dict exists $before $key] || $slack < [dict get $before $key] - 0.05} {
            return 0
        }
    }
    return 1
}

proc endpoint_hold {endpoint} {
    set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
    expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}
}

# The clock cells above a register, nearest first, up to the first one that also clocks a partition or more than 300
# registers.
proc clock_cells {register} {
    set cells {}
    set pin [get_pins $register/CLK]
    while {[llength $cells] < 4} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master]} {
            set input A
        } elseif {[string match ICG* $master]} {
            set input CLK
        } else {
            break
        }
        set name [get_full_name $cell]
        set sinks [clock_sinks $name]
        if {$sinks eq "" || [llength $sinks] > 300} {
            break
        }
        lappend cells [list $name $sinks]
        set pin [get_pins $name/$input]
    }
    return $cells
}

# The registers that a clock cell drives, or nothing where it also drives a partition or any other cell.
proc clock_sinks {name} {
    set sinks {}
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    while {[llength $outputs]} {
        set output [lindex $outputs 0]
        set outputs [lrange $outputs 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[string match SDFH* $master]} {
                lappend sinks [get_full_name $cell]
            } elseif {[string match BUF* $master] || ([string match ICG* $master] && [get_property $load lib_pin_name] eq "CLK")} {
                lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                return {}
            }
        }
    }
    return $sinks
}

proc try_clock_swap {endpoint name flavour sinks} {
    global swaps
    set cells [lsort -unique [concat $sinks [list $name]]]
    set hold [endpoint_hold $endpoint]
    set before [endpoints_within $cells]
    set master [swap_flavour $name $flavour]
    if {[endpoint_hold $endpoint] <= $hold + 0.05 || ![no_worse $before [endpoints_within $cells] "min $endpoint"]} {
        replace_cell [get_cells $name] $master
        return 0
    }
    lappend swaps $name [get_property [get_cells $name] ref_name]
    return 1
}

set clock_swaps 0
set missed {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $input_hold_window] {
    lappend missed [get_full_name [get_property $path_end endpoint]]
}
foreach endpoint $missed {
    set register [file dirname $endpoint]
    set cell [get_cells -quiet $register]
    if {$cell eq "" || ![string match SDFH* [get_property $cell ref_name]]} {
        continue
    }
    set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
    set start [get_property $path_end startpoint]
    set window [expr {[get_property $start is_port] ? $input_hold_window : $hold_window}]
    if {[endpoint_hold $endpoint] >= $window} {
        continue
    }
    set launch ""
    if {![get_property $start is_port] && [string match SDFH* [get_property [get_cells -of_objects $start] ref_name]]} {
        set launch [get_full_name [get_cells -of_objects $start]]
    }
    if {$launch ne "" && [string match *_L [get_property [get_cells $launch] ref_name]]} {
        incr clock_swaps [try_clock_swap $endpoint $launch R [list $launch]]
    }
    foreach entry [clock_cells $register] {
        lassign $entry name sinks
        if {[endpoint_hold $endpoint] >= $window} {
            break
        }
        if {[string match *_R [get_property [get_cells $name] ref_name]]} {
            incr clock_swaps [try_clock_swap $endpoint $name L $sinks]
        }
    }
    if {$launch ne ""} {
        foreach entry [clock_cells $launch] {
            lassign $entry name sinks
            if {[endpoint_hold $endpoint] >= $window} {
                break
            }
            if {[string match *_L [get_property [get_cells $name] ref_name]]} {
                incr clock_swaps [try_clock_swap $endpoint $name R $sinks]
            }
        }
    }
    puts [format "eco: %s at %.1f ps of hold" $endpoint [endpoint_hold $endpoint]]
}
puts "eco: $clock_swaps register and clock cells swapped for hold"

# PARTITION PINS BACK
# An input of a partition with no cell left to slow, such as a request valid behind its single port buffer, is
# helped by the partition's pin coming earlier. The buffers that the alignment took to RVT go back to LVT, nearest the
# pin first, while setup into the partition keeps 5 ps and hold out of it the window. In T14 the alignment had moved
# four pins 15 to 62 ps later after the repair, and req_valid[0] into u_part0 missed by 7.3 ps at FF.
proc worst_slack {side args} {
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
    expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}
}
proc chain_buffers {inst} {
    set chain {}
    set net [[$inst findITerm clk] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^clock_(repeater|delay)} [$driver getName]]} {
            return $chain
        }
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
}
set early 0
set partitions [dict create]
foreach endpoint [dict keys $blocked] {
    set inst [$block findInst [file dirname $endpoint]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $hardened} {
        dict set partitions [$inst getName] 1
    }
}
foreach name [dict keys $partitions] {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach buffer [chain_buffers [$block findInst $name]] {
        set hold_in [worst_slack min -to $inputs]
        if {$hold_in >= $hold_window} {
            break
        }
        if {![string match *_R [get_property [get_cells $buffer] ref_name]]} {
            continue
        }
        set before [swap_flavour $buffer L]
        if {[worst_slack min -to $inputs] <= $hold_in || [worst_slack max -to $inputs] < 5 \
            || [worst_slack min -through $outputs] < $hold_window} {
            replace_cell [get_cells $buffer] $before
            break
        }
        lappend swaps $buffer [get_property [get_cells $buffer] ref_name]
        incr early
    }
    puts [format "eco: %s inputs at %.1f ps of hold" $name [worst_slack min -to $inputs]]
}
puts "eco: $early partition chain buffers back to LVT"

# SAME-WIDTH HOLD CELLS
# A hold miss that no swap above could mend, such as a request input whose only cell is its RVT port buffer, takes
# HB2xp67 in place of a BUFx2 on its path. The two have the same width and the same input pin, and the hold cell's
# output pin is the right end of the buffer's, so the routed wires stay wherever every via of the cell lands on the
# new pin and keeps the M1 spacing from the cell's other shapes. At FF the hold cell adds about 12 ps, at SS it costs
# about 30 ps of setup. Partition inputs keep 6 ps more, because flat timing read hold inside a partition up to 6 ps
# worse than its timing view (T24, T26).
set partition_margin 6
set same_width {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set m1_spacing 18

# The M1 boxes of a master in database units, by pin name, with the obstructions under the name "".
proc m1_boxes {master} {
    set boxes [dict create]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
                    dict lappend boxes [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
            dict lappend boxes "" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    expr {max($dx, $dy)}
}

# A point of the die in the master's own coordinates, for the orientations that rows use.
proc master_point {inst x y} {
    lassign [$inst getOrigin] origin_x origin_y
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    switch [$inst getOrient] {
        R0 {return [list $dx $dy]}
        MX {return [list $dx [expr {-$dy}]]}
        MY {return [list [expr {-$dx}] $dy]}
        R180 {return [list [expr {-$dx}] [expr {-$dy}]]}
    }
    error "eco: [$inst getName] has orientation [$inst getOrient]"
}

# True where every point of the box that the first set of boxes covers is covered by the second set too, on the
# database grid.
proc covers {box old new} {
    lassign $box x0 y0 x1 y1
    for {set x $x0} {$x < $x1} {incr x} {
        for {set y $y0} {$y < $y1} {incr y} {
            set inside_old 0
            foreach shape $old {
                lassign $shape sx0 sy0 sx1 sy1
                if {$x >= $sx0 && $x < $sx1 && $y >= $sy0 && $y < $sy1} {
                    set inside_old 1
                    break
                }
            }
            if {!$inside_old} {
                continue
            }
            set inside_new 0
            foreach shape $new {
                lassign $shape sx0 sy0 sx1 sy1
                if {$x >= $sx0 && $x < $sx1 && $y >= $sy0 && $y < $sy1} {
                    set inside_new 1
                    break
                }
            }
            if {!$inside_new} {
                return 0
            }
        }
    }
    return 1
}

# True when the routed wires of the instance's pins fit the other master: the new pin covers every part of each VIA12
# inside the instance that the old pin covered, the via keeps the M1 spacing from the new master's other shapes, and
# no M1 wire runs inside the instance. A via that stood 4 nm past the left end of the hold cell's output pin broke
# sign-off's M1 spacing rule six times in T27.
proc wires_fit {inst master} {
    global m1_spacing
    set boxes [m1_boxes $master]
    set old_boxes [m1_boxes [$inst getMaster]]
    set via_box [[[ord::get_db] getTech] findVia VIA12]
    foreach box [$via_box getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
            set enclosure [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set bbox [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set wire [[$iterm getNet] getWire]
        if {$wire eq "NULL" || ![dict exists $boxes $pin] || ![dict exists $old_boxes $pin]} {
            return 0
        }
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    if {[$shape getTechVia] eq "NULL" || [[$shape getTechVia] getName] ne "VIA12"} {
                        continue
                    }
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} {
                        continue
                    }
                    lassign [master_point $inst $x $y] local_x local_y
                    lassign $enclosure ex0 ey0 ex1 ey1
                    set via [list [expr {$local_x + $ex0}] [expr {$local_y + $ey0}] [expr {$local_x + $ex1}] [expr {$local_y + $ey1}]]
                    if {![covers $via [dict get $old_boxes $pin] [dict get $boxes $pin]]} {
                        return 0
                    }
                    dict for {name shapes} $boxes {
                        if {$name eq $pin} {
                            continue
                        }
                        foreach other $shapes {
                            if {[box_gap $via $other] < $m1_spacing} {
                                return 0
                            }
                        }
                    }
                } elseif {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M1"} {
                    if {[$shape xMax] > [$bbox xMin] && [$shape xMin] < [$bbox xMax] && [$shape yMax] > [$bbox yMin] \
                        && [$shape yMin] < [$bbox yMax]} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}

set hold_cells 0
set unfit 0
set targets {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_window + $partition_margin}]] {
    set endpoint [get_property $path_end endpoint]
    set window $hold_window
    if {![get_property $endpoint is_port] && [get_property [get_cells -of_objects $endpoint] ref_name] in $hardened} {
        set window [expr {$hold_window + $partition_margin}]
    }
    if {[get_property $path_end slack] < $window} {
        lappend targets [list [get_full_name $endpoint] $window]
    }
}
foreach target $targets {
    lassign $target endpoint window
    set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
    foreach name [lreverse [path_cells $path_end]] {
        if {[endpoint_hold $endpoint] >= $window} {
            break
        }
        set master [get_property [get_cells $name] ref_name]
        if {![dict exists $same_width $master]} {
            continue
        }
        set inst [$block findInst $name]
        set other [dict get $same_width $master]
        if {![wires_fit $inst [[ord::get_db] findMaster $other]]} {
            incr unfit
            continue
        }
        set hold [endpoint_hold $endpoint]
        replace_cell [get_cells $name] $other
        if {[endpoint_hold $endpoint] <= $hold || [cell_slack $name max] < $setup_window} {
            replace_cell [get_cells $name] $master
            continue
        }
        lappend swaps $name $other
        incr hold_cells
    }
    puts [format "eco: %s at %.1f ps of hold, %.1f ps wanted" $endpoint [endpoint_hold $endpoint] $window]
}
puts "eco: $hold_cells buffers to same-width hold cells, $unfit left where their wires would not fit"
puts "eco: [repair_setup] cells on paths within $setup_window ps of a setup miss to LVT after the hold swaps"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/eco.hold.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $build/reports/eco.setup.rpt
