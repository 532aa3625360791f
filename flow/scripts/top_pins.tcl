# Top pins by interface and edge
#
# Each partition's hits enter on the west edge level with its own west pins.
# The clock and reset enter at mid height on the east edge with the trigger
# and readout ports, and AHB-Lite and scan on the south edge below ahb_slave.

source $::env(FLOW_SCRIPTS)/pin_regions.tcl

# partition p spans y = 30 + 760 (3 - p) upwards, its hits at 340 to 390 in it
for {set index 0} {$index < 4} {incr index} {
  set base [expr {30 + 760 * (3 - $index)}]
  pin_region left:[expr {$base + 340}]-[expr {$base + 390}] [list bx_strobe_$index hit_data_$index\[*\]]
}

pin_region right:1100-1300 {ro_ready ro_valid ro_data[*]}
pin_region right:1505-1525 {rst_n}
pin_region right:1530-1545 {clk_fast}
pin_region right:1550-1560 {l1_accept}
pin_region right:1570-1800 {trig_prim_0[*] trig_prim_1[*] trig_prim_2[*] trig_prim_3[*]}

pin_region bottom:1705-1730 {test_mode scan_en scan_in[*] scan_out[*]}
pin_region bottom:1735-1915 {hclk hresetn hsel hready htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hrdata[*] hreadyout hresp}

check_pin_regions
