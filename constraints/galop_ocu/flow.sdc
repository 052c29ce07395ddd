source [file join [file dirname [info script]] func.sdc]

# SCAN CONTROLS
# The flow times the shift paths at the core clock with scan_en free, so that they get hold repair, and leaves
# test_mode free so that repair sees the slew of its net to the clock muxes' selects, which a constant hides. Setup
# from either control is not a real path, because test_mode is static and scan_en settles for a whole frame before
# the shift starts.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
