# HOLD REPAIR BY LEAF
# A margin for the error of the placement estimate is needed only where launch and capture clocks part above their
# leaf. Where a register's data or scan input is driven, through buffers alone, by a register on the same leaf net,
# both clock pins share the whole tree and the estimate's error is the short data wire's. Such links take the
# smaller margin. With one margin of 30 ps for every path, 3,109 scan links on one leaf carried 3,910 hold buffers in
# T14, and sign-off still gave them 28 ps or more at FF.
proc one_leaf_links {} {
    set links {}
    foreach cell [all_registers -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        foreach pin_name {SI D} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [link_driver [$iterm getNet]]
            if {$driver eq ""} {
                continue
            }
            set driver_clock [$driver findITerm CLK]
            if {$driver_clock ne "NULL" && [$driver_clock getNet] eq [$clock getNet]} {
                lappend links [get_pins [get_full_name $cell]/$pin_name]
            }
        }
    }
    return $links
}

# The register that drives a net through single-input buffers, or nothing.
proc link_driver {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Hold buffers are the kit's delay cells in RVT, which give about twice the delay of BUFx2 for their area (36 ps
# against 14 ps at FF for HB4xp67). They are weak drivers, though: three of them at partition pins, 91 um from the
# spine registers that they fed, reached 454 ps of slew at SS against 320 (T15). So a delay cell whose net spans more
# than 25 um becomes a BUFx2, and a second repair with buffers alone makes up the delay on the paths through it.
# Every other endpoint is cut from that repair, since it would also pad, with buffers, the paths whose setup left no
# room for a delay cell (1,800 more buffers in a trial).
proc repair_hold {margin one_leaf_margin {buffer_percent 40}} {
    set links [one_leaf_links]
    puts "hold: [llength $links] links within one leaf take $one_leaf_margin ps, the others $margin ps"
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    unset_dont_use $delay_cells
    set_false_path -hold -to $links
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    unset_path_exceptions -hold -to $links
    repair_timing -hold -hold_margin $one_leaf_margin -max_buffer_percent $buffer_percent
    set_dont_use $delay_cells

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set outputs {}
    foreach inst [$block getInsts] {
        if {![string match HB* [[$inst getMaster] getName]]} {
            continue
        }
        set box [[[$inst findITerm Y] getNet] getTermBBox]
        if {[$box dx] + [$box dy] > 25 * $dbu} {
            replace_cell [get_cells [$inst getName]] BUFx2_ASAP7_75t_R
            lappend outputs [get_pins [$inst getName]/Y]
        }
    }
    puts "hold: [llength $outputs] delay cells on nets over 25 um replaced by BUFx2"
    if {![llength $outputs]} {
        return
    }
    set targets [dict create]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        dict set targets [get_full_name $pin] 1
    }
    set endpoints [concat [all_registers -data_pins] [all_outputs]]
    foreach master $::hardened {
        foreach cell [get_cells -quiet -filter "ref_name == $master"] {
            lappend endpoints {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    set others {}
    foreach pin $endpoints {
        if {![dict exists $targets [get_full_name $pin]]} {
            lappend others $pin
        }
    }
    set_false_path -hold -to $others
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    unset_path_exceptions -hold -to $others
}
