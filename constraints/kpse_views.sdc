# Kolkwitzia-PSE functional mode for timing views, 1.0 GHz grade

set clk_period 1000
set reg_clk_period 5000
source constraints/kpse_views_body.sdc
