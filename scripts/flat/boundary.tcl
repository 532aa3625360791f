# Worst setup and hold slack through every partition port, flat or through the partition's timing view

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

foreach name {BOUNDARY_SIDE BOUNDARY_CSV FLAT_CORNER FLAT_MODE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set side $::env(BOUNDARY_SIDE)

# Port budgets count from the register nearest the mean arrival of their
# clock (at_mean_arrival of the sign-off command's SDC library). Through the
# views that mean is over the top's registers; flat, over the partitions'
# too, which moved clk_fast's reference pin 0.054 ns earlier at the fast
# corner (run T9) and every port budget with it. The flat side takes the
# view side's reference pins, so that the two differ in the partition's
# model alone.
proc reference_pins_of_view {path} {
  if {![file readable $path]} { stop "cannot read the view side's reference pins $path" }
  set channel [open $path]
  set ::boundary_references {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line clock pin
    dict set ::boundary_references $clock $pin
  }
  close $channel
  if {![dict size $::boundary_references]} { stop "$path names no reference pin" }
  rename ::source ::boundary_source
  proc ::source {args} {
    set result [uplevel 1 [list ::boundary_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info procs ::at_mean_arrival] ne ""} {
      proc ::at_mean_arrival {clock} {
        if {![dict exists $::boundary_references $clock]} {
          stop "the view side chose no reference pin for $clock"
        }
        set pin [get_pins -quiet [dict get $::boundary_references $clock]]
        if {[llength $pin] != 1} { stop "reference pin [dict get $::boundary_references $clock] not found flat" }
        puts "INFO $clock budgets count from [get_full_name $pin], as through the views"
        return [list -clock $clock -reference_pin $pin]
      }
    }
    return $result
  }
}

if {$side eq "flat"} {
  if {![info exists ::env(BOUNDARY_REFERENCES)]} { stop "BOUNDARY_REFERENCES is not set" }
  reference_pins_of_view $::env(BOUNDARY_REFERENCES)
  source [file join [file dirname [info script]] load.tcl]
} elseif {$side eq "view"} {
  # the top's netlist and parasitics, each partition as its Liberty view
  foreach name {FLAT_LIBERTY FLAT_PARTITION_VIEW FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
  }
  set corner $::env(FLAT_CORNER)
  foreach path [list {*}$::env(FLAT_LIBERTY) $::env(FLAT_PARTITION_VIEW) $::env(FLAT_SDC) \
                  $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)] {
    if {![file readable $path] || [file size $path] == 0} { stop "cannot read $path" }
  }
  foreach liberty [list {*}$::env(FLAT_LIBERTY) $::env(FLAT_PARTITION_VIEW)] {
    if {![string match "*_${corner}*" [file tail $liberty]]} { stop "$liberty is not a $corner view" }
    if {[catch {read_liberty $liberty} message]} { stop "read_liberty $liberty: $message" }
  }
  if {[catch {read_verilog $::env(FLAT_TOP_NETLIST)} message]} { stop "read_verilog: $message" }
  if {[catch {link_design crowberry_tof} message] || ![sta::network_is_linked]} {
    stop "link_design crowberry_tof: $message"
  }
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { stop "read_spef: $message" }
  set ::clock_tree_built 1
  if {[catch {source $::env(FLAT_SDC)} message]} { stop "$::env(FLAT_SDC): $message" }
  if {![info exists ::env(BOUNDARY_REFERENCES)]} { stop "BOUNDARY_REFERENCES is not set" }
  set channel [open $::env(BOUNDARY_REFERENCES) w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]*),(.*)$} $key -> clock pin
    puts $channel [list $clock $pin]
    puts "INFO $clock budgets count from $pin"
  }
  close $channel
} else {
  stop "BOUNDARY_SIDE is '$side', not flat or view"
}

set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == tof_partition" *] { get_full_name $cell }]]
if {$partitions ne {partition_0 partition_1 partition_2 partition_3}} {
  stop "the top holds partitions {$partitions}, not partition_0 to partition_3"
}

# Slack of the worst path through a pin, or "none" where no check is timed.
# A pin's slack property is no stand-in: on run T9's view at the fast corner
# it read 0.053 ns over the worst path through partition_3/evt_word[28].
proc worst_through {pin side} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { stop "unparsed slack '$slack' through [get_full_name $pin]" }
    if {abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

# Clock and supply pins carry no data path of their own.
# BOUNDARY_PARTITIONS may name some of them, for sessions side by side.
if {[info exists ::env(BOUNDARY_PARTITIONS)] && [string trim $::env(BOUNDARY_PARTITIONS)] ne ""} {
  foreach name $::env(BOUNDARY_PARTITIONS) {
    if {$name ni $partitions} { stop "BOUNDARY_PARTITIONS names $name, which the top does not hold" }
  }
  set partitions $::env(BOUNDARY_PARTITIONS)
}
# One search without -through first. Without it the first search through a
# pin had not returned after 27 minutes in shift on run T10 (0.7 s in func),
# and with it each search takes about 13 ms in either mode.
find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1

set csv [open $::env(BOUNDARY_CSV) w]
puts $csv "pin,direction,setup_ns,hold_ns"
set count 0
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port in {clk_fast clk_half}} continue
    # Case analysis holds the test controls in both modes, so no path is
    # timed through them (none on both sides). A search through
    # partition_1/test_mode did not end in shift, flat (run T10).
    if {$port in {test_mode scan_en}} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    puts $csv [join [list [get_full_name $pin] $direction [worst_through $pin max] [worst_through $pin min]] ,]
    incr count
  }
}
close $csv
if {$count == 0} { stop "no partition pin found" }
puts "INFO $count pins of $partitions, $side, $::env(FLAT_MODE) $::env(FLAT_CORNER): $::env(BOUNDARY_CSV)"
puts "0 failed"
