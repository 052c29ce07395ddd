set level $::env(SETTLE_LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7
set key own_scan_en_settle_$level
set failures 0

proc result {ok message} {
    global failures key
    if {$ok} {
        puts "PASS $key $message"
    } else {
        puts "FAIL $key $message"
        incr failures
    }
}

proc give_up {message} {
    result 0 $message
    exit 1
}

proc read_or_give_up {what file command} {
    if {![file readable $file]} {
        give_up "cannot read $what $file"
    }
    if {[catch {uplevel 1 $command} message]} {
        give_up "cannot read $what $file: $message"
    }
}

# FRAME LIMIT
# The clock generator samples scan_en at the counter wrap and holds every group gate closed through the next frame
# when the sampled value changes. The latest change that a wrap still samples leaves the tester one test cycle before
# that wrap, and the first group edge after it ends phase 0 of the following frame, so the change has 1 + 4 + 1 test
# cycles to reach every SE pin. The group clocks' setup uncertainty and each pin's own setup come off that.
set test_period 1250.0
set frame_ps [expr {6 * $test_period}]
set group_uncertainty 150.0
set limit_ps [expr {$frame_ps - $group_uncertainty}]

# LIBRARIES, SLOW CORNER
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        set liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
        read_or_give_up Liberty $liberty {read_liberty $liberty}
    }
}
set liberty $kit/lib/NLDM/fakeram_256x64.lib
read_or_give_up Liberty $liberty {read_liberty $liberty}

# NETLISTS
set part_netlist $::env(SETTLE_PART_NETLIST)
read_or_give_up netlist $part_netlist {read_verilog $part_netlist}
if {$level eq "galop_ocu"} {
    set top_netlist $::env(SETTLE_TOP_NETLIST)
    read_or_give_up netlist $top_netlist {read_verilog $top_netlist}
}
if {[catch {link_design $level} message] || ![llength [get_ports -quiet scan_en]]} {
    give_up "cannot link $level with a scan_en port"
}
set parts {}
if {$level eq "galop_ocu"} {
    set parts [lsort -dictionary [lmap cell [get_cells -quiet u_part*] {get_full_name $cell}]]
    if {[llength $parts] != 8} {
        give_up "[llength $parts] partitions linked, 8 expected"
    }
}

# PARASITICS
# A SPEF that is named must be read. Without one the figures are wire-free, and the verdict line says so.
set extracted 0
if {[info exists ::env(SETTLE_PART_SPEF)] && $::env(SETTLE_PART_SPEF) ne ""} {
    set part_spef $::env(SETTLE_PART_SPEF)
    if {$level eq "ocu_part"} {
        read_or_give_up parasitics $part_spef {read_spef $part_spef}
    } else {
        foreach part $parts {
            read_or_give_up parasitics $part_spef {read_spef -path $part $part_spef}
        }
    }
    incr extracted
}
if {$level eq "galop_ocu" && [info exists ::env(SETTLE_TOP_SPEF)] && $::env(SETTLE_TOP_SPEF) ne ""} {
    set top_spef $::env(SETTLE_TOP_SPEF)
    read_or_give_up parasitics $top_spef {read_spef $top_spef}
    incr extracted
}
set needed [expr {$level eq "galop_ocu" ? 2 : 1}]
set wiring [expr {$extracted == $needed ? "extracted" : ($extracted ? "partly extracted" : "wire-free")}]

# CONSTRAINTS
# Clocks stay ideal. A group edge reaches its registers later than the test clock edge at the port, so leaving the
# insertion out is pessimistic.
set sdc constraints/$level/shift.sdc
read_or_give_up constraints $sdc {read_sdc $sdc}
unset_case_analysis [get_ports scan_en]

# LAUNCH
# The tester moves scan_en after a test clock edge by the input delay of the top's shift constraints. A virtual clock
# of one frame launches it at time 0, so that every arrival counts from that edge whichever group clock captures it.
# The partition alone adds the 400 ps of spine wire that its port budgets allow.
set sdc constraints/galop_ocu/test_ports.sdc
set file [open $sdc]
set found [regexp {set_input_delay \S+ -max ([0-9.]+) \[get_ports \{test_mode scan_en\}\]} [read $file] -> tester_delay]
close $file
if {!$found} {
    give_up "no -max input delay for scan_en in $sdc"
}
set launch_delay [expr {$level eq "ocu_part" ? $tester_delay + 400.0 : $tester_delay}]
create_clock -name scan_en_launch -period [expr {4 * $test_period}]
unset_input_delay [get_ports scan_en]
set_input_delay -clock scan_en_launch $launch_delay [get_ports scan_en]
if {[info exists ::env(SETTLE_DAMAGE)]} {
    source $::env(SETTLE_DAMAGE)
}

# SE PINS
set scan_cells [get_cells -quiet -hierarchical -filter "ref_name =~ SDF* || ref_name =~ ICG*" *]
set se_pins [get_pins -quiet -of_objects $scan_cells -filter "lib_pin_name == SE"]
if {![llength $se_pins]} {
    give_up "no SE pin of a scan flop or clock gate in $level"
}

# Flops that the flow keeps out of the chains have their SE tied low, and so have the clock generator's own gates.
set file [open flow/$level/scan.tcl]
if {![regexp {set unscanned_patterns \{([^\}]*)\}} [read $file] -> unscanned_patterns]} {
    give_up "no unscanned_patterns in flow/$level/scan.tcl"
}
close $file

# ARRIVALS
# Each pin keeps its arrival and setup time in ps, read at once because the next search frees the path ends.
set ends [find_timing_paths -from [get_ports scan_en] -to $se_pins -path_delay max \
  -group_path_count [expr {[llength $se_pins] + 1}] -endpoint_path_count 1]
set reached {}
set setup_worst 0.0
foreach end $ends {
    set setup [sta::time_sta_ui [$end margin]]
    dict set reached [get_full_name [$end pin]] [list [sta::time_sta_ui [$end data_arrival_time]] $setup]
    set setup_worst [expr {max($setup_worst, $setup)}]
}

# Unclocked pins are searched on their own, because the timer leaves them out of a search that also finds clocked
# ones. They take the worst setup time of the clocked pins. The partition's SRAM observation registers are such a
# case: their gate's enable is held by test_mode, and the timer then passes no clock through it.
set unclocked_pins [lmap pin $se_pins {expr {[dict exists $reached [get_full_name $pin]] ? [continue] : $pin}}]
set unclocked 0
if {[llength $unclocked_pins]} {
    foreach end [find_timing_paths -from [get_ports scan_en] -to $unclocked_pins -path_delay max -unconstrained \
      -group_path_count [expr {[llength $unclocked_pins] + 1}] -endpoint_path_count 1] {
        dict set reached [get_full_name [$end pin]] [list [sta::time_sta_ui [$end data_arrival_time]] $setup_worst]
        incr unclocked
    }
}

set latest -1e9
set latest_pin ""
set exempt 0
set missed {}
foreach pin $se_pins {
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} {
        lassign [dict get $reached $name] arrival setup
        if {$arrival + $setup > $latest} {
            set latest [expr {$arrival + $setup}]
            set latest_arrival $arrival
            set latest_pin $name
        }
        continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    set listed 0
    foreach pattern $unscanned_patterns {
        if {[string match $pattern $instance]} {
            set listed 1
        }
    }
    if {$listed} {
        incr exempt
    } else {
        lappend missed $name
    }
}

# RESULTS
set count [dict size $reached]
if {!$count} {
    give_up "scan_en reaches none of the [llength $se_pins] SE pins"
}
puts [format "FIGURE scan_en_settle_%s_pins %d" $level $count]
set listing [expr {[llength $missed] ? ": [lrange $missed 0 9]" : ""}]
set message [format "%d of %d SE pins reached from scan_en, %d tied low by the flow, %d not reached%s" \
  $count [llength $se_pins] $exempt [llength $missed] $listing]
result [expr {![llength $missed]}] $message
if {$unclocked && $setup_worst == 0.0} {
    result 0 "no clocked SE pin to take a setup time from"
}
puts [format "FIGURE scan_en_settle_%s_arrival_ps %.1f" $level $latest_arrival]
puts [format "FIGURE scan_en_settle_%s_limit_ps %.1f" $level $limit_ps]
set message [format "SS %s: latest arrival %.1f ps at %s, %.1f ps with its setup, at most %.1f" \
  $wiring $latest_arrival $latest_pin $latest $limit_ps]
result [expr {$latest <= $limit_ps}] $message
puts [format "%d unclocked SE pins took the worst setup time, %.1f ps" $unclocked $setup_worst]
if {$latest > $limit_ps} {
    puts "Path to the latest pin. The slack that it ends with is against one group cycle, not against the frame."
    report_checks -from [get_ports scan_en] -to [get_pins $latest_pin] -unconstrained -digits 1
}

# CLOCK GENERATOR SAMPLING
# The frame rule holds only if the wrap samples scan_en cleanly and the gates close in the cycle of the change. Both
# paths lie within the clock generator, on clk_test, and every signoff mode holds scan_en constant, so they are
# timed here against one test cycle.
if {$level eq "galop_ocu"} {
    set sampling [lindex [find_timing_paths -from [get_ports scan_en] -to [get_cells u_clkgen*] -path_delay max] 0]
    if {$sampling eq "" || [$sampling is_unconstrained]} {
        result 0 "no timed path from scan_en into u_clkgen"
    } else {
        set slack [sta::time_sta_ui [$sampling slack]]
        set pin [get_full_name [$sampling pin]]
        set message [format "scan_en into u_clkgen within one test cycle: slack %.1f ps at %s" $slack $pin]
        result [expr {$slack >= 0}] $message
        if {$slack < 0} {
            report_checks -from [get_ports scan_en] -to [get_pins $pin] -digits 1
        }
    }
}
exit [expr {$failures ? 1 : 0}]
