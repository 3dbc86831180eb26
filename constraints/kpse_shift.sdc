# Kolkwitzia-PSE scan shift mode

set clk_period 10000
set reg_clk_period 10000
source constraints/kpse_clocks.sdc

# mode
# Leave scan_en free: it holds 1 while the chains shift, and its paths to the
# scan multiplexers and to the test enables of the clock gates are timed here
# at the shift clock, under its port budget.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# port budgets, 30% of the shift period
set shift_budget [expr {0.3 * $clk_period}]

# main clock ports and chains 0 to 7
set main_inputs [get_ports {src_tvalid src_tdata[*] src_tuser[*] src_tlast req_ready res_valid res_last res_data[*] tree_tready
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] rst_n}]
set main_outputs [get_ports {src_tready req_valid req_data[*] res_ready tree_tvalid tree_tdata[*] tree_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main_clock -max $shift_budget $main_inputs
set_input_delay {*}$main_clock -min 0 $main_inputs
set_output_delay {*}$main_clock -max $shift_budget $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs

# register port and chain 8
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8] reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$register_clock -max $shift_budget $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $shift_budget $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# reset bounds, one shift period each
set main_reset_bound $clk_period
set register_reset_bound $reg_clk_period

source constraints/kpse_crossings.sdc
