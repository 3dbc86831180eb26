# Kolkwitzia-PSE final reading

source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 16_hold

# time the final database on the extraction that its stage wrote
set_route_parasitics
read_routed_wires $run_dir/16_hold.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
run_hook final

set timing $run_dir/reports/reading_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $timing
report_stage_timing

set summary [open $run_dir/reports/reading_summary.txt w]
foreach corner $corners {
  puts $summary [format "setup_slack_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "hold_slack_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
close $summary
puts "reading: [string map {\n { }} [exec cat $run_dir/reports/reading_summary.txt]]"
