# SUPPLY PIN PIECES
# Sign-off's solver draws a block's current from the middle of each of its pin shapes. With one shape a strap, each
# partition's whole current entered the top's grid on the partition's middle line, 50 um from the nearest bumps of
# the end partitions (T12: 3.04%, 2.19% once an M7 pair stood on that line). Each M6 supply pin is written as pieces
# one top M7 pitch long, centred on the middle line and every 10.8 um from it, where the top's M7 pairs land. The
# pieces abut, so the metal is the same.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set piece_length 10.8
set piece [expr {round($piece_length * $dbu)}]
set pieces 0
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ne $supply_pin_layer} {
                continue
            }
            set x_min [$box xMin]
            set x_max [$box xMax]
            set y_min [$box yMin]
            set y_max [$box yMax]
            set middle [expr {($x_min + $x_max) / 2}]
            set cut [expr {$middle - $piece / 2 - int(ceil(double($middle - $piece / 2 - $x_min) / $piece)) * $piece}]
            set start $x_min
            while {$start < $x_max} {
                while {$cut <= $start} {
                    incr cut $piece
                }
                set end [expr {min($cut, $x_max)}]
                odb::dbBox_create $bpin $layer $start $y_min $end $y_max
                incr pieces
                set start $end
            }
            odb::dbBox_destroy $box
        }
    }
}
puts "abstract: supply pins written as $pieces pieces"
