# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# Bumps stand on a square array centred on the die, VDD and VSS alternating. Each M9 strap pair and each M8 strap pair
# is centred on a bump column or row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set columns [expr {int($width / $bump_pitch)}]
set rows [expr {int($height / $bump_pitch)}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

# MESH SIZE
# M8 and M9 carry only power. Each bump feeds about 15 mA into its rail, and sign-off reads both layers at 0.4 ohm a
# square, so the mesh is made as dense as the deck allows: straps of 2 um (M8's widest), a pair every eighth of the
# bump pitch, with the 1 um spacing that straps this wide need and some over. Each rail then covers a third of each
# layer, where 1.6 um straps at a 25 um pair pitch covered 6% of M9 and 13% of M8 and read 36 mV of drop (T11e).
set mesh_width 2.0
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
# The offset places the first strap's centre, so a pair is centred on each bump column and row, and every pad has
# three straps of its own net under it.
set m9_offset [expr {fmod($x0 - double([$core xMin]) / $dbu - ($mesh_width + $mesh_spacing) / 2 + $bump_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($y0 - double([$core yMin]) / $dbu - ($mesh_width + $mesh_spacing) / 2 + $bump_pitch, $mesh_pitch)}]

# M7 OFFSET
# Sign-off's solver draws a partition's current from the middle of each of its M6 pins. With the first M7 offset the
# middle line lay 3 um from the nearest VDD strap, and that stretch of M6 pin read 11 mV at 2.9 mA (T12). A strap pair
# is therefore centred on the partitions' middle line, one rail on either side of it.
set m7_width 0.544
set m7_spacing 0.448
set m7_pitch 10.8
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ocu_part"} {
        set pins_box [[$inst findITerm VDD] getBBox]
        break
    }
}
set middle [expr {([$pins_box xMin] + [$pins_box xMax]) / 2.0 / $dbu}]
set m7_offset [expr {fmod($middle - ($m7_width + $m7_spacing) / 2 - double([$core xMin]) / $dbu + $m7_pitch, $m7_pitch)}]
puts [format "power: partition pins centred at %.3f um, M7 offset %.3f um" $middle $m7_offset]

# CORE GRID
# M7 straps cross the partitions and land on their M6 pins. M8 and M9 form the mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [format %.3f $m7_offset]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [format %.3f $m8_offset]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [format %.3f $m9_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the kit's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Between M8 and M9 every crossing of a rail gets a 4 x 4 array, which carries a bump's share with little drop and
# keeps the cut count of the dense mesh small.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.5

# PARTITION GRID
# The core grid runs up to the partition edges. With the placement halo here as well, the M5 straps stopped short of
# the outer rail of each row beside a partition, and that rail was fed only from the side columns (225 mV of VSS drop
# in the spine's top row).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ocu_part -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# BUMP FEED POINTS
# A bump lands on its pad over the whole pad, so every M9 strap of its net under the pad is fed along the pad's
# height, one point each 1.6 um. With one point at the bump's centre, a VSS bump fed its current along 9 um of M9 to
# the nearest M8 strap that took it, which read 12% of drop at sign-off. The pad is taken as 16 um square; the
# specification gives only the pitch. The points are written for the sign-off power sources.
set bump_pad 16.0
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps($net) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            }
        }
    }
}
set sources [open $build/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net {VDD VSS} parity {0 1} {
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {($column + $row) % 2 != $parity} {
                continue
            }
            set x [expr {$x0 + $column * $bump_pitch}]
            set y [expr {$y0 + $row * $bump_pitch}]
            foreach strap $straps($net) {
                if {abs($strap - $x) > $bump_pad / 2} {
                    continue
                }
                for {set offset [expr {0.8 - $bump_pad / 2}]} {$offset < $bump_pad / 2} {set offset [expr {$offset + 1.6}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
                }
            }
        }
    }
    puts $sources "$net = \[[join $points {, }]\]"
}
close $sources
