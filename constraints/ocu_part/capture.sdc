# GROUP CLOCK
create_clock -name clk_grp -period 5000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk_grp]
set_clock_uncertainty -hold 8 [get_clocks clk_grp]

# MODE
# Capture mode keeps the SRAM bypass selected and lets the flops load their functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
