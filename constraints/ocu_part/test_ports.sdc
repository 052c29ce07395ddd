set group [at_mean_arrival clk_grp]

# REQUESTS, WEST EDGE
set_input_delay {*}$group -max 2280 [get_ports {req_valid req_flit*}]
set_input_delay {*}$group -min 0 [get_ports {req_valid req_flit*}]
set_output_delay {*}$group -max 2030 [get_ports req_credit]
set_output_delay {*}$group -min 0 [get_ports req_credit]

# CHECKED REQUESTS AND FLUSHES, EAST EDGE
set_input_delay {*}$group -max 2280 [get_ports {chk_credit chk_cpl_valid chk_cpl_index* flush_ack}]
set_input_delay {*}$group -min 0 [get_ports {chk_credit chk_cpl_valid chk_cpl_index* flush_ack}]
set_output_delay {*}$group -max 2030 [get_ports {chk_valid chk_flit* chk_verdict* flush_valid flush_ppn*}]
set_output_delay {*}$group -min 0 [get_ports {chk_valid chk_flit* chk_verdict* flush_valid flush_ppn*}]

# SPINE AND SCAN, NORTH EDGE
set north_inputs [get_ports -filter "direction == input" {fill_* chg_* vio_* cfg_* bist_* rst_n test_mode scan_en scan_in*}]
set north_outputs [get_ports -filter "direction == output" {fill_* chg_* vio_* bist_* scan_out*}]
set_input_delay {*}$group -max 2650 $north_inputs
set_input_delay {*}$group -min 0 $north_inputs
set_output_delay {*}$group -max 2400 $north_outputs
set_output_delay {*}$group -min 0 $north_outputs
