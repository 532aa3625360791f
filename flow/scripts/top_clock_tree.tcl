# Top clock structure on the built tree
#
# The tree builder gives each clock net its own tree and no relation between
# them. Here the divider moves to an early branch of clk_fast, and delay is
# added at the root of each tree, so that clk_fast and clk_half reach the
# partitions' clock pins together, and the column's registers of each clock
# (behind the register roots made before the tree) see it when the
# partitions' own registers do.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]

proc ::driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc ::clock_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  return $loads
}

# Partition pins and registers below a net, through the tree's buffers but
# not into a register root, which is a tree of its own
proc ::tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [clock_loads $net] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf_root_* [$inst getName]] || [string match sg13g2_mux* $master]} continue
      if {[string match sg13g2_buf* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        lappend sinks $term
      }
    }
  }
  return $sinks
}

proc ::pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc ::arrival {term} {
  return [get_property [get_pins [pin_name $term]] arrival_max_rise]
}

# Partition's own clock latency behind each clock pin, from its slow view:
# the middle of its earliest and latest register, at a pin slew of 0.15 ns
proc ::view_latency {text clock side} {
  set pattern [format {pin\("%s"\).*?%s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)} $clock $side]
  if {![regexp $pattern $text -> index values]} { return "" }
  set values [split [string map {" " ""} $values] ,]
  if {$index eq ""} { return [lindex $values 0] }
  set index [split [string map {" " ""} $index] ,]
  set slew 0.15
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
  lassign [lrange $index [expr {$point - 1}] $point] x0 x1
  lassign [lrange $values [expr {$point - 1}] $point] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set ::internal {}
foreach library $::env(SLOW_LIB_FILES) {
  if {![string match *tof_partition* $library]} continue
  set text [read [set handle [open $library]]]
  close $handle
  foreach clock {clk_fast clk_half} {
    set early [view_latency $text $clock min]
    set late [view_latency $text $clock max]
    if {$early eq "" || $late eq ""} {
      utl::error FLW 995 "no clock tree latency for $clock in $library"
    }
    dict set ::internal $clock [expr {($early + $late) / 2}]
  }
}
if {[dict size $::internal] != 2} { utl::error FLW 996 "partition slow view not found in SLOW_LIB_FILES" }
puts "Partition clock latency, middle of earliest and latest register: $::internal"

# Early branch
# The counter, the start flop and both clock gates move to a buffer of their
# own on the net behind the clk_fast port buffer, beside them. The strobe error flag stays on
# the main tree with the registers that read it, and hold repair delays its
# input from the branch (run T7 put it on the branch, which left it 3.3 ns
# apart from the divided clocks' registers and 191 ps of clock slew).
set port_net [[[$block findInst clkbuf_port_clk_fast] findITerm X] getNet]
set early {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match divider.* $name]} continue
  if {[string match divider.strobe_column_q* $name] || [string match divider.strobe_error* $name]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lappend early $clock
}
if {[llength $early] != 6} {
  utl::error FLW 997 "expected the divider's four flops and two gates, found [llength $early] clock pins"
}
set x 0
set y 0
foreach term $early {
  lassign [[$term getInst] getLocation] ix iy
  incr x $ix
  incr y $iy
}
set branch [odb::dbInst_create $block $branch_master clkbuf_divider_early]
$branch setLocation [expr {$x / [llength $early]}] [expr {$y / [llength $early]}]
$branch setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block clknet_divider_early]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $port_net
[$branch findITerm X] connect $branch_net
set emptied {}
foreach term $early {
  lappend emptied [$term getNet]
  $term disconnect
  $term connect $branch_net
}
# leaf buffers left without loads
foreach net [lsort -unique $emptied] {
  if {[llength [clock_loads $net]]} continue
  set driver [driver_of $net]
  if {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Test inputs of the divided clocks' muxes
# In shift the muxes pass clk_fast. Left where the tree builder hung them,
# deep in the clk_fast tree, they put the column's clk_half and clk_bx
# registers 1.6 ns after its clk_fast registers (run T8), outside the
# shift-mode port-register window. They take the early branch instead.
foreach name {half_mux bx_mux} {
  set mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *$name*]
  set input [[$block findInst [get_full_name $mux]] findITerm A1]
  set old_net [$input getNet]
  $input disconnect
  $input connect $branch_net
  if {$old_net ne "NULL" && $old_net ne $port_net && ![llength [clock_loads $old_net]]} {
    set driver [driver_of $old_net]
    if {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
}

# Clock root nets: behind the clk_fast port buffer, and the two test muxes'
# outputs
set root_nets [dict create clk_fast $port_net]
foreach clock {clk_half clk_bx} {
  set mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *[string range $clock 4 end]_mux*]
  dict set root_nets $clock [[[$block findInst [get_full_name $mux]] findITerm X] getNet]
}

# The tree builder hangs each register root on a leaf of the tree to the
# partitions' pins. It moves up to the clock's root net, so that the two
# trees can be delayed apart.
foreach clock {clk_fast clk_half clk_bx} {
  set root [$block findInst "clkbuf_root_$clock"]
  if {$root eq "NULL"} { utl::error FLW 998 "register root of $clock is missing" }
  set input [$root findITerm A]
  set leaf [$input getNet]
  if {$leaf eq [dict get $root_nets $clock]} continue
  $input disconnect
  $input connect [dict get $root_nets $clock]
  if {![llength [clock_loads $leaf]]} {
    set driver [driver_of $leaf]
    if {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $leaf
    }
  }
}

# Trees: the one on each clock's root net, which reaches the partitions'
# pins, and each register root
estimate_parasitics -placement
set roots {}
foreach clock {clk_fast clk_half clk_bx} {
  set net [dict get $root_nets $clock]
  foreach term [clock_loads $net] {
    set inst [$term getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]] || $inst eq $branch} continue
    if {[string match clkbuf_root_* [$inst getName]]} continue
    set macro_pins {}
    foreach sink [tree_sinks [[$inst findITerm X] getNet]] {
      if {[[[$sink getInst] getMaster] isBlock]} { lappend macro_pins $sink }
    }
    lappend roots [list $clock $term $macro_pins {}]
  }
}
foreach clock {clk_fast clk_half clk_bx} {
  set root [$block findInst "clkbuf_root_$clock"]
  set registers [tree_sinks [[$root findITerm X] getNet]]
  lappend roots [list $clock [$root findITerm A] {} $registers]
}

proc ::mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrival that each subtree must reach at its root's input, given the target
# at the partitions' pins. Registers of clk_bx go with clk_half's.
proc ::subtree_need {root target} {
  lassign $root clock term macro_pins registers
  set at_root [arrival $term]
  set internal_clock [expr {$clock eq "clk_bx" ? "clk_half" : $clock}]
  set needs {}
  if {[llength $macro_pins]} {
    lappend needs [expr {$target - ([mean [lmap pin $macro_pins {arrival $pin}]] - $at_root)}]
  }
  if {[llength $registers]} {
    set late [expr {$target + [dict get $::internal $internal_clock]}]
    lappend needs [expr {$late - ([mean [lmap pin $registers {arrival $pin}]] - $at_root)}]
  }
  return [tcl::mathfunc::min {*}$needs]
}

# The target is the earliest pin arrival that every subtree can still reach.
set target 0.0
foreach root $roots {
  lassign $root clock term
  set slack [expr {[subtree_need $root 0.0] - [arrival $term]}]
  set target [expr {max($target, -$slack)}]
}
puts [format "Clock target at the partitions' pins: %.3f ns" $target]

# Delay chains of sg13g2_buf_2 ahead of each subtree's root buffer
proc ::add_delay {term count {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} { set master $::delay_master }
  set box [$term getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {[[[$term getInst] getMaster] isBlock]} {
    # just outside the partition's east edge, beside its clock pin
    set x [expr {[[[$term getInst] getBBox] xMax] + 2 * [$block getDbUnitsPerMicron]}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set name [format "clkdelay_%d" $::delay_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "clknet_$name"]
    $delayed setSigType CLOCK
    set net [$term getNet]
    $term disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    $term connect $delayed
    incr ::delay_count
  }
}

set ::delay_count 0
foreach root $roots {
  lassign $root clock term
  set short [expr {[subtree_need $root $target] - [arrival $term]}]
  set inserted 0
  if {$short > 0.05} {
    add_delay $term 1
    estimate_parasitics -placement
    set step [expr {$short - ([subtree_need $root $target] - [arrival $term])}]
    set short [expr {$short - $step}]
    set inserted 1
    while {$short > 0.05 && $inserted < 200} {
      set count [expr {max(1, int(floor($short / $step)))}]
      add_delay $term $count
      incr inserted $count
      estimate_parasitics -placement
      set short [expr {[subtree_need $root $target] - [arrival $term]}]
    }
  }
  puts [format "Clock subtree %s at %s: %d delay buffers, %.3f ns short" $clock [pin_name $term] $inserted $short]
}

# Trim at each partition
# The tree to the four partitions leaves up to 0.15 ns between a partition's
# clk_fast and clk_half pins. The earlier pin of each pair gets strong
# buffers, whose delay into the pin's load is the smallest step, until the
# two are within 0.05 ns.
set trim_master [[ord::get_db] findMaster sg13g2_buf_16]
estimate_parasitics -placement
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set fast [$partition findITerm clk_fast]
  set half [$partition findITerm clk_half]
  set trimmed 0
  set gap [expr {[arrival $fast] - [arrival $half]}]
  while {abs($gap) > 0.05 && $trimmed < 6} {
    add_delay [expr {$gap < 0 ? $fast : $half}] 1 $trim_master
    incr trimmed
    estimate_parasitics -placement
    set gap [expr {[arrival $fast] - [arrival $half]}]
  }
  puts [format "Clock pins of %s: %d trim buffers, clk_fast %.3f ns after clk_half" [$partition getName] $trimmed $gap]
}

# hclk registers in shift
# In shift the host mux puts clk_fast on the hclk registers. Their own tree
# is short, so they would take the clock some 3 ns before the column's
# clk_fast registers, far outside the port-register window of a shift cycle.
# The mux output is delayed until the two arrive together, ahead of every
# root of the tree: run T8 delayed one root, and a split of it that the tree
# builder had made put half the hclk registers 0.8 ns early. In func hclk is
# asynchronous to the block, and its port budgets follow the mean arrival.
# Both arrivals are taken with test_mode set, through the mux's clk_fast
# input. Run T7 measured the hclk side from the hclk port and put 1.4 ns too
# much delay on the tree.
set host_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *host_mux*]
set host_output [[$block findInst [get_full_name $host_mux]] findITerm X]
set host_net [$host_output getNet]
set host_registers [tree_sinks $host_net]
set fast_registers [tree_sinks [[[$block findInst clkbuf_root_clk_fast] findITerm X] getNet]]
set_case_analysis 1 [get_ports test_mode]
unset_disable_timing -from A1 -to X $host_mux
estimate_parasitics -placement
set target [mean [lmap pin $fast_registers {arrival $pin}]]
set short [expr {$target - [mean [lmap pin $host_registers {arrival $pin}]]}]
set inserted 0
while {$short > 0.1 && $inserted < 60} {
  set count [expr {max(1, int(floor($short / 0.12)))}]
  for {set index 0} {$index < $count} {incr index} {
    set name [format "clkdelay_%d" $::delay_count]
    set buffer [odb::dbInst_create $block $::delay_master $name]
    lassign [[$block findInst [get_full_name $host_mux]] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "clknet_$name"]
    $delayed setSigType CLOCK
    set current [$host_output getNet]
    $host_output disconnect
    $host_output connect $delayed
    [$buffer findITerm A] connect $delayed
    [$buffer findITerm X] connect $current
    incr ::delay_count
  }
  incr inserted $count
  estimate_parasitics -placement
  set short [expr {$target - [mean [lmap pin $host_registers {arrival $pin}]]}]
}
puts [format "hclk tree: %d delay buffers, %.3f ns before the clk_fast registers" $inserted $short]
set_disable_timing -from A1 -to X $host_mux
set_case_analysis 0 [get_ports test_mode]
