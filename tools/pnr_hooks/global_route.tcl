# Time as sign-off will. The port delays are fixed budgets, not shares of
# the period, so they do not grow with a missed clock.
set_signoff_aim -ports 0

# Spend area on the last picoseconds, and close every end that can meet
# rather than stop at the worst.
set_opt_config -area_per_period 20 -close_reachable 1

# Pad only the ends that miss hold on the routes.
set ::hold_repair_options {-hold_missed_only}
