source [file join [file dirname [info script]] flow.sdc]

# CORE AND FABRIC IN THE TEST MODES
# In the test modes group 0 clocks the core and the fabric registers together, so the register bridge's
# synchronizers and held data and the scan links between the two domains become synchronous paths, which the
# functional constraints cut for hold. The flow times their hold on the functional trees instead, whose branches
# below the clock muxes are the same. At the muxes the fabric side arrives 29 ps before the core side in the
# functional mode and 11 ps before it in capture (T13, SS), so the fabric clock is made 20 ps later here.
unset_path_exceptions -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_clock_latency -source 20 [get_clocks clk_fab]
