# Setup uncertainty of 700 ps leaves no core path its slack.
set_clock_uncertainty -setup 700 [get_clocks clk_core]
