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
    set first [expr {1 + 2 * $group}]
    set output [get_pins -of_objects [lindex $gates $group 1] -filter "direction == output"]
    # Gate g opens in test cycle g of every four, so group g rises 1.25 ns after group g-1.
    create_generated_clock -name clk_grp$group -source [get_ports clk_test] -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $output
    set_clock_uncertainty -setup 150 [get_clocks clk_grp$group]
    set_clock_uncertainty -hold 8 [get_clocks clk_grp$group]
}

# MODE
# Shift mode enables the chains, selects the group clocks and the SRAM bypass.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# PORTS
# Each group's ports count from its own clock.
set port_groups {0 1 2 3}
source [file join [file dirname [info script]] test_ports.sdc]
