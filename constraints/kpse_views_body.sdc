# Kolkwitzia-PSE functional mode for timing views, for either speed grade
#
# The grade's file sets clk_period and reg_clk_period (ps) and sources this.
source constraints/kpse_clocks.sdc

# mode
set_case_analysis 0 [get_ports scan_en]

# loads
# No driving cell: a timing view would count it into every arc from the
# ports, and the parent level adds its own drivers.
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

# resets
# Both resets are synchronized inside the block and have no clock relation
# at the parent. The model writer would turn their maximum-delay bound into
# a setup arc against the clock, so the model leaves them untimed.
set_false_path -from [get_ports {rst_n reg_rst_n}]
