# tof_partition, implementation constraints

# The functional clocks and budgets. scan_en is left free, so that placement
# and repair also see the scan paths and their hold.
source constraints/tof_partition/clocks.sdc
set_case_analysis 0 [get_ports test_mode]
source constraints/tof_partition/ports.sdc

# The scan enable is static in functional mode and settles within a 40 ns
# shift cycle, so its tree only has to meet one clk_fast period here.
set_input_delay {*}$fast -max 0.5 [get_ports scan_en]
set_input_delay {*}$fast -min 0.0 [get_ports scan_en]

# At the top, a partition's clk_fast and clk_half pins were up to 0.16 ns
# apart after routing (run T7, slow corner) and 0.12 ns at the fast corner,
# and hold inside the partition between the two clocks missed by 0.064 ns in
# flat timing. Hold between them is repaired here for that much pin skew.
set_clock_uncertainty -hold 0.25 -from [get_clocks clk_half] -to [get_clocks clk_fast]
set_clock_uncertainty -hold 0.25 -from [get_clocks clk_fast] -to [get_clocks clk_half]
