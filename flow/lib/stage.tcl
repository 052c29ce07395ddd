source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
set build $::env(BUILD)
file mkdir $build/reports
set_thread_count $::env(THREADS)

proc open_stage {stage mode} {
    global build design kit signal_layers clock_layers
    read_db $build/$stage.odb
    read_timing_views
    set_kit_dont_use
    source $kit/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_sdc constraints/$design/$mode.sdc
}

# Cells added since the grid was built get their supply pins here.
proc save_stage {stage} {
    global build
    global_connect
    write_db $build/$stage.odb
}

proc report_setup {stage} {
    global build
    set report $build/reports/$stage
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $report.endpoints.rpt
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_design_area
    tee -quiet -file $report.cells.rpt {report_cell_usage}
}
