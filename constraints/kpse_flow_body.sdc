# Kolkwitzia-PSE layout constraints, for either speed grade
#
# The grade's file sets clk_period and reg_clk_period (ps) and sources this.
source constraints/kpse_clocks.sdc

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

# scan enable
# Leave scan_en free, unlike the functional mode, so that every repair from
# placement to the routed database builds and sizes its buffer tree, and hold
# repair sees the shift paths into the scan inputs. It switches only while the
# chains shift at 10 ns, and the functional mode holds it at 0, so its paths
# take the shift mode's 3 ns budget and ten functional periods here, with hold
# at the launch edge.
set_input_delay {*}$main_clock -max 3000 [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
