# Kolkwitzia-PSE layout constraints

set clk_period 1000
set reg_clk_period 5000
source constraints/kpse_clocks.sdc

# mode
# Leave scan_en free, unlike the functional mode, so that every repair from
# placement to the routed database builds and sizes its buffer tree, and hold
# repair sees the shift paths into the scan inputs. Its functional budget is
# tighter than the shift mode's, so the tree meets both.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source constraints/kpse_budgets.sdc
source constraints/kpse_crossings.sdc
