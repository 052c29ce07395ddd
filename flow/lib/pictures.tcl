set folder $::env(PICTURE_DIR)
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
source flow/$design/setup.tcl
file mkdir $folder

# FRAME
# The layout is drawn at four times the final size and the clock tree at twice, and the scaling script brings them
# down with smoothing, so that dense routing keeps the mix of its layer colours and the cells show through it. The
# GUI draws at most 7,200 pixels a side.
set die [$block getDieArea]
set margin [expr {0.01 * max([$die dx], [$die dy])}]
set corners [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] [expr {[$die xMax] + $margin}] \
    [expr {[$die yMax] + $margin}]]
set area [lmap value $corners {format %.3f [expr {double($value) / $dbu}]}]
set long_side [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
set layout_resolution [expr {$long_side / min(4 * $::env(PICTURE_WIDTH), 7200)}]
set clock_resolution [expr {$long_side / min(2 * $::env(PICTURE_WIDTH), 7200)}]
foreach picture {layout clock} {
    file delete $folder/$design.$picture.png
}

# LAYERS
# M1 and the level's signal layers are drawn, each in its own colour.
regexp {M(\d+)$} $signal_layers -> highest
set colours {M1 6c7080 M2 4f8fff M3 ff5a5a M4 4fd24f M5 ffb43c M6 d070ff M7 60e0e0}
set layers {}
for {set index 1} {$index <= $highest} {incr index} {
    lappend layers M$index [dict get $colours M$index]
}

# CLOCK CELLS
# Every cell with an input on a clock net is a buffer, a gate or a sink of the tree. Partitions and SRAMs stay
# outlined only, because a highlight would cover them whole.
set clock_nets {}
set buffers {}
set gates {}
set sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock]} {
            continue
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates [$inst getName]
        } elseif {[$master isSequential]} {
            lappend sinks [$inst getName]
        } else {
            lappend buffers [$inst getName]
        }
    }
}
set buffers [lsort -unique $buffers]
set gates [lsort -unique $gates]
set sinks [lsort -unique $sinks]
puts "clock tree of $design: [llength $clock_nets] nets, [llength $buffers] buffers and muxes,\
    [llength $gates] gates, [llength $sinks] registers"

# LABELS AND LEGENDS
# The scaling script reads the drawn area, the blocks to name and the legend of each picture from this file.
set file [open $folder/$design.labels w]
puts $file "area $area"
puts $file "source $::env(PICTURE_ODB)"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set name [regsub {\.u_macro$} [$inst getName] ""]
        puts $file [format "block %s %.2f %.2f" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
foreach {layer colour} $layers {
    puts $file "legend layout $colour $layer"
}
puts $file "legend clock 00ffff clock nets ([llength $clock_nets])"
puts $file "legend clock ff40ff buffers and muxes ([llength $buffers])"
puts $file "legend clock ff3030 clock gates ([llength $gates])"
puts $file "legend clock 00b000 registers ([llength $sinks])"
close $file

# DRAWING
# The display controls exist only while the GUI runs, so the drawing is a script that gui::show runs. With
# QT_QPA_PLATFORM=offscreen the GUI needs no display.
proc draw {} {
    global area layout_resolution clock_resolution folder design layers clock_nets buffers gates sinks

    # LAYOUT
    # Wires are drawn at a fifth of full opacity, so the cells show through the routing.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Scale bar" visible false
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach {layer colour} $layers {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color "#${colour}30"
    }
    save_image -area $area -resolution $layout_resolution $folder/$design.layout.png

    # CLOCK TREE
    # Cell outlines stay as a faint background, and the clock nets are the only wires drawn. Highlight groups are drawn
    # in their order, so buffers and gates come after the nets that run over them. Groups 2 to 5 draw in cyan,
    # magenta, red and dark green.
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    foreach net $clock_nets {
        gui::highlight_net $net 2
    }
    foreach inst $buffers {
        gui::highlight_inst $inst 3
    }
    foreach inst $gates {
        gui::highlight_inst $inst 4
    }
    foreach inst $sinks {
        gui::highlight_inst $inst 5
    }
    save_image -area $area -resolution $clock_resolution $folder/$design.clock.png
}
gui::show draw false

foreach picture {layout clock} {
    if {![file exists $folder/$design.$picture.png]} {
        puts "no $picture picture of $design"
        exit 1
    }
}
