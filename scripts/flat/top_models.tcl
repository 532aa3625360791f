# Port arcs of the top, flat over both levels or through the top's timing model

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

foreach name {MODELS_SIDE MODELS_CSV FLAT_CORNER FLAT_MODE FLAT_LIBERTY} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set side $::env(MODELS_SIDE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} { stop "unknown mode '$mode', not func or shift" }

# Both sides count from the clock's edge at its port, with no reference pin:
# a chip that reads the model has no register to take a mean arrival from.
# The budgets themselves drop out, since every port gets a zero delay below.
rename ::source ::models_source
proc ::source {args} {
  set result [uplevel 1 [list ::models_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} { return [list -clock $clock] }
  }
  return $result
}

if {$side eq "flat"} {
  source [file join [file dirname [info script]] load.tcl]
} elseif {$side eq "model"} {
  if {![info exists ::env(MODELS_MODEL)] || [string trim $::env(MODELS_MODEL)] eq ""} { stop "MODELS_MODEL is not set" }
  set model $::env(MODELS_MODEL)
  foreach path [list {*}$::env(FLAT_LIBERTY) $model] {
    if {![file readable $path] || [file size $path] == 0} { stop "cannot read $path" }
  }
  foreach liberty $::env(FLAT_LIBERTY) {
    if {![string match "*_${corner}_*" [file tail $liberty]]} { stop "$liberty is not a $corner view" }
    if {[catch {read_liberty $liberty} message]} { stop "read_liberty $liberty: $message" }
  }
  if {[catch {read_liberty $model} message]} { stop "read_liberty $model: $message" }
  set cell [get_lib_cells -quiet */crowberry_tof]
  if {[llength $cell] != 1} { stop "$model has no cell crowberry_tof" }
  set library_name [get_name [$cell liberty_library]]
  if {![string match "*_$corner" $library_name]} { stop "$model holds library $library_name, not a $corner model" }

  # wrapper with one port per model pin
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    # The model writer gives the supplies as plain input pins.
    if {[$port is_pwr_gnd] || $direction ni {input output} || [$port bus_name] in {VDD VSS}} continue
    set range ""
    if {![regexp {^(\w+)(\[\d+:\d+\])$} [$port bus_name] -> name range]} { set name [$port bus_name] }
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper [file rootname $::env(MODELS_CSV)]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module crowberry_tof_model ([join [lmap connection $connections { regsub {^\.(\w+)\(.*} $connection {\1} }] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  crowberry_tof model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  if {[catch {read_verilog $wrapper} message]} { stop "read_verilog $wrapper: $message" }
  if {[catch {link_design crowberry_tof_model} message] || ![sta::network_is_linked]} {
    stop "link_design crowberry_tof_model: $message"
  }

  # the chip's view: the mode's clocks at the ports and its case analysis,
  # the block's drivers, loads and derates
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    create_clock -name clk_fast -period 6.2375 [get_ports clk_fast]
    create_clock -name hclk -period 20.0 [get_ports hclk]
  } else {
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    create_clock -name clk_fast -period 40.0 [get_ports clk_fast]
  }
  # The driver of each clock port is timed on both sides, so that both count
  # from the edge at the port before its driver, as the mode's constraints do.
  set_propagated_clock [all_clocks]
  source constraints/derates.sdc
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_fast hclk}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
  set_load 0.015 [all_outputs]
} else {
  stop "MODELS_SIDE is '$side', not flat or model"
}

# The model's values leave out clock uncertainty, and the exceptions on the
# asynchronous rst_n (a bound and no removal) are the chip's to apply: the
# model gives rst_n plain arcs, so flat timing times them the same way.
set_clock_uncertainty 0 [all_clocks]
set keys(-from) [all_inputs -no_clocks]
set parse_error 0
sta::reset_path_cmd [sta::parse_from_arg keys parse_error] {} NULL all
if {$parse_error} { stop "the inputs' exceptions could not be cleared" }

# Each port clock and the clocks derived from it. In func the divided clocks
# rise on clk_fast edges, and the model relates their ports to clk_fast.
proc port_clock {clock} {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} { return [get_full_name $source] }
  }
  foreach start [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
    set name [get_full_name $start]
    if {[get_ports -quiet $name] eq ""} continue
    foreach other [all_clocks] {
      if {[get_full_name [get_property $other sources]] eq $name} { return $name }
    }
  }
  stop "no clock port found behind clock [get_name $clock]"
}

# Clock ports carry no data arc of their own, and hclk carries no clock in shift.
set clock_ports {clk_fast hclk}
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set outputs [all_outputs]
if {[llength $inputs] < 2 || [llength $outputs] < 2} { stop "no ports to compare" }

# One search without -through or -from first, which sets up the later ones
# (the partition check found the first search through a pin in shift slow).
find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1

# worst PATHS END: slack, check and clock at END (startpoint or endpoint) of
# the worst path, or an empty slack
proc worst {paths {end endpoint}} {
  set found ""
  set role ""
  set clock ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { stop "unparsed slack '$slack'" }
    if {abs($slack) > 1e6} continue
    if {$found eq "" || $slack < $found} {
      set found $slack
      set role [$path check_role]
      set clock [get_name [get_property $path ${end}_clock]]
    }
  }
  return [list $found $role $clock]
}

# Each port clock in turn, with a zero delay on every port against it, no
# reference pin. A port delay against a divided clock would count from that
# clock's own source, after the divider (0.8 ns later at the slow corner),
# so the divided clocks are timed as the family of their port clock. Their
# edges fall on its edges, so setup is timed over its period and hold on the
# same edge, as in the model: setup and hold read as the period minus slack
# and as minus slack, clock-to-output as the period minus setup slack and as
# hold slack.
set rows {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} continue
  set related [port_clock $clock]
  set family [lmap other [all_clocks] { expr {[port_clock $other] eq $related ? $other : [continue]} }]
  set family_names [lmap other $family { get_name $other }]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach delay {max min} {
        lassign [worst [find_timing_paths -${transition}_from $port -to $family -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1]] slack role capture
        if {$slack eq ""} continue
        set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
        lappend rows [list $name input $delay $related $transition $value $role $capture]
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach delay {max min} {
        lassign [worst [find_timing_paths -from $family -${transition}_to $port -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1] startpoint] slack role launch
        if {$slack eq ""} continue
        set value [expr {$delay eq "max" ? $period - $slack : $slack}]
        lappend rows [list $name output $delay $related $transition $value $role $launch]
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
  puts "INFO $related: clocks $family_names"
}

# Each port clock's latency to its latest and earliest register, with the
# hardened blocks' own clock-tree arcs on the model side, and without
# derates, as the model's clock tree paths are written. The model counts the
# divided clocks' registers from clk_fast through their clock gates, so flat
# timing drops the generated clocks here, as the characterization does (their
# own insertion would run through the gates' enable registers).
source flow/scripts/clock_latency.tcl
unset_timing_derate
set generated [lmap clock [all_clocks] { expr {[$clock is_generated] ? $clock : [continue]} }]
if {[llength $generated]} { delete_generated_clock $generated }
foreach clock [all_clocks] {
  set related [port_clock $clock]
  dict for {edge values} [clock_latencies $clock] {
    lassign $values min max
    lappend rows [list $related clock min $related $edge $min latency [get_name $clock]]
    lappend rows [list $related clock max $related $edge $max latency [get_name $clock]]
  }
}

# every port, with a row "none" where neither check is timed
set csv [open $::env(MODELS_CSV) w]
puts $csv "port,direction,delay,clock,transition,value_ns,check,timing_clock"
set timed {}
foreach row $rows {
  lassign $row name direction delay related transition value role clock_name
  puts $csv [join [list $name $direction $delay $related $transition [format %.4f $value] $role $clock_name] ,]
  dict set timed $name 1
}
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  if {![dict exists $timed $name]} {
    puts $csv [join [list $name [get_property $port direction] none none none none none none] ,]
  }
}
close $csv
puts "INFO [llength $rows] arcs of [llength $inputs] inputs and [llength $outputs] outputs, $side, $mode $corner: $::env(MODELS_CSV)"
puts "0 failed"
