# Time as sign-off will. The port delays are fixed budgets, not shares of
# the period, so they do not grow with a missed clock.
set_signoff_aim -ports 0
