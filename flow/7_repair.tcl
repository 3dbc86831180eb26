# Kolkwitzia-PSE design repair

source [file join [file dirname [info script]] common.tcl]
open_stage 6_stitch
set block [ord::get_db_block]

read_constraints $sdc_layout
set_layer_parasitics
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_dont_use $repair_dont_use
run_hook repair

# fix slew, capacitance and fanout, the scan enable's tree included
estimate_parasitics -placement
repair_design

# Repair setup on the estimated wires. The slice registers are fixed and
# cannot be sized, so their long nets are buffered instead.
estimate_parasitics -placement
repair_timing -setup

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 7_repair
