# Slack at every port of a timing model in one mode, around mode_wrapper

set library $::env(MODE_LIBRARY)
set mode $::env(MODE_MODE)
set output $::env(MODE_OUTPUT)

puts "LIBERTY_BEGIN"
read_liberty $library
puts "LIBERTY_END"
read_verilog $::env(MODE_WRAPPER)
link_design mode_wrapper

# Chip-side clocks of each mode. The func periods have a common multiple, so
# every pair of clocks has an edge relation.
if {$mode eq "func"} {
  create_clock -name clk_fast -period 5.0 [get_ports clk_fast]
  create_clock -name hclk -period 20.0 [get_ports hclk]
} else {
  create_clock -name clk_fast -period 40.0 [get_ports clk_fast]
}
set_propagated_clock [all_clocks]
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

set lines {}
foreach port [get_ports *] {
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $port $property]
    lappend values [expr {[string is double -strict $slack] ? [format %.5f $slack] : $slack}]
  }
  lappend lines "[get_full_name $port] $values"
}
set table [open $output w]
puts $table [join [lsort $lines] \n]
close $table
puts "DONE"
