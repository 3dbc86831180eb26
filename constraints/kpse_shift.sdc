# Kolkwitzia-PSE scan shift mode

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# mode
# Hold scan_en at 1: the chains shift and every clock gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs take 10% either way
# in place of the 5% that the slow and fast cell views need.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# port budgets against the mean clock arrival, 30% of the period
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# main clock ports and chains 0 to 7
set main_inputs [get_ports {src_tvalid src_tdata[*] src_tuser[*] src_tlast req_ready res_valid res_last res_data[*] tree_tready
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_outputs [get_ports {src_tready req_valid req_data[*] res_ready tree_tvalid tree_tdata[*] tree_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main_clock -max 3000 $main_inputs
set_input_delay {*}$main_clock -min 0 $main_inputs
set_output_delay {*}$main_clock -max 3000 $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs

# register port and chain 8
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$register_clock -max 3000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizer, so
# it has no hold relation to the clock. Give it the port budget of its clock,
# so that no timer takes it for unconstrained, and bound the path to one
# shift period in place of the setup check.
set_input_delay {*}$main_clock -max 3000 [get_ports rst_n]
set_input_delay {*}$main_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 3000 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock crossings
# The tester runs both clocks at one period but the design keeps them apart:
# no chain mixes the clocks, and the functional crossings are held words and
# synchronized toggles as in functional mode. Bound them to one shift period
# and drop hold between the clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
