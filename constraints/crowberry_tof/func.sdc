# crowberry_tof, functional mode

# Test controls are held off, which selects the dividers and hclk at the
# clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/crowberry_tof/clocks.sdc
source constraints/crowberry_tof/ports.sdc
source constraints/crowberry_tof/crossings.sdc
