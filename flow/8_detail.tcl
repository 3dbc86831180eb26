# Kolkwitzia-PSE detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage 7_spares

read_constraints $sdc_layout
set_layer_parasitics
run_hook detail_place

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 8_detail

# write the placed netlist for the equivalence check
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $run_dir/8_detail.v
