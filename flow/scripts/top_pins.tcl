# Top pins by interface and edge
#
# Each partition's hits enter on the west edge level with its own west pins.
# The clock and reset enter at mid height on the east edge with the trigger
# and readout ports, and AHB-Lite and scan on the south edge below ahb_slave.

source $::env(FLOW_SCRIPTS)/pin_regions.tcl

# partition p spans y = 30 + 822 (3 - p) upwards, its hits at 371 to 421 in
# it; the top's pins, three tracks apart, spread 6 um further each way
for {set index 0} {$index < 4} {incr index} {
  set base [expr {30 + 822 * (3 - $index)}]
  pin_region left:[expr {$base + 365}]-[expr {$base + 428}] [list bx_strobe_$index hit_data_$index\[*\]]
}

pin_region right:1224-1424 {ro_ready ro_valid ro_data[*]}
pin_region right:1629-1649 {rst_n}
pin_region right:1654-1669 {clk_fast}
pin_region right:1674-1684 {l1_accept}
pin_region right:1694-1924 {trig_prim_0[*] trig_prim_1[*] trig_prim_2[*] trig_prim_3[*]}

pin_region bottom:1789-1818 {test_mode scan_en scan_in[*] scan_out[*]}
# The AHB pins sit in the gaps between the TopMetal1 straps (13.6 + 75.6 k
# um, a pair 6.4 um wide), whose via stacks at the south rail would short to
# a pin over them.
pin_region bottom:1836-1899 {hclk hresetn hsel hready htrans[*] hwrite hsize[*] haddr[*]}
pin_region bottom:1912-1975 {hwdata[*]}
pin_region bottom:1988-2050 {hrdata[*] hreadyout hresp}

check_pin_regions
