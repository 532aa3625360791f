# Top scan chains through the partitions
#
# Chain 2p+j runs scan_in[2p+j], hclk registers beside the south scan ports,
# a lockup latch, the top's clk_fast-family registers of its band, partition
# p's chains 2j and 2j+1 (joined in the RTL), and one more hclk register back
# beside the ports before scan_out[2p+j]. The bands split the column by height,
# so the chains of partition p take the top registers nearest to it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc ::scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register nearest to a point, taken out of the named list
proc ::take_nearest {listname point} {
  upvar 1 $listname pool
  lassign $point px py
  set best -1
  set best_distance 0
  set index 0
  foreach inst $pool {
    lassign [scan_center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $inst
}

proc ::output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# hclk registers: the clock net of the host clock mux
set host_clock ""
foreach inst [$block getInsts] {
  if {[string match *host_mux* [$inst getName]] && [$inst findITerm X] ne "NULL"} {
    set host_clock [[$inst findITerm X] getNet]
  }
}
if {$host_clock eq "" || $host_clock eq "NULL"} {
  utl::error FLW 970 "no host clock mux output found"
}

set host_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[[$inst findITerm CLK] getNet] eq $host_clock} {
    lappend host_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Chain ends are plain hclk registers, never a synchronizer stage.
set end_pool {}
set host_rest {}
foreach inst $host_flops {
  if {[string match *sync* [$inst getName]] || [string match *core_state* [$inst getName]]} {
    lappend host_rest $inst
  } else {
    lappend end_pool $inst
  }
}
if {[llength $end_pool] < 3 * $chain_count} {
  utl::error FLW 971 "only [llength $end_pool] hclk registers for $chain_count chains"
}

set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 972 "scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  lappend heads [take_nearest end_pool [pin_center $scan_in]]
  lappend tails [take_nearest end_pool [pin_center $scan_out]]
}

# The last hclk register of each chain drives the lockup latch as well as
# the next register, so it must not be a synchronizer stage either (run T7
# ended chain 0's hclk part on the first stage of the rst_n synchronizer).
set lasts {}
foreach head $heads {
  lappend lasts [take_nearest end_pool [scan_center $head]]
}
lappend host_rest {*}$end_pool

# Other hclk registers follow the heads, dealt out by distance from the ports.
set host_segments [lrepeat $chain_count {}]
set turn 0
foreach inst [lsort -command {apply {{a b} {
  expr {[lindex [::scan_center $a] 0] - [lindex [::scan_center $b] 0]}
}}} $host_rest] {
  lset host_segments $turn [concat [lindex $host_segments $turn] [list $inst]]
  set turn [expr {($turn + 1) % $chain_count}]
}

# Bands of the column, north to south: the chain pair of partition p takes
# band p, split west and east.
set core_flops [lmap item [lsort -integer -decreasing -index 0 [lmap inst $core_flops {
  list [lindex [scan_center $inst] 1] $inst
}]] {lindex $item 1}]
set total [llength $core_flops]
set pairs [expr {$chain_count / 2}]
set band_members [lrepeat $chain_count {}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set members [lrange $core_flops [expr {$pair * $total / $pairs}] [expr {($pair + 1) * $total / $pairs - 1}]]
  set members [lmap item [lsort -integer -index 0 [lmap inst $members {
    list [lindex [scan_center $inst] 0] $inst
  }]] {lindex $item 1}]
  set half [expr {[llength $members] / 2}]
  lset band_members [expr {2 * $pair}] [lrange $members 0 [expr {$half - 1}]]
  lset band_members [expr {2 * $pair + 1}] [lrange $members $half end]
}

# Each band is walked south to north in 20 um rows, alternating direction,
# towards the partition's scan pins.
proc ::band_order {flops} {
  set row [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed [lmap inst $flops {
    lassign [scan_center $inst] x y
    list [expr {$y / $row}] $x $inst
  }]
  set order {}
  set eastward 1
  foreach index [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $index]]
    if {!$eastward} { set members [lreverse $members] }
    foreach item $members { lappend order [lindex $item 2] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
if {$lockup_master eq "NULL" || $tie_master eq "NULL"} {
  utl::error FLW 973 "lockup latch or tie cell not in the library"
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
for {set index 0} {$index < $chain_count} {incr index} {
  set partition_index [expr {$index / 2}]
  set half [expr {$index % 2}]
  set partition [$block findInst "partition_$partition_index"]
  if {$partition eq "NULL"} { utl::error FLW 974 "partition_$partition_index is missing" }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set chain_in [$partition findITerm "scan_in\[[expr {2 * $half}]\]"]
  set chain_out [$partition findITerm "scan_out\[[expr {2 * $half + 1}]\]"]

  # The RTL wires the port straight to the partition; the registers go between,
  # behind the port's buffer.
  set port_net [$chain_in getNet]
  $chain_in disconnect
  set host_part [concat [list [lindex $heads $index]] [lindex $host_segments $index] [list [lindex $lasts $index]]]
  set previous $port_net
  foreach flop $host_part {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }

  # Lockup latch after the last hclk register: it holds the shifted bit for
  # half a cycle, since the clk_fast tree reaches the next register later than
  # the hclk tree reaches this one.
  set last_host [lindex $host_part end]
  lassign [$last_host getLocation] x y
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$index"]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$last_host findITerm CLK] getNet]
  set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$index"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  set previous [output_net $latch Q]

  set band [band_order [lindex $band_members $index]]
  foreach flop $band {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }
  $chain_in connect $previous

  # back from the partition to the tail register, and on through the port's
  # buffer to the port
  set tail [lindex $tails $index]
  set partition_net [$chain_out getNet]
  [$tail findITerm SCD] connect $partition_net
  set port_driver ""
  foreach term [[$scan_out getNet] getITerms] {
    if {[$term isOutputSignal]} { set port_driver $term }
  }
  if {$port_driver ne "" && [string match sg13g2_buf* [[[$port_driver getInst] getMaster] getName]]} {
    set buffer_input [[$port_driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect [output_net $tail Q]
  } else {
    $scan_out disconnect
    $scan_out connect [output_net $tail Q]
  }

  set count [expr {[llength $host_part] + [llength $band] + 1}]
  puts $report "chain $index: $count top registers, [[lindex $host_part 0] getName] to [$tail getName], through partition_$partition_index chains [expr {2 * $half}] and [expr {2 * $half + 1}]"
  puts "Top scan chain $index: $count top registers and partition_$partition_index"
}
close $report

# Dangling nets left by the RTL's direct port connections
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

source $::env(FLOW_SCRIPTS)/scan_port_buffers.tcl
source $::env(FLOW_SCRIPTS)/check_timing_setup.tcl
