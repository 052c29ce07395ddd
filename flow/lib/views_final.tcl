source flow/lib/stage.tcl
set corner $::env(CORNER)
set corners [list $corner]

# Views of an earlier stage, with estimated wires, let the top start while the partition is routed.
if {[info exists ::env(VIEW_STAGE)]} {
    set final $build/views_$::env(VIEW_STAGE)
    file mkdir $final
    read_db $build/$::env(VIEW_STAGE).odb
    read_timing_views
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    set final $build/final
    read_db $final/$design.odb
    read_timing_views
    read_spef $final/$design.spef
}
set ::clock_tree_built 1

# MODE CONSTRAINTS
# Each mode's constraints are written flat in a session of their own, for the hand-off.
if {[info exists ::env(MODE)]} {
    read_sdc constraints/$design/$::env(MODE).sdc
    write_sdc -no_timestamp $final/${design}_$::env(MODE).sdc
    exit
}

# CONSTANT OUTPUTS
# write_timing_model gives an output that a tie cell drives no arc, so the top would take it for an unclocked endpoint.
# Such outputs get a constant function in the view, as a tie cell has.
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

# TIMING VIEW
# Views are written without driving cells, because write_timing_model would add the clock port's driver to every arc.
set ::writing_views 1
read_sdc constraints/$design/func.sdc
set view $final/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view
set file [open $view]
set text [read $file]
close $file
dict for {port value} $constants {
    set text [string map [list "pin(\"$port\") \{\n      direction : output;" "pin(\"$port\") \{\n      direction : output;\n      function : \"$value\";"] $text]
}
set file [open $view w]
puts -nonewline $file $text
close $file

# ABSTRACT
# A level may reshape its pins for the abstract alone, in flow/LEVEL/abstract.tcl.
if {$corner eq "SS"} {
    if {[file exists flow/$design/abstract.tcl]} {
        source flow/$design/abstract.tcl
    }
    write_abstract_lef -bloat_occupied_layers $final/$design.lef

    # OBSTRUCTIONS OVER THE WHOLE OUTLINE
    # The bloated obstruction of each layer is the bounding box of the block's shapes, which grows as the block is
    # routed: at global route it started at the lowest rail (y = 1.057 um), routed at the lowest wire (0.133 um). A
    # top placed on the early abstract drew an M6 strap of its grid through that strip, where the routed partition has
    # M6 wires. Each obstruction is written over the whole outline, so the abstract is the same at every stage; no pin
    # lies in the added strip.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format "RECT  %s %s %s %s ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set file [open $final/$design.lef]
    set text [read $file]
    close $file
    set start [string first "\n  OBS\n" $text]
    if {$start < 0} {
        error "abstract: no OBS section in $final/$design.lef"
    }
    set end [string first "\n  END\n" $text $start]
    set obs [string range $text $start $end]
    set count [regsub -all {RECT\s+[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;} $obs $outline obs]
    set text [string replace $text $start $end $obs]
    set file [open $final/$design.lef w]
    puts -nonewline $file $text
    close $file
    puts "abstract: $count obstructions written as $outline"
}
