source flow/lib/stage.tcl
set corner $::env(CORNER)
set corners [list $corner]

# Views are written without driving cells, because write_timing_model would add the clock port's driver to every arc.
set ::writing_views 1
open_stage place func
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
