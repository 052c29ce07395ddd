source flow/lib/stage.tcl
set corner $::env(CORNER)
set corners [list $corner]
read_db $build/place.odb
read_timing_views
source $kit/setRC.tcl

# CONSTANT OUTPUTS
# write_timing_model gives an output that a tie cell drives no arc, so the top would take it for an unclocked endpoint.
# Such outputs are found before any case analysis is read, and the view gives them a constant function as a tie cell
# has.
sta::find_logic_constants
set constants {}
foreach port [get_ports -filter "direction == output" *] {
    foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == output"] {
        set value [sta::pin_sim_logic_value $driver]
        if {$value in {0 1}} {
            dict set constants [get_full_name $port] $value
        }
    }
}
puts "constant outputs: [dict keys $constants]"

# VIEWS
# Views are written without driving cells, because write_timing_model would add the clock port's driver to every arc.
set ::writing_views 1
read_sdc constraints/$design/func.sdc
estimate_parasitics -placement
set view $build/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

set file [open $view]
set text [read $file]
close $file
dict for {port value} $constants {
    set text [string map [list "pin(\"$port\") \{\n      direction : output;" "pin(\"$port\") \{\n      direction : output;\n      function : \"$value\";"] $text]
}
set file [open $view w]
puts -nonewline $file $text
close $file
