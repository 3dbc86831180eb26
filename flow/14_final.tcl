# Kolkwitzia-PSE final database and reports

source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 13_droute
set block [ord::get_db_block]

save_stage 14_final
write_verilog -remove_cells $physical_only_masters $run_dir/14_final.v

# time the routed wires as sign-off extracts them
set_route_parasitics
extract_routed $run_dir/14_final.def $run_dir/14_final.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
run_hook final
write_sdc $run_dir/14_final.sdc

# timing at each corner on the extracted wires
set timing $run_dir/reports/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
foreach corner $corners {
  report_clock_skew -scenes $corner >> $timing
}
report_stage_timing

# summary for the run records
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
    set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
}
set setup_slack [sta::worst_slack -max -scene slow]
set summary [open $run_dir/reports/final_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "wns_ps %.1f" [expr {min(0.0, $setup_slack)}]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max -scene slow]]
foreach corner $corners {
  puts $summary [format "setup_slack_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "hold_slack_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
puts $summary [format "overflow %d" [route_overflow $run_dir/reports/groute_congestion.rpt]]
set file [open $run_dir/reports/droute_summary.txt]
puts -nonewline $summary [read $file]
close $file
close $summary
puts "final: [string map {\n { }} [exec cat $run_dir/reports/final_summary.txt]]"
