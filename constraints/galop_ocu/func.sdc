# CORE, FABRIC AND TEST CLOCKS
create_clock -name clk_core -period 833.3 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 25 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# The clock generator's counter runs on clk_test in every mode, and is held at phase 0 here.
create_clock -name clk_test -period 1250 [get_ports clk_test]
set_clock_uncertainty -setup 25 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# MODE
# Functional mode holds both scan controls low, so every clock mux passes the core or fabric clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The group gates stay closed in this mode, and their clock arcs are disabled so that clk_test clocks only the clock
# generator's counter. OpenSTA's clock network ignores the case analysis at the clock muxes and would otherwise give
# every register a second clock.
set_disable_timing -from CLK -to GCLK [get_cells -filter "ref_name =~ ICG*" u_clkgen*]

source [file join [file dirname [info script]] environment.sdc]
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fab]

# AHB BRIDGE CROSSINGS
# The bridge hands held data over with a request and an acknowledge through two-flop synchronizers, so both directions
# are bounded to one core period instead of being timed as synchronous paths.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Hold is not checked across the bridge, because the receiving side samples only after the synchronized request or
# acknowledge has risen.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# RESETS
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
# Both resets assert asynchronously into their reset synchronizers, so the ports are bounded instead of given a budget.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# The release is synchronized on the top, so the ports keep no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# MESH REQUESTS, WEST EDGE
set_input_delay {*}$core -max 375 [get_ports {req_valid* req_flit*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid* req_flit*}]
set_output_delay {*}$core -max 375 [get_ports req_credit*]
set_output_delay {*}$core -min 0 [get_ports req_credit*]

# CHECKED REQUESTS, EAST EDGE
set_input_delay {*}$core -max 300 [get_ports {chk_credit* chk_cpl_valid* chk_cpl_index*}]
set_input_delay {*}$core -min 0 [get_ports {chk_credit* chk_cpl_valid* chk_cpl_index*}]
set_output_delay {*}$core -max 300 [get_ports {chk_valid* chk_flit* chk_verdict*}]
set_output_delay {*}$core -min 0 [get_ports {chk_valid* chk_flit* chk_verdict*}]

# FLUSHES, EAST EDGE
set_input_delay {*}$core -max 335 [get_ports flush_ack*]
set_input_delay {*}$core -min 0 [get_ports flush_ack*]
set_output_delay {*}$core -max 335 [get_ports {flush_valid* flush_ppn*}]
set_output_delay {*}$core -min 0 [get_ports {flush_valid* flush_ppn*}]

# WALKER, EAST END OF THE SPINE
set_input_delay {*}$core -max 415 [get_ports {walk_req_ready walk_rsp_valid walk_rsp_entry*}]
set_input_delay {*}$core -min 0 [get_ports {walk_req_ready walk_rsp_valid walk_rsp_entry*}]
set_output_delay {*}$core -max 415 [get_ports {walk_req_valid walk_req_data* walk_rsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {walk_req_valid walk_req_data* walk_rsp_ready}]

# REGISTER PORT, WEST END OF THE SPINE
set_input_delay {*}$fabric -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

# TEST PORTS, WEST END OF THE SPINE
set_input_delay {*}$core -max 375 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 334 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# SCAN PATHS THROUGH THE PARTITIONS
# With scan_en held low no register samples a scan input, but the partition's timing view has no such condition, so
# the setup of its scan inputs and of paths from its scan outputs is cut here. Shift mode times them, and hold stays
# checked in every mode. Both cuts go through the pins, so that they hold in a flat netlist too, where a partition pin
# is no endpoint.
set_false_path -setup -through [get_pins u_part*/scan_in*]
set_false_path -setup -through [get_pins u_part*/scan_out*]
