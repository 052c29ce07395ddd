# TEST CLOCK
create_clock -name clk_test -period 1250 [get_ports clk_test]
set_clock_uncertainty -setup 37.5 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# GROUP CLOCKS
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" u_clkgen*] {
    lappend gates [list [get_full_name $cell] $cell]
}
set gates [lsort -dictionary -index 0 $gates]
foreach group {0 1 2 3} {
    set output [get_pins -of_objects [lindex $gates $group 1] -filter "direction == output"]
    # All four gates open in the same test cycle, so the group clocks are in phase.
    create_generated_clock -name clk_grp$group -source [get_ports clk_test] -edges {1 2 9} $output
    set_clock_uncertainty -setup 150 [get_clocks clk_grp$group]
    set_clock_uncertainty -hold 8 [get_clocks clk_grp$group]
}

# MODE
# Capture mode selects the group clocks and the SRAM bypass, and lets the flops load their functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# PORTS
# The group clocks are in phase here, so every port counts from the registers of group 0. Groups 1 to 3 clock only
# partition registers, which a mean arrival leaves out, and their ports would otherwise count from the ideal edge.
set port_groups {0 0 0 0}
source [file join [file dirname [info script]] test_ports.sdc]
