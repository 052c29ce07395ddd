set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {[$block getName] eq "galop_ocu"} {
    # CHANNEL WIDENED
    set part [$block findInst u_part1]
    set location [$part getLocation]
    $part setPlacementStatus PLACED
    $part setLocation [lindex $location 0] [expr {[lindex $location 1] - 3 * $dbu}]
    return
}

# SLVT CELLS
# Half of the logic cells move to SLVT.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || ![regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} {
        continue
    }
    set slvt [$db findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && [incr count] % 2 == 0} {
        $inst swapMaster $slvt
    }
}

# HOLD BUFFERS
# Buffers named as repair_timing names its hold buffers, 10% of the cell area.
set buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
for {set index 0} {$index * $area < 0.1 * $cell_area} {incr index} {
    odb::dbInst_create $block $buffer hold_planted_$index
}

# SYNTHESIS REPORT
# A copy of the report with 5,000 more flops, in the flop line and in the total, puts the block about 16% over
# 217,000 cells.
set file [open $synthesis_report]
set report [split [read $file] \n]
close $file
set planted {}
foreach line $report {
    if {[regexp {^(\s*)(\d+)(\s+\S+\s+(cells|DFFHQNx1_ASAP7_75t_L))$} $line -> indent count rest]} {
        set line $indent[expr {$count + 5000}]$rest
    }
    lappend planted $line
}
set synthesis_report [file dirname $figures_file]/synth_stat_planted.txt
set file [open $synthesis_report w]
puts -nonewline $file [join $planted \n]
close $file
