set block_name $::env(CHECK_BLOCK)
set stage $::env(CHECK_STAGE)
source flow/$block_name/setup.tcl
read_db build/$block_name/$stage.odb
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok message} {
    global failures
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Boxes as {xmin ymin xmax ymax}, in database units.
proc corners {box {margin 0}} {
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

proc overlaps {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}
}

# Instances whose master name matches, sorted by instance name.
proc instances_of {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}

# Signal pins whose side differs from the one their prefix demands.
proc check_pin_sides {rules} {
    global block
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach {pattern side} $rules {
            if {[string match $pattern $name]} {
                break
            }
        }
        incr count
        if {[pin_side $bterm] ne $side} {
            lappend wrong "$name on [pin_side $bterm], wanted $side"
        }
    }
    result [expr {![llength $wrong]}] "pin side of $count signal pins by prefix[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"
}

# UTILIZATION AND OUTLINE
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$core_width * $core_height}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] $core_width $core_height]

# SCAN FLOPS
# Reset synchronizer stages clear asynchronously, and no scan flop of the kit does, so they are the only plain flops
# allowed.
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
result [expr {![llength $plain]}] "every flop is a scan flop: $scan scan flops[expr {[llength $plain] ? ", [llength $plain] plain, for example [lindex $plain 0] is not a scan flop" : ""}]"

# ROUTING LAYERS
set tech [$block getTech]
set limit [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {($supply && $level != $supply_level) || (!$supply && $level > $limit)} {
                lappend wrong_layer [$bterm getName]
            }
        }
    }
}
result [expr {![llength $wrong_layer]}] "signal pins on [lindex [split $signal_layers -] 1] or below, supply pins on $supply_pin_layer[expr {[llength $wrong_layer] ? ": [lsort -unique $wrong_layer]" : ""}]"
set wired {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
            lappend wired [$net getName]
            break
        }
    }
}
result [expr {![llength $wired]}] "no signal wire above [lindex [split $signal_layers -] 1]"

if {$block_name eq "ocu_part"} {
    # PARTITION OUTLINE
    set utilization_now [expr {$used / $core_area}]
    result [expr {abs($utilization_now - $utilization) <= 0.03}] [format "utilization %.1f%% against %.0f%%, within 3 points" [expr {100 * $utilization_now}] [expr {100 * $utilization}]]
    set aspect_now [expr {$core_width / $core_height}]
    result [expr {abs($aspect_now - $aspect_ratio) <= 0.1}] [format "aspect %.2f against %.1f, within 0.1" $aspect_now $aspect_ratio]

    # SRAM ROW
    set srams [instances_of fakeram_256x64]
    result [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"
    set orientations [lmap sram $srams {$sram getOrient}]
    result [expr {$orientations eq {MY R0 MY R0}}] "SRAM orientation $orientations against MY R0 MY R0"
    set halo [expr {round($macro_halo * $dbu)}]
    set south_edge 1
    set previous ""
    set order 1
    foreach sram $srams {
        set box [$sram getBBox]
        if {[$box yMin] - [$core yMin] > $halo} {
            set south_edge 0
        }
        if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
            set order 0
        }
        set previous $sram
    }
    result $south_edge "SRAMs on the south core edge"
    result $order "SRAMs in one row, W0 to W3 from west to east"
    if {[llength $srams] == 4} {
        foreach {west east} $srams {
            set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            result [expr {abs($channel - $pin_channel) < 0.1}] [format "pin channel %s to %s %.2f um against %.2f" [$west getName] [$east getName] $channel $pin_channel]
        }
    }

    # HALOS
    # Global placement may still overlap the keep-outs, so before legalization only the rows are checked, not the cells.
    set keep_outs [lmap sram $srams {corners [$sram getBBox] $halo}]
    set rows_inside 0
    foreach row [$block getRows] {
        set box [corners [$row getBBox]]
        foreach keep_out $keep_outs {
            if {[overlaps $box $keep_out]} {
                incr rows_inside
            }
        }
    }
    result [expr {!$rows_inside}] "no row inside the $macro_halo um SRAM halo"
    if {$stage ne "global"} {
        set intruders {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set box [corners [$inst getBBox]]
            foreach keep_out $keep_outs {
                if {[overlaps $box $keep_out]} {
                    lappend intruders [$inst getName]
                }
            }
        }
        result [expr {![llength $intruders]}] "no cell inside the $macro_halo um SRAM halo[expr {[llength $intruders] ? ": [llength $intruders] cells, for example [lindex $intruders 0]" : ""}]"
    }

    # PINS
    check_pin_sides {req_* west chk_* east flush_* east * north}
} else {
    # PARTITION COLUMN
    set parts [instances_of ocu_part]
    result [expr {[llength $parts] == 8}] "[llength $parts] partitions"
    set orientations [lmap part $parts {$part getOrient}]
    result [expr {$orientations eq {MX MX MX MX R0 R0 R0 R0}}] "partition orientation $orientations, mirrored above the spine"
    set column 1
    set widest 0.0
    for {set index 1} {$index < [llength $parts]} {incr index} {
        set upper [[lindex $parts [expr {$index - 1}]] getBBox]
        set lower [[lindex $parts $index] getBBox]
        if {[$lower yMax] > [$upper yMin]} {
            set column 0
        }
        if {$index != 4} {
            set widest [expr {max($widest, [microns [expr {[$upper yMin] - [$lower yMax]}]])}]
        }
    }
    result $column "u_part0 to u_part7 in one column from north to south"
    result [expr {$widest <= $channel_limit}] [format "widest plain channel %.2f um, at most %.1f" $widest $channel_limit]

    # PINS
    check_pin_sides {req_* west chk_* east flush_* east walk_* east * west}
    set widths {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] && (![dict exists $widths $bus] || $bit >= [dict get $widths $bus])} {
            dict set widths $bus [expr {$bit + 1}]
        }
    }
    set spine_bottom [[[lindex $parts 4] getBBox] yMax]
    set spine_top [[[lindex $parts 3] getBBox] yMin]
    set misplaced {}
    set off_spine {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[regexp {^((req|chk|flush)_\w+)\[(\d+)\]$} [$bterm getName] -> bus prefix bit]} {
            set part [[lindex $parts [expr {$bit / ([dict get $widths $bus] / 8)}]] getBBox]
            if {$y < [$part yMin] || $y > [$part yMax]} {
                lappend misplaced [$bterm getName]
            }
        } elseif {$y < $spine_bottom || $y > $spine_top} {
            lappend off_spine [$bterm getName]
        }
    }
    result [expr {![llength $misplaced]}] "mesh and slice pins at their partition's row[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
    result [expr {![llength $off_spine]}] "walker, register, clock, reset and test pins at the spine[expr {[llength $off_spine] ? ": [lrange $off_spine 0 4]" : ""}]"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: clean"
