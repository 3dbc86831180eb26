# Kolkwitzia-PSE parent level, 1.0 GHz grade

set clk_period 1000
set reg_clk_period 5000
source flow/parent/kpse_parent_body.sdc
