# Kolkwitzia-PSE placement report

source [file join [file dirname [info script]] common.tcl]
open_stage 8_detail
set block [ord::get_db_block]

read_sdc $sdc_func
set_layer_parasitics
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
run_hook report

# Derate every path for on-chip variation, and the macros further because
# their views are typical only.
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
foreach master [list $stats_master $queue_master $record_master] {
  set_timing_derate -early -cell_delay [expr {1.0 - $macro_derate}] [get_lib_cells */$master]
  set_timing_derate -late -cell_delay [expr {1.0 + $macro_derate}] [get_lib_cells */$master]
}
estimate_parasitics -placement

set timing $run_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]

# Route a copy globally to see the congestion; nothing is saved.
set congestion $run_dir/reports/place_congestion.rpt
log_begin $congestion
global_route -allow_congestion -verbose
log_end
set overflow -1
set file [open $congestion]
while {[gets $file line] >= 0} {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
close $file

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
}

set summary [open $run_dir/reports/place_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "wns_ps %.1f" [expr {min(0.0, $setup_slack)}]]
puts $summary [format "worst_setup_slack_ps %.1f" $setup_slack]
puts $summary [format "tns_ps %.1f" $setup_tns]
puts $summary [format "worst_hold_slack_ps %.1f" $hold_slack]
puts $summary [format "overflow %d" $overflow]
close $summary
puts "report: [exec cat $run_dir/reports/place_summary.txt]"
