proc partition_bits {partition ports} {
    set bits {}
    foreach {name width} $ports {
        for {set bit [expr {$partition * $width}]} {$bit < ($partition + 1) * $width} {incr bit} {
            lappend bits [get_ports "$name\[$bit\]"]
        }
    }
    return $bits
}

set test [at_mean_arrival clk_test]
foreach group {0 1 2 3} {
    set timing($group) [at_mean_arrival clk_grp[lindex $port_groups $group]]
}

# RESETS
set_input_delay {*}$timing(0) 0 [get_ports {rst_core_n rst_fab_n}]
# Both resets assert asynchronously into their reset synchronizers, so the ports are bounded instead of given a budget.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# The release is synchronized on the top, so the ports keep no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# MESH, CHECKED REQUESTS AND FLUSHES
# Partition p and its ports run on group clock p mod 4.
set partition_inputs {req_valid 1 req_flit 128 chk_credit 1 chk_cpl_valid 1 chk_cpl_index 6 flush_ack 1}
set partition_outputs {req_credit 1 chk_valid 1 chk_flit 128 chk_verdict 8 flush_valid 1 flush_ppn 40}
foreach partition {0 1 2 3 4 5 6 7} {
    set group [expr {$partition % 4}]
    set inputs [partition_bits $partition $partition_inputs]
    set outputs [partition_bits $partition $partition_outputs]
    set_input_delay {*}$timing($group) -max 2250 $inputs
    set_input_delay {*}$timing($group) -min 0 $inputs
    set_output_delay {*}$timing($group) -max 2000 $outputs
    set_output_delay {*}$timing($group) -min 0 $outputs
}

# WALKER AND REGISTER PORT
set_input_delay {*}$timing(0) -max 2250 [get_ports {walk_req_ready walk_rsp_valid walk_rsp_entry*}]
set_input_delay {*}$timing(0) -min 0 [get_ports {walk_req_ready walk_rsp_valid walk_rsp_entry*}]
set_output_delay {*}$timing(0) -max 2000 [get_ports {walk_req_valid walk_req_data* walk_rsp_ready}]
set_output_delay {*}$timing(0) -min 0 [get_ports {walk_req_valid walk_req_data* walk_rsp_ready}]
set_input_delay {*}$timing(0) -max 2250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$timing(0) -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$timing(0) -max 2000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_output_delay {*}$timing(0) -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

# SCAN
# Chains 8g to 8g+7 belong to group g.
foreach group {0 1 2 3} {
    set inputs [partition_bits $group {scan_in 8}]
    set outputs [partition_bits $group {scan_out 8}]
    set_input_delay {*}$timing($group) -max 2250 $inputs
    set_input_delay {*}$timing($group) -min 0 $inputs
    set_output_delay {*}$timing($group) -max 2000 $outputs
    set_output_delay {*}$timing($group) -min 0 $outputs
}
set_input_delay {*}$test -max 563 [get_ports {test_mode scan_en}]
set_input_delay {*}$test -min 0 [get_ports {test_mode scan_en}]

# FUNCTIONAL CLOCK PORTS
# The core and fabric clocks reach only the deselected inputs of the clock muxes here, so they are held as plain inputs.
set_input_delay {*}$test -max 563 [get_ports {clk_core clk_fab}]
set_input_delay {*}$test -min 0 [get_ports {clk_core clk_fab}]
