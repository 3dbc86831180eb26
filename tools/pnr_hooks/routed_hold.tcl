# Time as sign-off will. The port delays are fixed budgets, not shares of
# the period, so they do not grow with a missed clock.
set_signoff_aim -ports 0

# Pad only the ends under the margin, and keep nothing in hand at the others.
set ::hold_repair_options {-hold_missed_only}
