source flow/lib/stage.tcl
set corners {SS FF}
open_stage clock_tree flow
set ::clock_tree_built 1
read_sdc constraints/$design/flow.sdc

# GLOBAL ROUTE
# M2 keeps half its tracks for pin access, because the first detailed routing left most of its violations there
# (end-of-line keep-outs and shorts beside the cell pins) at 40% global usage.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.2
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Repair runs on the routed estimate, and the touched nets are routed again incrementally. Slew keeps a fifth of its
# limit in hand, because the extracted wires of the first routed partition left eight clock-gate test enables 5% over. Setup keeps the margin of
# the clock tree stage, which detailed routing and extraction use up.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_setup global_route
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage global_route
