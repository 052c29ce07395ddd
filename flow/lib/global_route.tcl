source flow/lib/stage.tcl
set corners {SS FF}
open_stage clock_tree flow
set ::clock_tree_built 1
read_sdc constraints/$design/flow.sdc

# GLOBAL ROUTE
# M2 keeps half its tracks for pin access, because the first detailed routing left most of its violations there
# (end-of-line keep-outs and shorts beside the cell pins) at 40% global usage.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.2
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Repair runs on the routed estimate, and the touched nets are routed again incrementally. Slew keeps a fifth of its
# limit in hand, because the extracted wires of the first routed partition left eight clock-gate test enables 5% over. Setup keeps the margin of
# the clock tree stage, which detailed routing and extraction use up.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 40

# REQUEST VALID BRANCH
# The flow constraints hold req_valid for an input 30 ps early, and the repair pads it on the port's own net, ahead of
# the port buffer. There the long path to the port registers' clock gate takes the delay too, and req_valid[7] missed
# setup into u_part7 by 4.2 ps at the top (T21). The buffers on the port's net are moved onto the branch to the west
# port register, ahead of every load of the port buffer but the clock gate.
if {[llength [get_ports -quiet req_valid]]} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm req_valid] getNet]
    set net $port_net
    set moved {}
    while {1} {
        set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        if {[llength $loads] != 1 || ![string match hold* [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        lappend moved $inst
        set net [[$inst findITerm Y] getNet]
    }
    set port_buffer [[lindex $loads 0] getInst]
    set masters [lmap inst $moved {[$inst getMaster] getName}]
    if {[llength $moved]} {
        set buffer_input [lindex $loads 0]
        $buffer_input disconnect
        $buffer_input connect $port_net
        foreach inst $moved {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        set branch {}
        foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend branch [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        lassign [[sta::sta_to_db_pin [lindex $branch 0]] getAvgXY] found x y
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        foreach master $masters {
            insert_buffer -buffer_cell $master -load_pins $branch -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name request_valid_hold -net_name request_valid_hold
            set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $branch 0]] -filter "direction == output"] 0]
            set branch [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        }
    }
    puts "request valid: [llength $moved] buffers moved from the port's net to the branch of [[$port_buffer getMaster] getName] [$port_buffer getName] without the clock gate: $masters"
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_setup global_route
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage global_route
