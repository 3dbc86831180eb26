# Kolkwitzia-PSE parent level, for either speed grade

# The grade's parent file sets clk_period and reg_clk_period (ps) and
# sources this one.

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]
set_clock_groups -asynchronous -group clk -group reg_clk

# parent ports
set main_inputs [get_ports {rst_n src_tvalid src_tdata[*] src_tuser[*] src_tlast req_ready res_valid
  res_last res_data[*] tree_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7]}]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set main_outputs [get_ports {src_tready req_valid req_data[*] res_ready tree_tvalid tree_tdata[*]
  tree_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay 200 -clock clk $main_inputs
set_input_delay 200 -clock reg_clk $register_inputs
set_output_delay 200 -clock clk $main_outputs
set_output_delay 200 -clock reg_clk $register_outputs
set_load 4 [all_outputs]

# variation on the parent's own cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The block's model carries no derate on its clock-to-output arcs, so the
# parent's derates apply to them as to any cell. Its setup and hold arcs
# take no derate at the parent.
