# Top clocks in functional mode

create_clock -name clk_fast -period 6.2375 [get_ports clk_fast]
set_clock_uncertainty -setup 0.1872 [get_clocks clk_fast]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fast]

# The divided clocks stand on the outputs of their test muxes in the column.
# Each is a clk_fast pulse passed by a clock gate, so it rises with one
# clk_fast edge and falls with the next falling one.
set half_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *half_mux*]
create_generated_clock -name clk_half -source [get_ports clk_fast] -edges {1 2 5} \
  [get_pins [get_full_name $half_mux]/X]
set_clock_uncertainty -setup 0.3743 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

set bx_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *bx_mux*]
create_generated_clock -name clk_bx -source [get_ports clk_fast] -edges {1 2 9} \
  [get_pins [get_full_name $bx_mux]/X]
set_clock_uncertainty -setup 0.7485 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bx]

create_clock -name hclk -period 20.0 [get_ports hclk]

# test_mode holds the host mux on hclk here, but OpenSTA's clock network still
# carries clk_fast through the mux's test input and counts every hclk
# register as clocked twice. That arc is cut instead.
set host_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *host_mux*]
set_disable_timing -from A1 -to X $host_mux
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/derates.sdc
