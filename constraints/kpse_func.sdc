# Kolkwitzia-PSE functional mode

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# mode
# Hold scan_en at 0: in functional mode the scan multiplexers pass the data
# and the clock gates follow their functional enables alone.
set_case_analysis 0 [get_ports scan_en]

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

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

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

# asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizer, so
# it has no hold relation to the clock. Give it the port budget of its clock,
# so that no timer takes it for unconstrained, and bound the path to one
# period of that clock in place of the setup check.
set_input_delay {*}$main_clock -max 550 [get_ports rst_n]
set_input_delay {*}$main_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 2500 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# clock crossings
# The register image and the status words are held while the other side copies
# them, and each request or acknowledge toggle passes a two-flop synchronizer.
# The capturing side reads the held words two edges after the toggle at the
# earliest, so one period of the capturing clock bounds every crossing path.
# Hold between the two unrelated clocks is meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
