# Time by the tables and the constraints alone, as sign-off does. The
# database carries the projection of sign-off that the layout stages aimed
# at, and neither a timing model nor the flat figures it is compared with
# may take it in.
set_signoff_aim -off
