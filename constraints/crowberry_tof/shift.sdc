# crowberry_tof, scan shift

# The test muxes put the clk_fast port on every register, the divided
# clocks' and hclk's alike, so one clock times the whole block.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

create_clock -name clk_fast -period 40.0 [get_ports clk_fast]
set_clock_uncertainty -setup 1.2 [get_clocks clk_fast]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fast]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source constraints/derates.sdc

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
# hclk carries no clock in shift but keeps its clock driver.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_fast hclk}]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# every port, 10 ns either way
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_fast]
set data_in [all_inputs -no_clocks]
set_input_delay {*}$shift -max 10.0 $data_in
set_input_delay {*}$shift -min 0.0 $data_in
set_output_delay {*}$shift -max 10.0 [all_outputs]
set_output_delay {*}$shift -min 0.0 [all_outputs]
