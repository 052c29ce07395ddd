source [file join [file dirname [info script]] func.sdc]

# SCAN CONTROLS
# The flow times the shift paths at the core clock with scan_en free, so that they get hold repair, and leaves
# test_mode free so that repair sees the slew of its net to the clock muxes' selects, which a constant hides. No path
# from either control is real, because sign-off holds both constant in every mode, test_mode is static, and the clock
# generator closes the group gates in the cycle in which scan_en changes. Hold repair had padded the scan_en tree
# against the core clock's mean, and a routing ECO on those nets stopped on their scan enable pins (T13).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports {scan_en test_mode}]
