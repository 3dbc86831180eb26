# Kolkwitzia-PSE timing repair behind the clock tree

source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 9_scan

read_tree_constraints -placement
set_dont_use $repair_dont_use
run_hook timing
report_stage_timing

# repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_hold

detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing
puts "timing: [count_instances *] instances"

save_stage 10_timing
