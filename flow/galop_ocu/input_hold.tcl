# Delay cells on the paths from input ports, sourced by the global route stage after the hold repair, with SS and FF
# loaded. repair_timing -hold declines these endpoints: alone, with 98.8 ps of setup, u_fill.port_entry[16]_reg/D
# kept -22.3 ps and got no buffer (RSZ-0064), and T14 to T17 missed hold at sign-off on the walker and request valid
# inputs. An input's hold check takes the derate on its port register's whole clock path, since no clock
# reconvergence credit applies to a port, so these paths need delay that the repair does not give. Each endpoint
# within the margin of a hold miss gets a delay cell, first at the endpoint and otherwise further up its path,
# wherever setup through that pin keeps its margin.
# The margin covers the port budgets' reference register. A session with SS and FF loaded takes the register nearest
# the mean at both corners, while sign-off takes the one nearest the mean at each corner alone. At FF the two stood
# 18.9 ps apart on T21's route, so the ECO read walk_rsp_entry[7] at +5.3 ps of hold where sign-off read -13.4 ps.
set hold_margin 25
set setup_margin 10
set block [ord::get_db_block]
set delay_masters {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc pin_hold {pin} {
    set slack [get_property [get_pins $pin] slack_min]
    expr {$slack eq "" ? 1e9 : $slack}
}
proc pin_setup {pin} {
    set slack [get_property [get_pins $pin] slack_max]
    expr {$slack eq "" ? 1e9 : $slack}
}

# A delay cell between a load pin and its net, placed on the pin. Returns the cell's name.
proc insert_delay {pin master} {
    global block insert_count
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    incr insert_count
    set name hold_input_$insert_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    lassign [$iterm getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $name
}
proc remove_delay {name pin} {
    global block
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    $iterm disconnect
    $iterm connect $in_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# TARGETS
# The paths are read in full first, because an insertion invalidates the paths found.
set targets {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pins {}
    foreach point [lreverse [lrange [get_property $path_end points] 1 end]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        # A port keeps its own buffer as its only load.
        if {[llength [[[sta::sta_to_db_pin $pin] getNet] getBTerms]]} {
            continue
        }
        lappend pins [get_full_name $pin]
    }
    # A partition input is judged after the ECO, which moves the partitions' clock pins to their routed targets. On
    # the estimate the far partitions' pins read late, and their request inputs would take 404 delay cells.
    set endpoint [get_property $path_end endpoint]
    if {![get_property [get_property $path_end startpoint] is_port] || [get_property $endpoint is_port]} {
        continue
    }
    if {[get_property [get_cells -of_objects $endpoint] ref_name] in $::hardened} {
        continue
    }
    lappend targets [list [get_full_name $endpoint] $pins]
}
puts "hold: [llength $targets] input endpoints within $hold_margin ps of a hold miss"

# INSERTION
# The smallest delay cell goes in first and grows while hold needs it. A size that costs setup through its pin the
# margin goes back one, and where even the smallest does, the cell is removed and the next pin up the path is tried.
set insert_count 0
set inserted {}
set unfixed {}
foreach target $targets {
    lassign $target endpoint pins
    foreach pin $pins {
        if {[pin_hold $endpoint] >= $hold_margin} {
            break
        }
        set name [insert_delay $pin [lindex $delay_masters 0]]
        if {[pin_setup $name/A] < $setup_margin} {
            remove_delay $name $pin
            continue
        }
        lappend inserted $name
        foreach previous [lrange $delay_masters 0 end-1] master [lrange $delay_masters 1 end] {
            if {[pin_hold $endpoint] >= $hold_margin} {
                break
            }
            replace_cell [get_cells $name] $master
            if {[pin_setup $name/A] < $setup_margin} {
                replace_cell [get_cells $name] $previous
                break
            }
        }
    }
    set slack [pin_hold $endpoint]
    puts [format "hold: %s at %.1f ps" $endpoint $slack]
    if {$slack < 0} {
        lappend unfixed $endpoint
    }
}
puts "hold: [llength $inserted] delay cells at inputs, [llength $unfixed] inputs still missing hold"
