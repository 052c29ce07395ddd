source flow/lib/stage.tcl
source flow/lib/scan.tcl

# NETLIST
read_physical_views
read_timing_views
read_verilog $build/synth.v
link_design $design
set_kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Scan inputs are tied low until the chains are stitched.
puts "scan flops: [swap_to_scan_flops scan_en TIELOx1_ASAP7_75t_L]"

# OUTLINE
# The partitions form one column that spans the die from west to east. The spine in the middle holds the top's own cells
# at the spine utilization, and side columns on the west and east edges hold the port buffers.
set parts {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ocu_part"} {
        lappend parts [list [$inst getName] $inst]
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set parts [lmap entry [lsort -dictionary -index 0 $parts] {lindex $entry 1}]
set part_master [[lindex $parts 0] getMaster]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

set row_height 0.27
set core_width [expr {$part_width + 2 * $side_column}]
set spine_height [expr {ceil($cell_area * (1 + $repair_allowance) / $spine_utilization / $core_width / $row_height / 2) * $row_height * 2}]

# The outline is bounded by the specification. Where the spine's cells would need more height than the bound leaves,
# the spine keeps the bound's height and its utilization rises.
set die_width [expr {$core_width + 2 * $core_margin}]
set fixed_height [expr {8 * $part_height + 6 * $channel + $row_height + 2 * $core_margin}]
set spine_bound [expr {floor(($die_area_bound / $die_width - $fixed_height) / $row_height / 2) * $row_height * 2}]
if {$spine_height > $spine_bound} {
    puts [format "spine held to %.2f um by the outline bound, where its cells asked for %.2f um" $spine_bound $spine_height]
    set spine_height $spine_bound
}
# One extra row leaves room for place_macro, which moves each partition up onto the M4 tracks.
set core_height [expr {8 * $part_height + 6 * $channel + $spine_height + $row_height}]
puts [format "top cells %.1f um2, partition %.3f x %.3f um, spine %.2f um at %.1f%%, core %.3f x %.3f um" $cell_area $part_width \
    $part_height $spine_height [expr {100 * $cell_area / ($spine_height * $core_width)}] $core_width $core_height]

set core_right [format %.3f [expr {$core_margin + $core_width}]]
set core_top [format %.3f [expr {$core_margin + $core_height}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [format %.3f [expr {$core_right + $core_margin}]] [format %.3f [expr {$core_top + $core_margin}]]] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $kit/openRoad/make_tracks.tcl

# PARTITIONS
# u_part0 to u_part3 are mirrored above the spine and u_part4 to u_part7 sit below it, so every north edge faces the
# spine.
set x [expr {$core_margin + $side_column}]
set y [expr {$core_margin + $core_height - $row_height}]
foreach part $parts orientation {MX MX MX MX R0 R0 R0 R0} gap [list $channel $channel $channel $spine_height $channel $channel $channel 0] {
    set y [expr {$y - $part_height}]
    place_macro -macro_name [$part getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
    set y [expr {$y - $gap}]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $part_halo -halo_width_y $part_halo

# TIES
# Every tied scan input gets a tie cell of its own beside its flop.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# POWER
source flow/galop_ocu/power.tcl

# PINS
source flow/galop_ocu/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical

save_stage floorplan
