set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set kit $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc result {ok message} {
    global failures mode corner
    if {$ok} {
        puts "PASS own_flat_timing $mode $corner $message"
    } else {
        puts "FAIL own_flat_timing $mode $corner $message"
        incr failures
    }
}

foreach file [list $top_netlist $part_netlist] {
    if {![file readable $file]} {
        result 0 "no netlist at $file"
        exit 1
    }
}

# LIBRARIES
# One corner a session, because a generated clock's latency mixes the corners when several are loaded.
suppress_msg 1212
foreach vt {L R SL} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_[dict get {L LVT R RVT SL SLVT} $vt]_${corner}_nldm_$release
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# FLAT DESIGN
read_verilog $part_netlist
read_verilog $top_netlist
link_design galop_ocu
set parts [lsort -dictionary [lmap cell [get_cells u_part*] {get_full_name $cell}]]
if {[llength $parts] != 8} {
    result 0 "[llength $parts] partitions linked, 8 expected"
    exit 1
}

# PARASITICS
# A missing extraction still gives figures from wire-free timing, but the check fails.
set extracted 1
foreach spef [list $top_spef $part_spef] {
    if {![file readable $spef]} {
        result 0 "no parasitics at $spef"
        set extracted 0
    }
}
if {$extracted} {
    read_spef $top_spef
    foreach part $parts {
        read_spef -path $part $part_spef
    }
}

# CONSTRAINTS
set ::clock_tree_built $extracted
read_sdc constraints/galop_ocu/$mode.sdc
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}
if {$extracted} {
    set_propagated_clock [all_clocks]
}

# SLACK
foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "FIGURE %s_%s_%s_wns_ps %.1f" $mode $corner $name $worst]
    puts [format "FIGURE %s_%s_%s_tns_ps %.1f" $mode $corner $name $total]
    result [expr {$worst >= 0}] [format "%s WNS %.1f ps, TNS %.1f ps" $name $worst $total]
    if {$worst < 0} {
        report_checks -path_delay $side -group_path_count 5 -format end
        report_checks -path_delay $side -digits 1
    }
}
exit [expr {$failures ? 1 : 0}]
