source flow/lib/stage.tcl
source flow/galop_ocu/hold.tcl
set corners {SS FF}
set ::clock_tree_built 1
open_stage repair flow_test

# TEST-MODE HOLD
# The functional constraints keep the core and fabric clocks asynchronous, so no hold repair sees the paths between
# their registers. In the test modes group 0 clocks both, and the two trees share only the path to the clock muxes.
# Below the muxes each runs about 650 ps on its own, so the 5% derates alone take some 65 ps from every such path
# (-82.0 ps at SS in capture on the register bridge's held data, T13). The test constraints themselves served
# badly here: on placement estimates they showed 3,271 hold misses, mostly between partitions and spine, where
# sign-off found 9 on the routed T13, and repair ran out of buffers. So the repair reads the functional constraints
# with the hold cuts between the two clocks taken out.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_hold 30 10 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/test_hold.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage repair
