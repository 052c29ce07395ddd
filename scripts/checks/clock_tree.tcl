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

proc finish {} {
    global failures figures figures_file level
    set file [open $figures_file w]
    dict for {name value} $figures {
        puts $file "$name $value"
    }
    close $file
    if {$failures} {
        puts "clock_tree $level: $failures failures"
        exit 1
    }
    puts "clock_tree $level: clean"
    exit 0
}

if {![file readable $database]} {
    result 0 own_clock_tree_$level "no database at $database"
    finish
}

# LIMITS, SLOW CORNER, PS
set skew_limit 60.0
set insertion_limit [dict get {ocu_part 450.0 galop_ocu 650.0} $level]
set alignment_limit 30.0

source flow/$level/setup.tcl
source flow/lib/kit.tcl
set corners {SS}
read_db $database
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}
read_timing_views
source $kit/setRC.tcl
set block [ord::get_db_block]

# PARASITICS
# Sign-off's extraction is used when it belongs to this database; otherwise placement estimates stand in.
set spef ""
if {[info exists ::env(CHECK_SPEF)] && [file readable $::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
}

# TREE PRESENT
# Most register clock pins hang on a buffer or an inverter once a tree is built. Without one every figure below would
# be the wire delay of an ideal net.
set buffered 0
set registers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    incr registers
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
        incr buffered
    }
}
dict set figures registers $registers
dict set figures buffered_clock_pins $buffered
set built [expr {$registers > 0 && $buffered >= 0.5 * $registers}]
result $built own_clock_tree_$level "$buffered of $registers register clock pins driven by a clock buffer, half at least"
if {!$built} {
    finish
}

# ARRIVALS BY MODE AND CLOCK
# Partition figures from its own run let the top place each partition's registers on the flat tree.
set part_insertion {}
if {$level eq "galop_ocu"} {
    if {![info exists ::env(PART_FIGURES)] || ![file readable $::env(PART_FIGURES)]} {
        result 0 own_clock_alignment "no partition clock figures: run the partition's clock check first"
    } else {
        set file [open $::env(PART_FIGURES)]
        foreach line [split [read $file] \n] {
            if {[llength $line] == 2} {
                dict set part_insertion [lindex $line 0] [lindex $line 1]
            }
        }
        close $file
    }
}

# One mode a session, because the modes' constraints do not undo each other.
foreach mode [list $::env(CHECK_MODE)] {
    read_sdc constraints/$level/$mode.sdc
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        # Registers behind a gate that the mode holds closed get no edge, and are left out.
        set arrivals {}
        set latest ""
        set latest_arrival -1e9
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                if {$arrival > $latest_arrival} {
                    set latest_arrival $arrival
                    set latest [get_full_name $pin]
                }
                lappend arrivals $arrival
            }
        }
        if {![llength $arrivals]} {
            continue
        }
        set arrivals [lsort -real $arrivals]
        set early [lindex $arrivals 0]
        set late [lindex $arrivals end]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set skew [expr {$late - $early}]
        dict set figures ${mode}_${name}_insertion_ps [format %.1f $late]
        dict set figures ${mode}_${name}_mean_ps [format %.1f $mean]
        dict set figures ${mode}_${name}_skew_ps [format %.1f $skew]
        set what [format "%s %s, %d registers" $mode $name [llength $arrivals]]
        result [expr {$skew <= $skew_limit}] own_clock_skew_$level [format "%s: skew %.1f ps, at most %.0f, latest %s" $what $skew $skew_limit $latest]
        result [expr {$late <= $insertion_limit}] own_clock_insertion_$level [format "%s: insertion %.1f to %.1f ps, at most %.0f" $what $early $late $insertion_limit]

        # FLAT ALIGNMENT
        # A partition's registers see the top's arrival at its clk pin plus its own mean insertion. They must sit
        # near the mean of the top's registers on the same clock, because the north port budgets count from there.
        if {$level ne "galop_ocu" || ![dict size $part_insertion]} {
            continue
        }
        set part_clock [expr {$mode eq "func" ? "clk_core" : "clk_grp"}]
        if {![dict exists $part_insertion ${mode}_${part_clock}_mean_ps]} {
            result 0 own_clock_alignment "no $mode figure in the partition clock figures"
            continue
        }
        set part_mean [dict get $part_insertion ${mode}_${part_clock}_mean_ps]
        set part_late [dict get $part_insertion ${mode}_${part_clock}_insertion_ps]
        foreach part_pin [get_pins -quiet u_part*/clk] {
            set clocks [get_property $part_pin clocks]
            if {[lsearch -exact [lmap one $clocks {get_name $one}] $name] < 0} {
                continue
            }
            set pin_arrival [get_property $part_pin arrival_max_rise]
            set flat [expr {$pin_arrival + $part_mean}]
            set offset [expr {$flat - $mean}]
            result [expr {abs($offset) <= $alignment_limit}] own_clock_alignment [format "%s %s: %s registers at %.1f ps against the top's mean %.1f, within %.0f" $mode $name [get_full_name $part_pin] $flat $mean $alignment_limit]
            set reach [expr {$pin_arrival + $part_late}]
            result [expr {$reach <= $insertion_limit}] own_clock_insertion_$level [format "%s %s: %s registers up to %.1f ps from the clock port, at most %.0f" $mode $name [get_full_name $part_pin] $reach $insertion_limit]
        }
    }
}
finish
