source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# The flow times the shift paths at the core clock with scan_en free, so that they get hold repair. Their setup is not
# a real path, because scan_en settles for a whole frame before the shift starts.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
