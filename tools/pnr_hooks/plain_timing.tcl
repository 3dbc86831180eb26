# Time by the tables and the constraints alone, as sign-off does. The
# database carries the projection of sign-off that the layout stages aimed
# at, and neither a timing model nor the flat figures it is compared with
# may take it in.
set_signoff_aim -off

# The inputs of a gate that carry one signal are timed one by one, as
# sign-off does. Left at laypnr's default, which times them as switching
# together, the 1.2 GHz grade's fast model session read -7.39 ps of hold
# from u_analysis.e1_square_q[0][0][22] to e2_sq_q[0][22], where sign-off
# reads +47.1 ps (run record Release 1.5).
set_joint_inputs 0
