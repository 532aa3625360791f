# Timing and size of one stage's database, corner by corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
    set y0 [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
    set x1 [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    set y1 [expr {[$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
    set core [$block getCoreArea]
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    set blocked [expr {$blocked + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  incr cells
  if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} { incr buffers }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free [expr {$core_area - $blocked}]
puts [format "Stage %s: %d cells (%d buffers and inverters), cell area %.0f um2" $stage $cells $buffers $cell_area]
puts [format "Core %.0f um2, macros with halos %.0f um2, utilization %.1f%%" $core_area $blocked [expr {100 * $cell_area / $free}]]

source $::env(FLOW_SCRIPTS)/corner_slack.tcl
corner_slack
report_tns
report_wns
report_worst_slack -min
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
