source flow/lib/stage.tcl
source flow/galop_ocu/hold.tcl
set corners {SS FF}
set ::clock_tree_built 1

# The stage runs in three sessions: the repair in the functional constraints, the hold repair in the test modes'
# constraints (test_hold.tcl), and the global route.
if {$::env(GR_STEP) eq "repair"} {
    open_stage clock_tree flow

    # REPAIR
    # Repair comes ahead of the route and works on placement estimates. With CUGR's routes as the parasitics source it
    # stayed in its first iteration for 20 minutes, and a second CUGR run in the same session counted the first run's
    # wires again (14,578 nets with overflow, against none).
    # Clock wires are estimated on M5, as at the clock tree stage, where the partition pins were aligned. On the
    # platform's average clock wire the far partitions' pins read up to 180 ps late, and hold repair padded their inputs
    # with 7,143 buffers (T11).
    set_wire_rc -clock -layer M5

    # SCAN ENABLE LEAVES
    # The scan stage's repair left one scan_en leaf of 60 enables over 111 um, across u_part3. It read 170 ps on the
    # placement estimate and 339.9 ps routed, against the library's 320 ps, where the other leaves came out of routing
    # at 1.0 to 1.6 times their estimate (T21). A leaf whose enables span more than 40 um is cut by place, halving
    # the longer side until a group holds at most 48 enables within 20 um, and each group gets a buffer at its centre.
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    proc split_by_place {loads limit span} {
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $loads] <= $limit && max($width, $height) <= $span} {
            return [list $loads]
        }
        set loads [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
        set half [expr {[llength $loads] / 2}]
        return [concat [split_by_place [lrange $loads 0 [expr {$half - 1}]] $limit $span] \
                       [split_by_place [lrange $loads $half end] $limit $span]]
    }
    set leaves {}
    set front [list [[$block findBTerm scan_en] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] [expr {$x / $dbu}] [expr {$y / $dbu}]]
            }
            if {[llength $loads] > 1} {
                lappend leaves $loads
            }
        }
        set front $next
    }
    set cut 0
    set groups 0
    foreach loads $leaves {
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= 40} {
            continue
        }
        incr cut
        foreach group [split_by_place $loads 48 20.0] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [lmap load $group {lindex $load 0}] \
                -location [list $x $y] -buffer_name scan_enable_group -net_name scan_enable_group
            incr groups
        }
    }
    puts "scan enable: [llength $leaves] leaves, $cut cut into $groups groups"

    estimate_parasitics -placement
    # Slew keeps 40% in hand. With 20%, six single loads behind BUFx2 repair buffers on long wires came out of routing
    # at up to 343 ps against 320 (T12).
    repair_design -slew_margin 40 -cap_margin 10
    repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10
    # Hold keeps 30 ps in hand between leaves and 10 ps within one. With 15, routing left hold misses down to -16.5 ps
    # at SS and -14.2 ps at FF on the spine's fill response copies and their scan links (T13), so the routed paths
    # came out up to 31.5 ps shorter than their estimates.
    repair_hold 30 10
    source flow/galop_ocu/input_hold.tcl
    detailed_placement
    save_stage repair
    exit
}

open_stage repair flow

# GLOBAL ROUTE
# The top uses the CUGR router. FastRoute assigned the nets that cross the partitions to M3 and M5, which the
# partitions block, in place of M7, and ended with a total overflow of 302,177. CUGR routes them on M7 in seconds.
# The spine is at a quarter of its rows, so M2 and M3 keep fewer tracks back for pin access than in the partition.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.05
global_route -use_cugr -allow_congestion -verbose

# REPORTS
estimate_parasitics -global_routing
report_setup global_route
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage global_route
