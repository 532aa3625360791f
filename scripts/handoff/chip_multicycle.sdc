# Chip clocks around crowberry_tof's timing model, with the multicycle lines
# of the integration notes (section Views). chip_bx and chip_ro rise with the
# clk_fast edge F0.

create_clock -name clk_fast -period 6.2375 [get_ports clk_fast]
create_clock -name chip_bx -period 24.95 [get_ports chip_bx]
create_clock -name chip_ro -period 12.475 [get_ports chip_ro]
create_clock -name hclk -period 20.0 [get_ports hclk]

# outputs launched by clk_bx and clk_half: launch at F0, not at F3 or F1
set_multicycle_path -setup 4 -start -from [get_clocks clk_fast] -to [get_clocks chip_bx] -through [get_pins tof/trig_prim_*]
set_multicycle_path -hold 3 -start -from [get_clocks clk_fast] -to [get_clocks chip_bx] -through [get_pins tof/trig_prim_*]
set_multicycle_path -setup 2 -start -from [get_clocks clk_fast] -to [get_clocks chip_ro] -through [get_pins {tof/ro_data* tof/ro_valid}]
set_multicycle_path -hold 1 -start -from [get_clocks clk_fast] -to [get_clocks chip_ro] -through [get_pins {tof/ro_data* tof/ro_valid}]

# inputs captured by clk_bx and clk_half: capture at F4 or F2, not at F1
set_multicycle_path -setup 4 -end -from [get_clocks chip_bx] -to [get_clocks clk_fast] -through [get_pins tof/l1_accept]
set_multicycle_path -hold 3 -end -from [get_clocks chip_bx] -to [get_clocks clk_fast] -through [get_pins tof/l1_accept]
set_multicycle_path -setup 2 -end -from [get_clocks chip_ro] -to [get_clocks clk_fast] -through [get_pins tof/ro_ready]
set_multicycle_path -hold 1 -end -from [get_clocks chip_ro] -to [get_clocks clk_fast] -through [get_pins tof/ro_ready]
