# Worst setup and hold of the paths that start at a top port or register,
# and of those that end at one, flat over both levels: the paths through the
# top's own logic, which its repair stage can mend. A report: the flat
# timing check judges every path against 0 ns.

source [file join [file dirname [info script]] load.tcl]

set registers {}
foreach cell [all_registers -cells] {
  if {![regexp {^partition_[0-9]+/} [get_full_name $cell]]} { lappend registers $cell }
}
if {[llength $registers] < 100} { stop "only [llength $registers] top registers found" }
set ends [dict create from [concat [all_inputs] $registers] to [concat [all_outputs] $registers]]

foreach {check side} {setup max hold min} {
  dict for {end points} $ends {
    set worst ""
    foreach path [find_timing_paths -$end $points -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} { stop "unparsed $check slack '$slack'" }
      if {abs($slack) > 1e6} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} { stop "no $check path $end a top port or register is timed" }
    puts [format "INFO %s %s %s, paths %s top ports and registers: worst %+.3f ns, %s to %s" \
      $check $mode $corner $end $worst $from $to]
  }
}

finish
