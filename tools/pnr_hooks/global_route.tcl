# Time as sign-off will. The port delays are fixed budgets, not shares of
# the period, so they do not grow with a missed clock.
set_signoff_aim -ports 0

# Spend area on the last picoseconds, and close every end that can meet
# rather than stop at the worst.
set_opt_config -area_per_period 20 -close_reachable 1

# Change only the cells of the paths that miss setup on the routes (a
# resize of the whole design moved 3,425 cells for three ends), and pad
# only the ends that miss hold.
set ::setup_repair_options {-few_cells}
set ::hold_repair_options {-hold_missed_only}
