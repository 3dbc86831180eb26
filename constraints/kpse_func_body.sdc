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
source constraints/kpse_crossings.sdc
