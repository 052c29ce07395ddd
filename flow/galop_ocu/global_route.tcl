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
