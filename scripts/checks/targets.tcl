set level $::env(CHECK_LEVEL)
set database $::env(CHECK_ODB)
set figures_file $::env(CHECK_FIGURES)
set failures 0
set figures {}

proc result {ok key message} {
    global failures
    if {$ok} {
        puts "PASS $key $message"
    } else {
        puts "FAIL $key $message"
        incr failures
    }
}

proc figure {name value} {
    global figures
    dict set figures $name $value
    puts "FIGURE $name $value"
}

proc finish {} {
    global failures figures figures_file level
    set file [open $figures_file w]
    dict for {name value} $figures {
        puts $file "$name $value"
    }
    close $file
    if {$failures} {
        puts "targets $level: $failures failures"
        exit 1
    }
    puts "targets $level: clean"
    exit 0
}

if {![file readable $database]} {
    result 0 own_targets_$level "no database at $database"
    finish
}
read_db $database
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "database $database"

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# CELL CENSUS
# Cells are counted as sign-off counts them: no tap, fill or decap, and no macro or hardened block.
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
set parts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {$name eq "ocu_part"} {
            lappend parts [list [$inst getName] $inst]
        }
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    # repair_timing -hold names every buffer that it inserts hold<N>.
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
}
figure cells $cells
figure cell_area_um2 [format %.2f $cell_area]
if {!$cells} {
    result 0 own_targets_$level "no standard cells in the database"
    finish
}

# SLVT SHARE
set slvt_pct [expr {100.0 * $slvt / $cells}]
figure slvt_pct [format %.2f $slvt_pct]
result [expr {$slvt_pct <= 28.0}] own_slvt_share_$level [format "%.1f%% of cells (%d of %d), at most 28%%" $slvt_pct $slvt $cells]

# HOLD BUFFERS
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
figure hold_buffers $hold_buffers
figure hold_buffer_pct [format %.2f $hold_pct]
result [expr {$hold_pct < 8.0}] own_hold_buffer_area_$level [format "%d hold buffers, %.2f um2, %.2f%% of cell area, under 8%%" $hold_buffers $hold_area $hold_pct]

if {$level eq "ocu_part"} {
    # PARTITION OUTLINE
    set core_width [microns [$core dx]]
    set core_height [microns [$core dy]]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
    figure utilization_pct [format %.2f $utilization]
    result [expr {abs($utilization - 54.0) <= 3.0}] own_utilization_ocu_part [format "%.1f%% of the %.2f x %.2f um core, 54%% within 3 points" $utilization $core_width $core_height]
    set aspect [expr {$core_width / $core_height}]
    figure aspect [format %.3f $aspect]
    result [expr {abs($aspect - 2.0) <= 0.1}] own_aspect_ocu_part [format "aspect %.2f, 2.0 within 0.1" $aspect]
    finish
}

# TOP CHANNELS
# The partitions stand in one column, u_part0 at the north edge. Every gap between a partition and its neighbour or
# the core edge is a plain channel, except the spine between u_part3 and u_part4.
set parts [lmap entry [lsort -dictionary -index 0 $parts] {lindex $entry 1}]
if {[llength $parts] != 8} {
    result 0 own_channel_width "[llength $parts] partitions in the database, 8 expected"
    finish
}
set channels {}
set first [[lindex $parts 0] getBBox]
set last [[lindex $parts 7] getBBox]
lappend channels "north edge" [microns [expr {[$core yMax] - [$first yMax]}]]
lappend channels "south edge" [microns [expr {[$last yMin] - [$core yMin]}]]
for {set index 1} {$index < 8} {incr index} {
    if {$index == 4} {
        continue
    }
    set upper [[lindex $parts [expr {$index - 1}]] getBBox]
    set lower [[lindex $parts $index] getBBox]
    lappend channels "u_part[expr {$index - 1}] to u_part$index" [microns [expr {[$upper yMin] - [$lower yMax]}]]
}
foreach part $parts {
    set box [$part getBBox]
    lappend channels "[$part getName] west" [microns [expr {[$box xMin] - [$core xMin]}]]
    lappend channels "[$part getName] east" [microns [expr {[$core xMax] - [$box xMax]}]]
}
set widest 0.0
set where ""
foreach {name width} $channels {
    if {$width > $widest} {
        set widest $width
        set where $name
    }
}
figure widest_channel_um [format %.3f $widest]
result [expr {$widest <= 12.0}] own_channel_width [format "widest plain channel %.2f um (%s), at most 12 um" $widest $where]

# TOTAL CELLS
if {![info exists ::env(PART_FIGURES)] || ![file readable $::env(PART_FIGURES)]} {
    result 0 own_cell_count "no partition figures: run the partition's targets first"
    finish
}
set part_cells ""
set file [open $::env(PART_FIGURES)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "cells"} {
        set part_cells [lindex $line 1]
    }
}
close $file
if {![string is integer -strict $part_cells]} {
    result 0 own_cell_count "no cell count in $::env(PART_FIGURES)"
    finish
}
set total [expr {8 * $part_cells + $cells}]
figure total_cells $total
set deviation [expr {100.0 * ($total - 217000) / 217000}]
result [expr {abs($deviation) <= 10.0}] own_cell_count [format "%d cells (8 x %d + %d), %+.1f%% against 217,000, within 10%%" $total $part_cells $cells $deviation]
finish
