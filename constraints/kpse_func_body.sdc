# Kolkwitzia-PSE functional mode, for either speed grade
#
# The grade's file sets clk_period and reg_clk_period (ps) and sources this.
source constraints/kpse_clocks.sdc

# mode
# Hold scan_en at 0: in functional mode the scan multiplexers pass the data
# and the clock gates follow their functional enables alone.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source constraints/kpse_budgets.sdc

# reset bounds
# The interface bounds the reset pins to 1 ns and 5 ns in every speed grade.
# The bound ignores clock latency while the budget counts from the
# registers' mean clock arrival, so one 833 ps period would leave no time
# after the 550 ps budget and a tree of 300 ps or more.
set main_reset_bound 1000
set register_reset_bound 5000

source constraints/kpse_crossings.sdc
