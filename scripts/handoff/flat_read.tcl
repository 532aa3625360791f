# Hand-off netlists and SPEF of both levels read flat, one corner and mode,
# against the flat check's figures

source scripts/flat/load.tcl

foreach name {READ_FLAT_REPORTS READ_TOLERANCE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set tolerance $::env(READ_TOLERANCE)
set flat_reports $::env(READ_FLAT_REPORTS)
if {![string is double -strict $tolerance] || $tolerance < 0} { stop "tolerance '$tolerance' is not a time in ns" }

# annotation
# An unannotated driver passes only without a load, as a clock tree's dummy
# load or an unread input port is. Its net has no wire, and the extraction
# writes no section for it.
set text [capture report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "unparsed annotation report"
}
set unloaded {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} { stop "unparsed annotation line '$line'" }
  if {[llength [get_fanout -from $driver -flat -levels 1]] > 1} { stop "$name has a load and no parasitics" }
  set cell [expr {[sta::object_type $driver] eq "Port" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  dict lappend unloaded $cell $name
}

proc spef_nets {path} {
  set source [open $path]
  set count [regexp -all -line {^\*D_NET } [read $source]]
  close $source
  return $count
}
set top_nets [spef_nets $::env(FLAT_TOP_SPEF)]
set partition_nets [spef_nets $::env(FLAT_PARTITION_SPEF)]
set annotated [expr {$top_nets + [llength $partition_names] * $partition_nets}]
set annotation [format "%d nets read (top %d, partition %d a copy), %d unannotated drivers, %d partially annotated" \
  $annotated $top_nets $partition_nets $unannotated $partial]
check [expr {$partial == 0}] "annotation $mode $corner: $annotation"
dict for {cell names} $unloaded {
  puts "INFO unannotated $cell, without a load: [llength $names], such as [lrange $names 0 2]"
}
puts "LOADED"

# flat check's figures
proc report_lines {name} {
  set path $::flat_reports/$name
  if {![file readable $path] || [file size $path] == 0} { stop "cannot read $path" }
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  return $lines
}

set flat_worst {}
foreach line [report_lines timing_${mode}_$corner.log] {
  if {[regexp "^(?:PASS|FAIL) (setup|hold) $mode $corner: worst (\[-+0-9.\]+) ns" $line -> check value]} {
    dict set flat_worst $check $value
  }
}
foreach check {setup hold} {
  if {![dict exists $flat_worst $check]} { stop "no $check figure in $flat_reports/timing_${mode}_$corner.log" }
}

# The clock-pair report exists in func only, where it gives the worst slack
# of each pair's path groups from registers.
set flat_pairs {}
if {$mode eq "func"} {
  foreach line [report_lines clock_pairs_${mode}_$corner.rpt] {
    set value [string trim [string range $line 42 50]]
    if {[regexp {^(\S+)\s+(\S+)\s+(setup|hold)\s} $line -> launch capture check] && [string is double -strict $value]} {
      set key [list $launch $capture $check]
      if {![dict exists $flat_pairs $key] || $value < [dict get $flat_pairs $key]} {
        dict set flat_pairs $key $value
      }
    }
  }
  if {![dict size $flat_pairs]} { stop "no clock pair in $flat_reports/clock_pairs_${mode}_$corner.rpt" }
}

proc compare {name value flat} {
  check [expr {abs($value - $flat) <= $::tolerance}] \
    [format "%s: %+.3f ns, flat check %+.3f ns, tolerance %.3f ns" $name $value $flat $::tolerance]
}

# worst slack of the mode
set rows {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} { stop "no $check check is timed" }
  compare "$check $mode $corner worst" $worst [dict get $flat_worst $check]
  lappend rows [list all all $check [format %+.3f $worst] [format %+.3f [dict get $flat_worst $check]]]
}

# worst slack per clock pair, from registers as the clock-pair report takes it
# A search from every register pin of shift's one clock did not end within 4
# minutes, so a mode with one clock gives its pair the mode's worst, ports
# included.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set pairs {}
if {[llength $clocks] == 1} {
  set clock [lindex $clocks 0]
  dict set pairs [list $clock $clock setup] [worst_slack -max]
  dict set pairs [list $clock $clock hold] [worst_slack -min]
  set clocks {}
}
set launch_pins {}
foreach pin [expr {[llength $clocks] ? [all_registers -clock_pins] : {}}] {
  foreach clock [get_property $pin clocks] { dict lappend launch_pins [get_name $clock] $pin }
}
foreach launch $clocks {
  if {![dict exists $launch_pins $launch]} continue
  foreach capture $clocks {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -from [dict get $launch_pins $launch] \
        -to [get_clocks $capture] -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} continue
      set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
      dict set pairs [list $launch $capture $check] $slack
    }
  }
}
if {![dict size $pairs]} { stop "no clock pair has a timed path" }

dict for {key slack} $pairs {
  lassign $key launch capture check
  set flat ""
  if {$mode eq "func"} {
    if {![dict exists $flat_pairs $key]} {
      check 0 [format "%s to %s %s: %+.3f ns, no figure in the flat check" $launch $capture $check $slack]
      continue
    }
    set flat [dict get $flat_pairs $key]
    compare "$launch to $capture $check" $slack $flat
    set flat [format %+.3f $flat]
  } else {
    puts [format "INFO %s to %s %s: %+.3f ns" $launch $capture $check $slack]
  }
  lappend rows [list $launch $capture $check [format %+.3f $slack] $flat]
}
dict for {key flat} $flat_pairs {
  if {![dict exists $pairs $key]} {
    check 0 [format "%s: flat check %+.3f ns, no timed path here" [join $key] $flat]
  }
}

# report
set report [open $::env(FLAT_OUT)/flat_read_${mode}_$corner.rpt w]
puts $report "Hand-off views of both levels read flat, $mode mode, $corner corner"
puts $report "netlists: $::env(FLAT_TOP_NETLIST), $::env(FLAT_PARTITION_NETLIST)"
puts $report "parasitics: $::env(FLAT_TOP_SPEF), $::env(FLAT_PARTITION_SPEF) on partition_0 to partition_3"
puts $report "annotation: $annotation"
puts $report ""
puts $report [format "%-10s %-10s %-6s %-9s %s" launch capture check slack "flat check"]
foreach row $rows {
  puts $report [format "%-10s %-10s %-6s %-9s %s" {*}$row]
}
close $report

finish
