# Time as sign-off will. The port delays are fixed budgets, not shares of
# the period, so they do not grow with a missed clock.
set_signoff_aim -ports 0

# Spend area on the last picoseconds, and close every end that can meet
# rather than stop at the worst.
set_opt_config -area_per_period 20 -close_reachable 1

# Setup misses after the tree at a few ends by tens of ps at most: change
# only the cells of those paths, rather than size the whole design again.
# Pad only the ends that miss hold; the aim already holds what routing and
# neighbours take.
set ::setup_repair_options {-few_cells}
set ::hold_repair_options {-hold_missed_only}
