# Top port budgets, by interface

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_fast hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set fast [at_mean_arrival clk_fast]
set half [at_mean_arrival clk_half]
set bx [at_mean_arrival clk_bx]
set host [at_mean_arrival hclk]

# west hits
set hits [get_ports {hit_data_* bx_strobe_*}]
set_input_delay {*}$fast -max 2.5 $hits
set_input_delay {*}$fast -min 0.0 $hits

# east trigger and accept
set_output_delay {*}$bx -max 11.2 [get_ports {trig_prim_*}]
set_output_delay {*}$bx -min 0.0 [get_ports {trig_prim_*}]
set_input_delay {*}$bx -max 11.2 [get_ports l1_accept]
set_input_delay {*}$bx -min 0.0 [get_ports l1_accept]

# east readout
set_output_delay {*}$half -max 6.2 [get_ports {ro_data[*] ro_valid}]
set_output_delay {*}$half -min 0.0 [get_ports {ro_data[*] ro_valid}]
set_input_delay {*}$half -max 6.2 [get_ports ro_ready]
set_input_delay {*}$half -min 0.0 [get_ports ro_ready]

# south AHB-Lite, hresetn with it
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$host -max 11.0 $ahb_in
set_input_delay {*}$host -min 0.0 $ahb_in
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$host -max 10.0 $ahb_out
set_output_delay {*}$host -min 0.0 $ahb_out

# Scan ports in functional mode
# Every top chain starts and ends on an hclk register beside the south ports,
# so the ports are timed against hclk with the shift budget.
set_input_delay {*}$host -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$host -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[*]}]
