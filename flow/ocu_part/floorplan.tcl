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

# CORE SIZE
# The core holds the scan netlist with its repair allowance and the SRAMs at the target utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * (1 + $repair_allowance) + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height / 2) * $row_height * 2}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

set core_right [format %.3f [expr {$core_margin + $core_width}]]
set core_top [format %.3f [expr {$core_margin + $core_height}]]
set die_right [format %.3f [expr {$core_right + $core_margin}]]
set die_top [format %.3f [expr {$core_top + $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_right $die_top] -core_area [list $core_margin $core_margin $core_right $core_top]
source $kit/openRoad/make_tracks.tcl

# SRAMS
# The four ways stand in a row on the south edge as two facing pairs, W0 MY and W1 R0, then W2 MY and W3 R0, so that
# each pair's pin edges share one channel. The row is centred, since the payload passes above it from west to east.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lsort -dictionary -index 0 $srams]
set sram_width [expr {double([[[lindex $srams 0 1] getMaster] getWidth]) / $dbu}]
set row_width [expr {4 * $sram_width + 2 * $pin_channel + 2 * $macro_halo}]
set x [expr {$core_margin + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
foreach sram $srams orientation {MY R0 MY R0} step [list $pin_channel [expr {2 * $macro_halo}] $pin_channel 0] {
    place_macro -macro_name [lindex $sram 0] -location [list [format %.3f $x] $core_margin] -orientation $orientation
    set x [expr {$x + $sram_width + $step}]
}

# HALOS
# Rows are cut around the SRAMs by tapcell, and a blockage over each halo keeps global placement out as well.
set halo [expr {round($macro_halo * $dbu)}]
foreach sram $srams {
    set box [[lindex $sram 1] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo

# TIES
# Every tied scan input gets a tie cell of its own beside its flop, so no net spans the partition.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# POWER
source flow/ocu_part/power.tcl

# PINS
source flow/ocu_part/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical

save_stage floorplan
