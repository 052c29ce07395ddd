set level $::env(CHECK_LEVEL)
set database $::env(CHECK_ODB)
set figures_file $::env(CHECK_FIGURES)
set synthesis_report $::env(CHECK_SYNTH_REPORT)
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

proc thousands {value} {
    set digits [expr {abs($value)}]
    regsub -all {\d(?=(\d{3})+$)} $digits {&,} digits
    return [expr {$value < 0 ? "-$digits" : $digits}]
}

# cell_table HEADINGS COLUMNS prints the cell count by kind, one column for each dict of figures
proc cell_table {headings columns} {
    global added_kinds
    set rows [list synthesized_cells synthesized "synthesis report, SRAMs and partitions left out"]
    foreach {kind pattern} $added_kinds {
        lappend rows added_$kind [string map {_ " "} $kind] "instance name $pattern"
    }
    lappend rows added_clock_gates "clock gates" "ICG masters beyond the synthesized ones" \
        added_ties ties "TIEHI and TIELO masters beyond the synthesized ones" \
        removed_cells removed "synthesized cells that the back end took out" \
        cells routed "taps, fill, decap, SRAMs and partitions left out" \
        taps taps "left out of the count" fill_and_decap "fill and decap" "left out of the count"
    puts [format "CELLS %-18s%s" "" [join [lmap heading $headings {format %11s $heading}] ""]]
    foreach {key label description} $rows {
        set values [lmap column $columns {thousands [dict get $column $key]}]
        puts [format "CELLS %-18s%s   %s" $label [join [lmap value $values {format %11s $value}] ""] $description]
    }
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
# Cells are counted as sign-off counts them: no tap, fill or decap, and no macro or hardened block. The cells that
# the back end adds are known by the instance names that its commands give them, matched in this order. Ties and
# clock gates come from synthesis too, so they are counted by master and set against the synthesized number.
set added_kinds {
    hold_buffers {^hold}
    clock_buffers {^(clkbuf|clkload|delaybuf|clock_)|_clock\d+$}
    repair_buffers {^(place|wire|max_length|load_slew|max_cap|fanout|split|rebuffer|gain|repeater|clone)\d*$}
    port_buffers {^(input|output)\d+$|_buffer\d+$}
    scan_link_buffers {^scan_link\d+$}
}
set added [dict create]
foreach {kind pattern} $added_kinds {
    dict set added $kind 0
}
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set ties 0
set clock_gates 0
set taps 0
set fill 0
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
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        incr fill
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
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        incr ties
    }
    if {[string match ICG* $name]} {
        incr clock_gates
    }
    foreach {kind pattern} $added_kinds {
        if {[regexp $pattern [$inst getName]]} {
            dict incr added $kind
            break
        }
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

# SYNTHESIZED CELLS
# The synthesis report lists the level's cells by master below the line with their total. Every line of that list
# must parse and the lines must add up to the total. SRAMs and hardened blocks are left out, as in the census.
set synthesized ""
if {![file readable $synthesis_report]} {
    result 0 own_cell_count_$level "no synthesis report at $synthesis_report"
} else {
    set file [open $synthesis_report]
    set report [split [read $file] \n]
    close $file
    set state heading
    set total ""
    set listed 0
    set synthesized_ties 0
    set synthesized_gates 0
    set count_cells 0
    set faults {}
    foreach line $report {
        if {$state eq "heading"} {
            if {[string trim $line] eq "=== $level ==="} {
                set state total
            }
        } elseif {$state eq "total"} {
            if {[regexp {^\s*(\d+)\s+\S+\s+cells$} $line -> total]} {
                set state list
            }
        } elseif {[string trim $line] eq ""} {
            break
        } elseif {![regexp {^\s*(\d+)\s+\S+\s+(\S+)$} $line -> count name]} {
            lappend faults "unparsed line \"[string trim $line]\""
        } elseif {[set master [[ord::get_db] findMaster $name]] eq "NULL"} {
            lappend faults "no master $name in the database"
        } else {
            incr listed $count
            if {[$master isBlock]} {
                continue
            }
            incr count_cells $count
            if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
                incr synthesized_ties $count
            }
            if {[string match ICG* $name]} {
                incr synthesized_gates $count
            }
        }
    }
    if {$total eq ""} {
        lappend faults "no cell total for $level"
    } elseif {$listed != $total} {
        lappend faults "the listed cells add up to $listed, not to the total of $total"
    }
    if {[llength $faults]} {
        result 0 own_cell_count_$level "$synthesis_report: [join $faults {; }]"
    } else {
        set synthesized $count_cells
    }
}

# BACK END ADDITIONS
# What the kinds above leave of the routed count is the synthesized logic. Its shortfall against the synthesized
# count is what the back end took out, almost all of it synthesis buffers.
if {$synthesized ne ""} {
    dict set added clock_gates [expr {$clock_gates - $synthesized_gates}]
    dict set added ties [expr {$ties - $synthesized_ties}]
    set kept [expr {$cells - [tcl::mathop::+ {*}[dict values $added]]}]
    figure synthesized_cells $synthesized
    dict for {kind count} $added {
        figure added_$kind $count
    }
    figure removed_cells [expr {$synthesized - $kept}]
    figure taps $taps
    figure fill_and_decap $fill
}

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
    if {$synthesized ne ""} {
        cell_table {ocu_part} [list $figures]
    }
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
# The block's size of about 217,000 cells was set through the tracker size on the synthesized netlists, so the check
# is on 8 times the partition's synthesized cells and the top's own. The routed count is listed beside it, and its
# growth is bounded by the hold-buffer area and the locked cell ceilings.
if {![info exists ::env(PART_FIGURES)] || ![file readable $::env(PART_FIGURES)]} {
    result 0 own_cell_count "no partition figures: run the partition's targets first"
    finish
}
set part [dict create]
set file [open $::env(PART_FIGURES)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
        dict set part {*}$line
    }
}
close $file
if {$synthesized eq ""} {
    result 0 own_cell_count "no synthesized count of galop_ocu"
    finish
}
set block_figures [dict create]
foreach key [dict keys $figures] {
    if {![dict exists $part $key] || ![string is integer -strict [dict get $part $key]]} {
        continue
    }
    dict set block_figures $key [expr {8 * [dict get $part $key] + [dict get $figures $key]}]
}
if {![dict exists $block_figures synthesized_cells] || ![dict exists $block_figures cells]} {
    result 0 own_cell_count "no synthesized or routed cell count in $::env(PART_FIGURES)"
    finish
}
cell_table {ocu_part galop_ocu block} [list $part $figures $block_figures]
set total [dict get $block_figures synthesized_cells]
figure total_synthesized_cells $total
figure total_cells [dict get $block_figures cells]
set deviation [expr {100.0 * ($total - 217000) / 217000}]
result [expr {abs($deviation) <= 10.0}] own_cell_count [format \
    "%s synthesized cells (8 x %s + %s), %+.1f%% against 217,000, within 10%%; %s routed (8 x %s + %s)" \
    [thousands $total] [thousands [dict get $part synthesized_cells]] [thousands $synthesized] $deviation \
    [thousands [dict get $block_figures cells]] [thousands [dict get $part cells]] [thousands $cells]]
finish
