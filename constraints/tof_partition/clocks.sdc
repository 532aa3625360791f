# Partition clocks, both from the top's tree

create_clock -name clk_fast -period 6.2375 [get_ports clk_fast]
set_clock_uncertainty -setup 0.1872 [get_clocks clk_fast]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fast]

# The top divides clk_fast by two, so clk_half rises with every other clk_fast
# edge. Both arrive as ports here, and the pair is timed as synchronous.
# It is a clk_fast pulse picked by a clock gate, so it is high for half a
# clk_fast period.
create_clock -name clk_half -period 12.475 -waveform {0 3.11875} [get_ports clk_half]
set_clock_uncertainty -setup 0.3743 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/derates.sdc
