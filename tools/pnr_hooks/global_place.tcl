# Time as sign-off does: by the tables on the extracted or estimated wires,
# without the router's own terms for switching neighbours and its fitted
# factors (share 1.04, coupling 2, stacks 1 on this design), which sign-off
# does not have. With them the final reading of release 1.2's layout was
# 59 ps under sign-off's at SS and 5 ps under at FF; without them, within
# 10 ps on each of the 100 worst ends (run record Flow and sign-off timing).
# The inputs of a gate that carry one signal are timed one by one, as
# sign-off does.
set_signoff_aim
set_signoff_parts -crosstalk_terms 0 -fitted_terms 0
set_joint_inputs 0
