# Abstract of the partition for the top: LEF, and Liberty for one corner
#
# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.

set corner $::env(VIEW_CORNER)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/flow/sram/${sram}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib build/flow/sram/${sram}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/flow/sram/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] { read_liberty $library }
read_db $::env(VIEW_SOURCE)

# Clocks and derates only: a driving cell on the clock ports would be counted
# into every arc. The test controls stay free, apart from test_mode, which
# only bypasses the reset retiming in scan.
source constraints/tof_partition/clocks.sdc
set_case_analysis 0 [get_ports test_mode]
source $platform/setRC.tcl
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_buf_*" *clkbuf*]]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_timing_model -library_name tof_partition_$corner $::env(VIEW_DIR)/tof_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tof_partition.lef
}
