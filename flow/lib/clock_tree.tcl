source flow/lib/stage.tcl
set corners {SS FF}
open_stage scan flow
set block [ord::get_db_block]

# SRAM CLOCKS
# SRAM clock pins come off the clock net while the tree is built, because the tree builder would give them a macro
# tree of their own that runs well ahead of the flops. They are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set iterm [$inst findITerm clk]
        lappend sram_clocks [list $inst [$iterm getNet]]
        $iterm disconnect
    }
}

# CLOCK GATE SLICES
# A gate whose registers spread across the block drives a tree that starts at one corner of them and runs the whole
# width of the block, so those registers came up to 100 ps after the rest (P24: the raw read gate, 256 registers over
# 130 um, 456 to 511 ps). Such a gate is copied once for every 40 um of its registers' spread in x, the registers are
# shared out by x in equal counts, and each copy stands at the register nearest the middle of its share.
set dbu [$block getDbUnitsPerMicron]
set slice_width [expr {40 * $dbu}]
set slices 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend registers [list $iterm $x $y]
        }
    }
    if {![llength $registers]} {
        continue
    }
    set registers [lsort -integer -index 1 $registers]
    set spread [expr {[lindex $registers end 1] - [lindex $registers 0 1]}]
    set count [expr {int(ceil(double($spread) / $slice_width))}]
    if {$count < 2} {
        continue
    }
    set total [llength $registers]
    for {set slice 0} {$slice < $count} {incr slice} {
        set share [lrange $registers [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
        set middle [lindex $share [expr {[llength $share] / 2}]]
        if {$slice == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_slice$slice]
            set net [odb::dbNet_create $block [$gated getName]_slice$slice]
            $net setSigType CLOCK
            foreach iterm [$gate getITerms] {
                set name [[$iterm getMTerm] getName]
                if {$name eq "GCLK"} {
                    [$copy findITerm $name] connect $net
                } elseif {[$iterm getNet] ne "NULL"} {
                    [$copy findITerm $name] connect [$iterm getNet]
                }
            }
            foreach register $share {
                set pin [lindex $register 0]
                $pin disconnect
                $pin connect $net
            }
            incr slices
        }
        $copy setLocation [lindex $middle 1] [lindex $middle 2]
        $copy setPlacementStatus PLACED
    }
}
puts "clock: $slices clock gate copies"

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, in place of the platform's average clock wire. Dummy
# loads are left out, because the builder picks inverters for them that have no layout in the kit's LEF.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM starts from the leaf buffer of its old clock net nearest to its clock pin.
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $inst [[tree_root $net] getName]]
            break
        }
    }
}
foreach entry $sram_clocks {
    lassign $entry sram net
    set pin [[$sram findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf buffer root
        if {$root ne [$net getName]} {
            continue
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "clock roots: [lsort -unique [lmap leaf $leaves {lindex $leaf 1}]]"
        error "no leaf buffer of [$net getName] for [$sram getName]"
    }

    # The SRAM is clocked two tree levels above the flops that feed it. Its inputs then get their hold time with few
    # buffers, and the read, which takes most of a cycle, starts early. The address and write data have a cycle with
    # no logic, so they keep their setup slack.
    for {set level 0} {$level < 2} {incr level} {
        set parent ""
        foreach iterm [[[$best findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set parent [$iterm getInst]
            }
        }
        if {$parent eq ""} {
            break
        }
        set best $parent
    }
    [$sram findITerm clk] connect [[$best findITerm Y] getNet]

    # The SRAM's clock pin loads 25 fF, about fifty flop clock pins, so it gets a buffer of its own at the pin. Hung
    # on the tree directly, it would slow every leaf below the shared buffer.
    set dbu [$block getDbUnitsPerMicron]
    set name [$sram getName]_clock
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [$sram getName]/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    puts "clock: [$sram getName] on [$best getName]"
}

# CLOCK WIRES
# Small gated branches spread along the SRAM pin channels were driven over long wires, which left 20 register clock
# pins at up to 85 ps of slew at the typical corner, against 60 ps. Their wires are repeated.
repair_clock_nets -max_wire_length 40

# LEGAL TREE
# The builder and the wire repair place buffers on their Steiner points, some of them over the SRAMs, and the closing
# legalization moved cells by up to 18.6 um after the balancing had measured them (P15). The tree is legalized first.
detailed_placement

# BALANCING
# Registers behind clock gates came 60 to 120 ps after the free ones (P10: leaves from 340 to 475 ps, skew 145.8 ps,
# 59 port registers outside the port window). The early branches are delayed toward the 90th percentile of the leaves.
source flow/lib/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_target [balance_clock_tree "" 0.9 30.0 BUFx4_ASAP7_75t_L]

# EARLY REGISTERS ON SHARED LEAVES
# A buffer of the chk_flit gate drove two port registers and, through a further buffer, the other 32 of its copy, so
# the balancing left the two 74 ps before the target, which set the skew at global route (P27: 82.5 ps, 46.3 ps
# without them). Registers owed two thirds of a step get a chain of their own, as a leaf does in the later rounds.
clock_delay_early_registers "" $leaf_target [clock_balance_step] BUFx4_ASAP7_75t_L [expr {2.0 / 3.0}]

# TIMING REPAIR
# The constraints are read again with the tree built, so that port budgets count from the mean clock arrival. Hold
# keeps 15 ps in hand, because flat timing at the top reads a partition 4 to 6 ps worse than alone and extraction adds
# some more. Setup keeps 30 ps, because the routed partition read 23 ps worse at sign-off than at global route.
set setup_margin 30
set ::clock_tree_built 1
read_sdc constraints/$design/flow.sdc
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 40

# DETAILED PLACEMENT
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_setup clock_tree
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/clock_tree.hold.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1

save_stage clock_tree
