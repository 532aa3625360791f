# The top's timing model at one corner inside chip_wrapper: each divided-clock
# port must be timed over its own clock's period for setup and on the same
# edge for hold.

set corner $::env(MULTICYCLE_CORNER)
set handoff $::env(MULTICYCLE_HANDOFF)
set sdc [expr {[info exists ::env(MULTICYCLE_SDC)] ? $::env(MULTICYCLE_SDC) : "scripts/handoff/chip_multicycle.sdc"}]
source scripts/handoff/libraries.tcl
set failures 0

proc fail {message} {
  puts "FAIL multicycle $::corner: $message"
  incr ::failures
}

set cells [lindex [level_libraries crowberry_tof $corner $handoff/tof_partition] 0]
foreach library [list $cells $handoff/crowberry_tof/crowberry_tof_$corner.lib] {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
    puts "DONE failures=$failures"
    exit 1
  }
}
read_verilog scripts/handoff/chip_wrapper.v
link_design chip_wrapper
source $sdc

# Launch and capture edge of the worst path through a pin, from the report's
# two clock edge lines
proc relation {pin side} {
  sta::redirect_string_begin
  report_checks -through [get_pins $pin] -path_delay $side -format full
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)$} $text]
  if {[llength $edges] != 4} { return "" }
  return [expr {[lindex $edges 3] - [lindex $edges 1]}]
}

# pin, setup relation, hold relation (ns)
set expected {
  tof/trig_prim_0[0] 24.95 0.0
  tof/ro_valid 12.475 0.0
  tof/l1_accept 24.95 0.0
  tof/ro_ready 12.475 0.0
}
foreach {pin setup hold} $expected {
  foreach side {max min} want [list $setup $hold] {
    set found [relation $pin $side]
    if {$found eq ""} {
      fail "$pin: no timed $side path"
    } elseif {abs($found - $want) > 0.01} {
      fail [format "%s: %s relation %.3f ns, not %.3f ns" $pin $side $found $want]
    } else {
      puts [format "PASS %s %s relation %.3f ns" $pin $side $found]
    }
  }
}
puts "DONE failures=$failures"
exit [expr {$failures > 0}]
