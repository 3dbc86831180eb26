# Kolkwitzia-PSE power grid

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer setting} [list M5 $grid_m5 M6 $grid_m6 M7 $grid_m7 M8 $grid_m8 M9 $grid_m9] {
  lassign $setting width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $grid_cut_pitch_m6_m7 $grid_cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $grid_cut_pitch_m8_m9 $grid_cut_pitch_m8_m9]

# Tie the SRAMs' M4 supply stripes to dense M5 straps over each macro, and
# those to the core's M6 straps.
lassign $grid_macro_m5 width pitch offset
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells [list $stats_master $queue_master $record_master] -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 2_grid
