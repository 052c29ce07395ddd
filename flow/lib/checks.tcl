source flow/lib/stage.tcl
set stage $::env(STAGE)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

read_db $build/$stage.odb
read_timing_views
set_kit_dont_use
set block [ord::get_db_block]

# CONSTRAINTS
# Each mode is checked in a session of its own. Its constraints must match what they name and leave no endpoint untimed.
set mode $::env(MODE)
tee -quiet -variable sdc_log "read_sdc constraints/$design/$mode.sdc"
foreach line [split $sdc_log "\n"] {
    if {[string match "*WARNING*" $line] || [string match "*not found*" $line]} {
        fail "$mode constraints: $line"
    }
}
# In shift and capture a clock gate with its enable or test enable held at 1 passes no edge in OpenSTA, so the registers
# behind it look unclocked. Unconstrained endpoints are therefore judged in func only, and sign-off times the test
# modes.
set setup_checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
if {$mode eq "func"} {
    lappend setup_checks -unconstrained_endpoints -no_clock
}
set clean [tee -quiet -variable setup_log "check_setup -verbose $setup_checks"]
if {!$clean || [string trim $setup_log] ne ""} {
    fail "$mode check_setup:\n$setup_log"
}

# Macros and supplies do not depend on the mode, so they are checked in the func session only.
if {$mode eq "func"} {
    # MACROS
    set grid [[$block getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            fail "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }

    # SUPPLIES
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    # Before legalization the cells are off their rails, so only the grid itself is checked there.
    set grid_args [expr {$stage eq "global" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
            fail "$net grid: $message"
        }
    }
}

if {$failures} {
    puts "checks: $failures failures"
    exit 1
}
puts "checks: clean"
