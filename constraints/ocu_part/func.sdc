# CORE CLOCK
create_clock -name clk_core -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Functional mode holds both scan controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
set core [at_mean_arrival clk_core]

# REQUESTS, WEST EDGE
set_input_delay {*}$core -max 405 [get_ports {req_valid req_flit*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_flit*}]
set_output_delay {*}$core -max 405 [get_ports req_credit]
set_output_delay {*}$core -min 0 [get_ports req_credit]

# CHECKED REQUESTS, EAST EDGE
set_input_delay {*}$core -max 330 [get_ports {chk_credit chk_cpl_valid chk_cpl_index*}]
set_input_delay {*}$core -min 0 [get_ports {chk_credit chk_cpl_valid chk_cpl_index*}]
set_output_delay {*}$core -max 330 [get_ports {chk_valid chk_flit* chk_verdict*}]
set_output_delay {*}$core -min 0 [get_ports {chk_valid chk_flit* chk_verdict*}]

# FLUSHES, EAST EDGE
set_input_delay {*}$core -max 365 [get_ports flush_ack]
set_input_delay {*}$core -min 0 [get_ports flush_ack]
set_output_delay {*}$core -max 365 [get_ports {flush_valid flush_ppn*}]
set_output_delay {*}$core -min 0 [get_ports {flush_valid flush_ppn*}]

# SPINE, NORTH EDGE
set north_inputs [get_ports -filter "direction == input" {fill_* chg_* vio_* cfg_* bist_* rst_n test_mode scan_en scan_in*}]
set north_outputs [get_ports -filter "direction == output" {fill_* chg_* vio_* bist_* scan_out*}]
set_input_delay {*}$core -max 450 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 500 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs
