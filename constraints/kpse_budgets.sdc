# Kolkwitzia-PSE functional port budgets

# source stream
set source_inputs [get_ports {src_tvalid src_tdata[*] src_tuser[*] src_tlast}]
set_input_delay {*}$main_clock -max 550 $source_inputs
set_input_delay {*}$main_clock -min 0 $source_inputs
set_output_delay {*}$main_clock -max 550 [get_ports src_tready]
set_output_delay {*}$main_clock -min 0 [get_ports src_tready]

# prediction requests and residuals
set link_inputs [get_ports {req_ready res_valid res_last res_data[*]}]
set link_outputs [get_ports {req_valid req_data[*] res_ready}]
set_input_delay {*}$main_clock -max 400 $link_inputs
set_input_delay {*}$main_clock -min 0 $link_inputs
set_output_delay {*}$main_clock -max 400 $link_outputs
set_output_delay {*}$main_clock -min 0 $link_outputs

# tree stream
set tree_outputs [get_ports {tree_tvalid tree_tdata[*] tree_tlast}]
set_input_delay {*}$main_clock -max 450 [get_ports tree_tready]
set_input_delay {*}$main_clock -min 0 [get_ports tree_tready]
set_output_delay {*}$main_clock -max 450 $tree_outputs
set_output_delay {*}$main_clock -min 0 $tree_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2500 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan ports, chains 0 to 7 on clk and chain 8 on reg_clk
# The scan inputs read nothing and the outputs are tied to 0 until the chains
# are stitched. Their budgets stand already, so the stitched netlist needs no
# other constraints.
set main_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main_clock -max 550 $main_scan_inputs
set_input_delay {*}$main_clock -min 0 $main_scan_inputs
set_output_delay {*}$main_clock -max 550 $main_scan_outputs
set_output_delay {*}$main_clock -min 0 $main_scan_outputs
set_input_delay {*}$register_clock -max 550 [get_ports {scan_in[8]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_clock -max 550 [get_ports {scan_out[8]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[8]}]

# reset pins, with the budget of their clock
set_input_delay {*}$main_clock -max 550 [get_ports rst_n]
set_input_delay {*}$main_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 2500 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]
