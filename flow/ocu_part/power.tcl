# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 STRAP OFFSET
# Rows in an SRAM pin channel end at the macro halos, so their rails reach the grid only where an M5 strap pair crosses
# the channel. At the first offset one channel held a single pair, and the SRAM clock buffers and hold buffers at its
# far end, 5 um of rail away, gave the partition's worst drop (P10). The offset is chosen so that every channel holds
# two pairs and no point of its rows is further from a pair than in the open rows.
# A pair every 2.7 um, half the M6 pitch. At 5.4 um the drop sat in the M2-to-M5 via stacks (single cuts on the
# 18 nm rails) next to the pairs, and each stack fed 5.4 um of rail on either side (P11: 0.806% on VDD).
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set core_box [$block getCoreArea]
set core_x [expr {double([$core_box xMin]) / $dbu}]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set box [$inst getBBox]
        lappend sram_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set sram_boxes [lsort -real -index 0 $sram_boxes]
set channels {}
foreach left [lrange $sram_boxes 0 end-1] right [lrange $sram_boxes 1 end] {
    set start [expr {[lindex $left 1] + $macro_halo}]
    set end [expr {[lindex $right 0] - $macro_halo}]
    if {$end - $start > $m5_pitch} {
        lappend channels [list $start $end]
    }
}

# Each candidate offset is scored by the longest stretch of channel rail from a pair, and a channel with fewer than
# two pairs rules it out.
set m5_offset ""
set best_reach 0
for {set step 0} {$step * 0.018 < $m5_pitch} {incr step} {
    set offset [expr {$step * 0.018}]
    set reach 0
    foreach channel $channels {
        lassign $channel start end
        set left [expr {$core_x + $offset - $m5_width / 2}]
        set first [expr {$left + ceil(($start - $left) / $m5_pitch) * $m5_pitch}]
        set pairs {}
        for {set x $first} {$x + $pair_width <= $end} {set x [expr {$x + $m5_pitch}]} {
            lappend pairs $x
        }
        if {[llength $pairs] < 2} {
            set reach ""
            break
        }
        set reach [expr {max($reach, [lindex $pairs 0] - $start, $end - [lindex $pairs end] - $pair_width, $m5_pitch / 2)}]
    }
    if {$reach ne "" && ($m5_offset eq "" || $reach < $best_reach - 1e-6)} {
        set m5_offset $offset
        set best_reach $reach
    }
}
if {$m5_offset eq ""} {
    error "no M5 offset gives every SRAM pin channel two strap pairs: $channels"
}
puts [format "power: M5 offset %.3f um, channel rows at most %.2f um from a strap pair, channels %s" $m5_offset $best_reach $channels]

# CORE GRID
# Straps end on M6, where the top's M7 straps land on the partition's power pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM's supply pins are M4 bars, joined by the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
