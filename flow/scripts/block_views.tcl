# Abstract of a level: LEF, and Liberty for one corner
#
# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set stdcell [dict create \
  slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
read_liberty [dict get $stdcell $corner]
if {$level eq "tof_partition"} {
  read_liberty build/flow/sram/${sram}_[dict get $sram_corner $corner].lib
} else {
  read_liberty build/flow/tof_partition/views/tof_partition_$corner.lib
}
read_db $::env(VIEW_SOURCE)

# Clocks and derates only: a driving cell on the clock ports would be counted
# into every arc. The test controls stay free, apart from test_mode, which
# selects the functional clocks and resets.
source constraints/$level/clocks.sdc
set_case_analysis 0 [get_ports test_mode]
source $platform/setRC.tcl
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_buf_*" *clkbuf*]]} {
  set_propagated_clock [all_clocks]
}

# A routed source has its extracted parasitics beside it, read at the
# corner's capacitance scale as sign-off reads them.
set spef [file rootname $::env(VIEW_SOURCE)].spef
if {[file exists $spef]} {
  source flow/scripts/parasitics.tcl
  read_spef [corner_spef $spef $corner]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $::env(VIEW_DIR)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}
