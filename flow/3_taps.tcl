# Kolkwitzia-PSE well taps

source [file join [file dirname [info script]] common.tcl]
open_stage 2_grid

# Taps in a checkerboard at the tap distance leave every cell within that
# distance of a tap on both wells. The same cell caps the row ends.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_taps
