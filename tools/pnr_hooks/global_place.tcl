# Time as sign-off will, so that the step aims at its figures
set_signoff_aim
