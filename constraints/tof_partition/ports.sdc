# Partition port budgets
# A column port leaves 60% of its period to the top's register and up to
# 1.3 mm of wire, and 40% to the register beside the pin. The hits add the
# top's port buffer and strip wire, 0.5 ns, to the block's 2.5 ns.

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_fast clk_half}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set fast [at_mean_arrival clk_fast]
set half [at_mean_arrival clk_half]

# west hits
set hits [get_ports {hit_data[*] bx_strobe}]
set_input_delay {*}$fast -max 3.0 $hits
set_input_delay {*}$fast -min 0.0 $hits

# configuration and status, clk_fast
set config_in [get_ports {cfg_valid cfg_write cfg_address[*] cfg_wdata[*] rst_fast_n}]
set_input_delay {*}$fast -max 3.74 $config_in
set_input_delay {*}$fast -min 0.0 $config_in
set config_out [get_ports {cfg_rdata[*] status_strobe status_strobe_error}]
set_output_delay {*}$fast -max 3.74 $config_out
set_output_delay {*}$fast -min 0.0 $config_out

# crossing number, events and candidates, clk_half
set half_in [get_ports {crossing_number[*] evt_read evt_read_address[*] evt_read_slot[*] evt_word_slot[*] evt_word_index[*] rst_half_n}]
set_input_delay {*}$half -max 7.49 $half_in
set_input_delay {*}$half -min 0.0 $half_in
set half_out [get_ports {cand_data[*] evt_word[*]}]
set_output_delay {*}$half -max 7.49 $half_out
set_output_delay {*}$half -min 0.0 $half_out

# scan chains, linked through the top on clk_fast
set_input_delay {*}$fast -max 3.74 [get_ports {scan_in[*]}]
set_input_delay {*}$fast -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$fast -max 3.74 [get_ports {scan_out[*]}]
set_output_delay {*}$fast -min 0.0 [get_ports {scan_out[*]}]
