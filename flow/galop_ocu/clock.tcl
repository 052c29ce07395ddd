source flow/lib/stage.tcl
source flow/galop_ocu/hold.tcl
set corners {SS FF}
open_stage scan flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK NET TYPES
# Nets that insert_buffer adds to the clock network are signal nets to the database, and the placement estimate gives
# them the signal wire's resistance and capacitance in place of the clock layer set below. The repeater chains to the
# partition pins, 100 to 127 um a stage, read up to 105 ps late on that account at this stage, and after routing the
# far partitions' pins came 25 to 81 ps before their due arrival, more than the ECO can delay (T21). Every net from a
# clock port through buffers, clock gates and the clock muxes is therefore marked as a clock net before it is measured.
proc mark_clock_nets {} {
    global block
    set front [lmap port {clk_core clk_fab clk_test} {[$block findBTerm $port] getNet}]
    set seen [dict create]
    set marked 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {[$net getSigType] ne "CLOCK"} {
                $net setSigType CLOCK
                incr marked
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set through [expr {[regexp {^(BUF|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")
                    || [string match u_clkgen.u_mux*.u_select_ao [$inst getName]]}]
                if {!$through} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $marked
}

# CLOCK GENERATOR CELLS
# In the test modes every group clock runs from its gate through a clock mux, and gate 0 drives both mux 0 and mux 4.
# The placer put gate 0 and mux 4 at the fabric registers and mux 0 at the core tree's root, 115 um apart, so gate 0's
# ICGx1 drove that wire with 288 ps of slew and group 0 left mux 0 200 ps after groups 1 to 3 had left theirs (T12).
# The four gates and five muxes are placed together in the middle of the spine, so that every gate drives a short
# wire and every mux sees its group clock at the same time. The middle is the root from which the core tree reaches
# both ends of the spine and all eight partition pins soonest.
set part_spans [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hardened} continue
    list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set spine_gap {0 0}
foreach lower [lrange $part_spans 0 end-1] upper [lrange $part_spans 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] > [lindex $spine_gap 1] - [lindex $spine_gap 0]} {
        set spine_gap [list [lindex $lower 1] [lindex $upper 0]]
    }
}
set die [$block getDieArea]
set anchor_x [expr {([$die xMin] + [$die xMax]) / 2}]
set anchor_y [expr {([lindex $spine_gap 0] + [lindex $spine_gap 1]) / 2}]
set clkgen_cells {u_clkgen.u_gate0.u_icg u_clkgen.u_gate1.u_icg u_clkgen.u_gate2.u_icg u_clkgen.u_gate3.u_icg
    u_clkgen.u_mux0.u_select_ao u_clkgen.u_mux1.u_select_ao u_clkgen.u_mux2.u_select_ao u_clkgen.u_mux3.u_select_ao
    u_clkgen.u_mux4.u_select_ao}
foreach name $clkgen_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the clock generator"
    }
    $inst setLocation $anchor_x $anchor_y
}
detailed_placement
foreach name $clkgen_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "clock: %s at (%.2f, %.2f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # Fixed from here on: the later repair moved mux 4 back to the fabric registers, 88 um away (trial T13t).
    $inst setPlacementStatus FIRM
}

# CLOCK GENERATOR SCAN ENABLE
# The clock generator compares scan_en with the value that it sampled at the last counter wrap, and closes the group
# gates in the cycle of a change. At the end of the scan_en tree, behind its buffers and hold buffers, the compare saw
# a change 316.9 ps after one test cycle (T11e). Its inputs get a buffer of their own, driven from the port's net, and
# the tree buffers that served only them are taken out.
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[tree_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The generator's gates keep no hierarchical names, so its loads are found as the scan_en loads in the fan-in of its
# gate enables and frame registers.
proc logic_fanin {iterm cone_name} {
    upvar $cone_name cone
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $cone [$inst getName]] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                logic_fanin $input cone
            }
        }
    }
}
set clkgen_cone [dict create]
foreach pin {u_clkgen.u_gate0.u_icg/ENA u_clkgen.u_gate1.u_icg/ENA u_clkgen.u_gate2.u_icg/ENA u_clkgen.u_gate3.u_icg/ENA
        u_clkgen.frame_scan_en_reg/D u_clkgen.dead_frame_reg/D} {
    lassign [split $pin /] name terminal
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the clock generator"
    }
    dict set clkgen_cone $name 1
    logic_fanin [$inst findITerm $terminal] clkgen_cone
}
set scan_en_net [[$block findBTerm scan_en] getNet]
set clkgen_loads {}
foreach iterm [tree_loads $scan_en_net] {
    if {[dict exists $clkgen_cone [[$iterm getInst] getName]]} {
        lappend clkgen_loads [list [[$iterm getInst] getName] $iterm]
    }
}
if {![llength $clkgen_loads]} {
    error "no scan_en load in the fan-in of the clock generator's gates"
}
set clkgen_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkgen_scan_en_buffer]
set clkgen_net [odb::dbNet_create $block clkgen_scan_en]
[$clkgen_buffer findITerm A] connect $scan_en_net
[$clkgen_buffer findITerm Y] connect $clkgen_net
set sum_x 0
set sum_y 0
foreach entry $clkgen_loads {
    set iterm [lindex $entry 1]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $clkgen_net
}
$clkgen_buffer setLocation [expr {$sum_x / [llength $clkgen_loads]}] [expr {$sum_y / [llength $clkgen_loads]}]
$clkgen_buffer setPlacementStatus PLACED
set removed 0
set idle 1
while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set idle 1
        }
    }
}
puts "clock: [llength $clkgen_loads] clock generator inputs on clkgen_scan_en_buffer, $removed idle buffers removed"

# PARTITION CLOCKS
# Partition clock pins come off the tree while it is built. The builder would otherwise balance the registers against
# the insertion delay of the partition's view on one macro tree, which pushed them half a cycle late. The pins are
# driven by repeater chains of their own afterwards.
set block_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened} {
        set iterm [$inst findITerm clk]
        lappend block_clocks [list $inst [$iterm getNet]]
        $iterm disconnect
    }
}

# CLOCK TREE
# Clock wires are estimated on M5 in place of the platform's average clock wire. Dummy loads are left out, because the
# builder picks inverters for them that have no layout in the kit's LEF. Level balancing keeps the registers behind the
# 59 clock gates within about 250 ps of the free ones, where they spread over 400 ps without it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# Leaves of the gated branches reach registers in the channels, up to 220 um from their driver, which left 124 clock
# pins over the slew limit. Their wires are repeated here, ahead of the leaf balancing below.
repair_clock_nets -max_wire_length 40

# UPSTREAM DELAY BUFFERS
# The builder balances the group muxes' clock inputs against the register tree below mux 0, and so put up to 45
# delay buffers ahead of muxes 1 to 3, whose partitions it could not see. They are taken out, so that every mux
# output starts together.
proc upstream_delay_buffers {iterm} {
    set found {}
    while 1 {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $found
        }
        if {[string match delaybuf* [$driver getName]]} {
            lappend found [$driver getName]
        }
        set iterm [$driver findITerm A]
    }
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no driver on [$net getName]"
}
set muxes [lsort -unique [lmap entry $block_clocks {net_driver [lindex $entry 1]}]]
set delay_buffers {}
foreach mux $muxes {
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend delay_buffers {*}[upstream_delay_buffers $iterm]
        }
    }
}
set delay_buffers [lsort -unique $delay_buffers]
puts "clock: [llength $delay_buffers] delay buffers ahead of the group muxes removed"
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}

# REGISTER TREE ROOTS
# Loads of the mux outputs other than partition pins; only mux 0 drives registers.
set roots {}
foreach mux $muxes {
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $hardened} {
            lappend roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}


# PARTITION PINS BACK
foreach entry $block_clocks {
    lassign $entry inst net
    [$inst findITerm clk] connect $net
}

# PROPAGATED CLOCKS
# The constraints are read again only once the partition pins are aligned, because a port budget's reference register
# is chosen when they are read, and an input delay with a reference cannot be set twice.
set_propagated_clock [all_clocks]
puts "clock: [mark_clock_nets] nets marked as clock nets"
estimate_parasitics -placement

# PARTITION CLOCK WIRES
# Every mux gets a strong buffer at its output, because the kit cell behind it is an AO22x1. Each pin then gets a
# repeater chain of its own: one on the spine below the pin and one in every channel between the spine and the pin,
# since the wire crosses the partitions on M7 and no cell can stand on them.
set part_boxes [lsort -real -index 1 [lmap entry $block_clocks {
    set box [[lindex $entry 0] getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]]
set gaps {}
foreach lower [lrange $part_boxes 0 end-1] upper [lrange $part_boxes 1 end] {
    lappend gaps [list [lindex $lower 3] [lindex $upper 1]]
}
set spine [lindex [lsort -real -decreasing -index 2 [lmap gap $gaps {list {*}$gap [expr {[lindex $gap 1] - [lindex $gap 0]}]}]] 0]
set spine_y [expr {([lindex $spine 0] + [lindex $spine 1]) / 2}]
puts [format "clock: spine from %.2f to %.2f um" [lindex $spine 0] [lindex $spine 1]]

# insert_buffer appends a number to the names that it is given, so the new buffer is found as the pin's driver.
proc pin_driver {pin} {
    global block
    lassign [split $pin /] instance terminal
    net_driver [[[$block findInst $instance] findITerm $terminal] getNet]
}
proc buffer_ahead {pin x y} {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name clock_repeater -net_name clock_repeater
    return [[pin_driver $pin] getName]/A
}
foreach mux $muxes {
    set loads {}
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    lassign [$mux getLocation] mux_x mux_y
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins $loads] \
        -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] -buffer_name clock_mux_buffer -net_name clock_mux_buffer
}
foreach entry $block_clocks {
    lassign $entry inst net
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set stops {}
    foreach gap $gaps {
        set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
        if {($middle > $spine_y && $middle <= $pin_y + 1) || ($middle < $spine_y && $middle >= $pin_y - 1)} {
            lappend stops $middle
        }
    }
    set stops [lsort -real [expr {$pin_y > $spine_y ? "-decreasing" : "-increasing"}] $stops]
    set load [$inst getName]/clk
    foreach y $stops {
        set load [buffer_ahead $load $pin_x $y]
    }
    buffer_ahead $load $pin_x $spine_y
}
puts "clock: [mark_clock_nets] repeater nets marked as clock nets"
estimate_parasitics -placement

proc pin_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Buffers in series ahead of the given load pins, placed at the first pin.
proc delay_loads {pins count} {
    global block dbu
    lassign [split [lindex $pins 0] /] instance terminal
    set box [[[$block findInst $instance] findITerm $terminal] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] -location $location \
            -buffer_name clock_delay -net_name clock_delay
        set driver [pin_driver [lindex $pins 0]]
        [[$driver findITerm Y] getNet] setSigType CLOCK
        set pins [list [$driver getName]/A]
    }
    return $pins
}

# Adds buffers ahead of the pins until the first of them reaches the target arrival. The first buffer also sharpens
# the edge, so the delay of one stage is taken from the second.
proc delay_to {pins target} {
    set added 0
    set step 0
    set probe [lindex $pins 0]
    while {$target - [pin_arrival $probe] > 10 && $added < 40} {
        set arrival [pin_arrival $probe]
        if {$added == 2 && $step > 5} {
            set count [expr {max(1, int(($target - $arrival) / $step))}]
        } else {
            set count 1
        }
        set pins [delay_loads $pins $count]
        estimate_parasitics -placement
        incr added $count
        if {$added == 2} {
            set step [expr {[pin_arrival $probe] - $arrival}]
        }
    }
    return $added
}

# LEAF BALANCING
# The builder leaves the top's core-clock registers spread over about 450 ps, between free and gated branches and
# across the channels. The latest leaves are the spine copies at the north edges of u_part0 and u_part7, 350 um from
# the spine, so the early branches are delayed toward the latest leaf, each as high in the tree as its leaves allow.
# Toward the 95th percentile those copies stayed a tail of 130 ps behind (trial on P10 views: leaves from 752.0 to
# 1011.0 ps); toward the latest leaf the leaves came to 901.6 to 1017.2 ps for 87 more buffers.
source flow/lib/clock_balance.tcl
set leaf_target [balance_clock_tree clk_core 1.0 30.0 BUFx4_ASAP7_75t_L]

# EARLY REGISTERS ON SHARED LEAVES
# A repeater that the tree's wire repair put on a long leaf net drives the registers near it and, through the next
# repeater, the rest of the net, so the near registers stay early: the walker port registers sat 127 ps before the
# target and set the port skew (T13). Registers still a balancing step or more before the target get a delay chain.
clock_delay_early_registers clk_core $leaf_target [clock_balance_step] BUFx4_ASAP7_75t_L 1.0

puts "clock: [mark_clock_nets] balancing nets marked as clock nets"
estimate_parasitics -placement

# REGISTER TREE AGAINST THE PARTITIONS
# A partition's registers sit behind its own tree, whose mean is taken as midway between the shortest and the longest
# clock path of its view, as sign-off measures a mean arrival. The top's register tree starts late enough that its
# mean arrival equals the latest partition pin plus that delay, so paths between spine and partitions see no skew.
set file [open [dict get $block_libs SS]]
set text [read $file]
close $file
regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> shortest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> longest
set insertion [expr {($shortest + $longest) / 2}]
set pins [lmap entry $block_clocks {string cat [[lindex $entry 0] getName] /clk}]
foreach pin $pins {
    puts [format "clock: %s at %.1f ps" $pin [pin_arrival $pin]]
}
set latest [tcl::mathfunc::max {*}[lmap pin $pins {pin_arrival $pin}]]
set mean [mean_clock_arrival clk_core SS]
puts [format "clock: top registers at %.1f ps on average, partition pins up to %.1f ps, insertion %.1f ps" $mean $latest $insertion]

set shortfall [expr {$latest + $insertion - $mean}]
if {$shortfall > 10 && [llength $roots]} {
    # A delay at the roots moves every register of the tree by the same amount. The balancing may have put buffers
    # ahead of a root, so each root is delayed above the first of them.
    foreach root $roots {
        while {[string match clock_balance* [[pin_driver $root] getName]]} {
            set root [[pin_driver $root] getName]/A
        }
        set count [delay_to [list $root] [expr {[pin_arrival $root] + $shortfall}]]
        puts [format "clock: %d buffers ahead of %s" $count $root]
    }
    set mean [mean_clock_arrival clk_core SS]
}

# FABRIC TREE
# In the test modes group 0 clocks the core and the fabric registers together, through clock mux 0 and mux 4, while in
# the functional mode the two clocks are asynchronous. The fabric tree is therefore matched to the core tree from the
# mux outputs down: its mean delay below mux 4 is made equal to the mean delay below mux 0 of the core registers that
# exchange data with it. Matched
# on the functional clocks' arrivals, the fabric side ran 275 ps behind the core side in the test modes (T11e),
# because the two functional clocks reach their muxes at different times.
set fabric_roots {}
foreach iterm [[[[$block findInst u_clkgen.u_mux4.u_select_ao] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend fabric_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
# The target is the mean of the core registers that exchange data with fabric registers (the register bridge's
# synchronizers and held data), not of the whole core tree, whose leaves spread over 130 ps. Matched to the whole
# tree, the bridge's first synchronizer stage sat 71 ps after the core mean and missed hold in shift by 81.7 ps (T12).
set core_registers [dict create]
foreach cell [all_registers -clock clk_core -cells] {
    dict set core_registers [get_full_name $cell] 1
}
set neighbours [dict create]
set fabric_outputs [all_registers -clock clk_fab -output_pins]
set fabric_inputs [all_registers -clock clk_fab -data_pins]
foreach pin [concat [get_fanout -from $fabric_outputs -endpoints_only -flat] [get_fanin -to $fabric_inputs -startpoints_only -flat]] {
    # Ports among the start and end points have no instance and are passed over.
    set full_name [get_full_name $pin]
    set name [string range $full_name 0 [expr {[string last / $full_name] - 1}]]
    if {[dict exists $core_registers $name] && [llength [get_pins -quiet $name/CLK]]} {
        dict set neighbours $name 1
    }
}
if {![dict size $neighbours]} {
    error "no core register exchanges data with a fabric register"
}
set neighbour_arrivals [lmap name [dict keys $neighbours] {pin_arrival $name/CLK}]
set neighbour_mean [expr {[tcl::mathop::+ {*}$neighbour_arrivals] / [llength $neighbour_arrivals]}]
puts [format "clock: %d core registers exchange data with fabric registers, at %.1f to %.1f ps, %.1f ps on average" \
    [dict size $neighbours] [tcl::mathfunc::min {*}$neighbour_arrivals] [tcl::mathfunc::max {*}$neighbour_arrivals] $neighbour_mean]
set core_below [expr {$neighbour_mean - [pin_arrival u_clkgen.u_mux0.u_select_ao/Y]}]
set fabric_mean [mean_clock_arrival clk_fab SS]
set fabric_below [expr {$fabric_mean - [pin_arrival u_clkgen.u_mux4.u_select_ao/Y]}]
set fabric_shortfall [expr {$core_below - $fabric_below}]
puts [format "clock: below the muxes, core registers at %.1f ps and fabric registers at %.1f ps on average" $core_below $fabric_below]
if {$fabric_shortfall > 10} {
    set count [delay_to $fabric_roots [expr {[pin_arrival [lindex $fabric_roots 0]] + $fabric_shortfall}]]
    puts [format "clock: %d buffers ahead of %s" $count $fabric_roots]
}
puts [format "clock: fabric registers %.1f ps below mux 4, their core neighbours %.1f ps below mux 0" \
    [expr {[mean_clock_arrival clk_fab SS] - [pin_arrival u_clkgen.u_mux4.u_select_ao/Y]}] $core_below]

# PARTITION PINS TOGETHER
# Every pin is delayed to the latest one, or to the registers' mean less the partition's mean tree delay if that is
# later. The repeater chains cross the partitions on M7, so the pins are measured with M7 wires. With the M5 estimate
# of the register tree, the routed chains to the four outer partitions came out 47 to 78 ps early.
# The registers' mean is measured with M7 wires too: on T21's routed placement the M5 estimate read it at 899.0 ps,
# the M7 estimate at 863.4 ps and the extracted routing at 856.6 ps. The pins aim 10 ps early, because the ECO can
# delay a pin by flavour swaps in its chain but cannot speed one up.
set_wire_rc -clock -layer M7
estimate_parasitics -placement
set mean [mean_clock_arrival clk_core SS]
set latest [tcl::mathfunc::max {*}[lmap pin $pins {pin_arrival $pin}]]
set latest [expr {max($latest, $mean - $insertion - 10)}]
foreach pin $pins {
    set before [pin_arrival $pin]
    delay_to [list $pin] $latest
    puts [format "clock: %s from %.1f to %.1f ps, target %.1f ps" $pin $before [pin_arrival $pin] $latest]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts [format "clock: top registers at %.1f ps on average on M7 wires, partition registers at %.1f ps" $mean [expr {$latest + $insertion}]]

# TIMING
# Port budgets now count from the mean clock arrival of the finished tree.
set ::clock_tree_built 1
read_sdc constraints/$design/flow.sdc
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/clock_tree.tree_only.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/reports/clock_tree.tree_only.rpt

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Hold keeps 15 ps in hand and setup 30 ps, as in the partition, and links within one leaf 10 ps.
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10
repair_hold 15 10

# DETAILED PLACEMENT
detailed_placement
check_placement

# PORT REGISTERS
# Sign-off holds the registers on port paths within 5% of the period of their mean arrival. The heads of scan chains
# 0 to 3, the log's report registers, hang on a clock gate that stood over u_part2 while the tree was balanced, and the
# legalization above moved it and its repeaters by up to 45 um into the channel, which left those registers 70 ps
# before the port registers' mean after routing (T19). The port registers are therefore measured again on the legal
# tree, and each driver's group that is more than 15 ps before their mean gets a delay chain toward it.
estimate_parasitics -placement
set data_ports [get_ports -filter "direction == input" {req_* chk_* flush_* walk_* scan_in*}]
set port_cells [concat [get_fanout -from $data_ports -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
set port_clock_pins [dict create]
foreach cell $port_cells {
    if {![string match SDFH* [get_property $cell ref_name]]} {
        continue
    }
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {[get_full_name [get_property $pin clocks]] eq "clk_core"} {
        dict set port_clock_pins [get_full_name $pin] $pin
    }
}
set port_clock_pins [dict values $port_clock_pins]
for {set round 0} {$round < 4} {incr round} {
    set arrivals [lmap pin $port_clock_pins {get_property $pin arrival_max_rise}]
    set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early [dict create]
    foreach pin $port_clock_pins arrival $arrivals {
        if {$port_mean - $arrival > 15} {
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
            dict lappend early [get_full_name $driver] $pin
        }
    }
    # One buffer for each early group a round, measured before the next, since a buffer that drives one or two
    # registers takes more than the balancing buffers' mean step.
    dict for {driver pins} $early {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_delay -net_name clock_delay
    }
    mark_clock_nets
    estimate_parasitics -placement
    set sorted [lsort -real [lmap pin $port_clock_pins {get_property $pin arrival_max_rise}]]
    puts [format "clock: %d port registers around %.1f ps, %d early on %d drivers, now from %.1f to %.1f ps" \
        [llength $port_clock_pins] $port_mean [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] {llength $pins}]] \
        [dict size $early] [lindex $sorted 0] [lindex $sorted end]]
    if {![dict size $early]} {
        break
    }
}
detailed_placement

# REPORTS
estimate_parasitics -placement
report_setup clock_tree
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/clock_tree.hold.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage clock_tree
