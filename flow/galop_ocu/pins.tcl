# PIN SIDES
# Mesh and slice pins sit at their partition's row. The walker enters at the east end of the spine, everything else at
# its west end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ocu_part"} {
        lappend parts [list [$inst getName] $inst]
    }
}
set parts [lmap entry [lsort -dictionary -index 0 $parts] {lindex $entry 1}]

set widths {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
        if {![dict exists $widths $bus] || $bit >= [dict get $widths $bus]} {
            dict set widths $bus [expr {$bit + 1}]
        }
    }
}

set west {}
set east {}
set spine_west {}
set spine_east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^((req|chk|flush)_\w+)\[(\d+)\]$} $name -> bus prefix bit]} {
        set part [expr {$bit / ([dict get $widths $bus] / 8)}]
        dict lappend [expr {$prefix eq "req" ? "west" : "east"}] $part $name
    } elseif {[regexp {^(req|chk|flush)_} $name]} {
        error "$name is not one bit of a partition bus"
    } elseif {[string match walk_* $name]} {
        lappend spine_east $name
    } else {
        lappend spine_west $name
    }
}

foreach part $parts index {0 1 2 3 4 5 6 7} {
    set box [$part getBBox]
    set range [format "%.3f-%.3f" [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set_io_pin_constraint -region left:$range -pin_names [dict get $west $index]
    set_io_pin_constraint -region right:$range -pin_names [dict get $east $index]
}
set spine_bottom [expr {double([[[lindex $parts 4] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[lindex $parts 3] getBBox] yMin]) / $dbu}]
set spine [format "%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -region left:$spine -pin_names $spine_west
set_io_pin_constraint -region right:$spine -pin_names $spine_east
