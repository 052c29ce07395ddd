source flow/lib/stage.tcl
open_stage global func

# PORT BUFFERS
buffer_ports
# buffer_ports leaves out inputs under case analysis, so the scan controls get theirs here.
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# REPAIR
estimate_parasitics -placement
repair_design

# Setup repair here buffers the synchronous reset trees by timing, which repair_design sizes by load alone.
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
report_setup place

save_stage place
