# Register roots of the top's clocks, ahead of the tree
#
# Each clock's registers in the column move behind a root buffer of their
# own, so that the tree builder gives them a tree apart from the partitions'
# clock pins. The two can then be delayed apart after the tree: a register in
# the column must see the clock as late as the partitions' own registers,
# which lie a partition's clock latency behind its pins.

set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]

# Port buffer of clk_fast
# The port drives one buffer beside its pin, and the buffer the whole net.
# Driven straight from the port, the net ran 1.2 mm across the column: the
# top's timing model lumps such a net into the port's pin capacitance
# (0.245 pF), and the chip's driver then took 0.152 ns into it where flat
# timing, which sees the net's resistance, took 0.061 ns (run T12, slow
# corner), so the model read up to 0.09 ns early at every port timed from
# clk_fast. Behind a buffer the net is internal to the model, and the port's
# pin is one buffer input. hclk drives only the host mux and needs none.
set port [$block findBTerm clk_fast]
set port_net [$port getNet]
set port_buffer [odb::dbInst_create $block $root_master clkbuf_port_clk_fast]
set pin_box [$port getBBox]
set core [$block getCoreArea]
set width [[$port_buffer getMaster] getWidth]
set height [[$port_buffer getMaster] getHeight]
set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - $width)}]
set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $height)}]
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
set buffered_net [odb::dbNet_create $block clknet_port_clk_fast]
$buffered_net setSigType CLOCK
set moved 0
foreach term [$port_net getITerms] {
  $term disconnect
  $term connect $buffered_net
  incr moved
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $buffered_net
puts "Port buffer of clk_fast: $moved loads behind it"

foreach clock {clk_fast clk_half clk_bx} {
  if {$clock eq "clk_fast"} {
    set net $buffered_net
  } else {
    set mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *[string range $clock 4 end]_mux*]
    set net [[[$block findInst [get_full_name $mux]] findITerm X] getNet]
  }
  set registers {}
  set x 0
  set y 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_mux* [$master getName]]} continue
    lappend registers $term
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  if {![llength $registers]} { utl::error FLW 993 "no registers on $clock" }
  set root [odb::dbInst_create $block $root_master "clkbuf_root_$clock"]
  $root setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block "clknet_root_$clock"]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  foreach term $registers {
    $term disconnect
    $term connect $root_net
  }
  puts "Register root of $clock: [llength $registers] sinks"
}

detailed_placement
