# Kolkwitzia-PSE global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 5_slices

read_constraints $sdc_layout
set_layer_parasitics
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_dont_use $repair_dont_use
run_hook global_place

# The slice registers stay fixed from here on, so the logic is placed
# around them. Freed before detailed placement, a third of them were pushed
# off their slots by the cells that repair had grown or added beside them.
global_placement -timing_driven -density $place_density -routability_target_rc_metric $place_routing_target

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global
