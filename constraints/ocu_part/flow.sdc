source [file join [file dirname [info script]] func.sdc]

# SCAN CONTROLS
# The flow times the shift paths at the core clock with scan_en and test_mode free, so that they get hold repair and
# the SRAM observation registers, whose clock gate opens only in test mode, are clocked while the tree is built. Setup
# from either control is not a real path, because test_mode is static and scan_en settles for a whole frame before
# the shift starts.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# REQUEST VALID HOLD
# At the top, req_valid's hold check into a partition launches at the top's reference register and captures behind
# the partition's clock pin, and the 5% derate on the top's tree between the two gets no reconvergence credit; it
# missed by 11.3 ps at FF (T18, T19). The flow therefore pads the short path of req_valid, to the west port register,
# for an input that arrives 30 ps early. Its long path, to the port registers' clock gate, has no hold miss and is not
# delayed, so the top's setup margin on it stays.
set_input_delay {*}$core -min -30 [get_ports req_valid]
