# hclk crossings and the asynchronous reset

# Every path between hclk and the clk_fast family passes a two-flop
# synchronizer on a level request or acknowledge, with held data beside it.
# The bound keeps the held data and the first stage within 6.0 ns of each
# other whatever the phase of the two clocks.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_fast clk_half clk_bx}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks {clk_fast clk_half clk_bx}] -to [get_clocks hclk]
# Hold has no meaning between unrelated clocks; the synchronizers cover it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_fast clk_half clk_bx}]
set_false_path -hold -from [get_clocks {clk_fast clk_half clk_bx}] -to [get_clocks hclk]

# rst_n asserts at any time and only reaches the reset synchronizers, which
# release it on their own clocks; its wire to them is bounded like a crossing.
# The zero input delay only gives the port a clock, which the bound replaces.
set_input_delay 0.0 -clock clk_fast [get_ports rst_n]
set_max_delay 6.0 -from [get_ports rst_n]
# Removal against an asynchronous edge has no meaning; the synchronizers cover it.
set_false_path -hold -from [get_ports rst_n]
