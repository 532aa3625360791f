# tof_partition, functional mode

source constraints/tof_partition/clocks.sdc

# Test controls are held off in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/tof_partition/ports.sdc
