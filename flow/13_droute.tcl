# Kolkwitzia-PSE detailed route

source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 12_fill
set block [ord::get_db_block]

# Route only a layout that global routing closed, and stop one that missed
# setup there by more than the limit unless make asks for a trial route.
set groute_summary $run_dir/reports/groute_summary.txt
set figures [dict create overflow -1 free_tracks 0 setup_slack_slow_ps -1e9]
set file [open $groute_summary]
while {[gets $file line] >= 0} {
  dict set figures {*}$line
}
close $file
set overflow [dict get $figures overflow]
set setup_slack [dict get $figures setup_slack_slow_ps]
# Edges over the cut capacity, each with real tracks still free, may be
# left to the router up to the allowance of the settings, which is now none;
# any other overflow stops here.
if {$overflow != 0} {
  if {$overflow < 0 || $overflow > $route_overflow_allowed || [dict get $figures free_tracks] != 1} {
    error "route: global routing left overflow $overflow ($groute_summary); detailed routing not started"
  }
  puts "route: $overflow gcell edges over the cut capacity, all with free tracks, left to the router"
}
puts [format "route: global routing ended at %.1f ps of setup slack at the slow corner" $setup_slack]
if {$setup_slack < $route_start_slack} {
  if {![info exists ::env(PNR_ROUTE_TRIAL)] || $::env(PNR_ROUTE_TRIAL) ne "1"} {
    error "route: setup slack $setup_slack ps is below $route_start_slack ps; set PNR_ROUTE_TRIAL=1 to route it anyway"
  }
  puts "route: trial route of a layout that misses setup"
}

read_tree_constraints -global_routing
run_hook detail_route

# route M2 to M7; M8 and M9 carry the supplies alone
set violations $run_dir/reports/droute_violations.rpt
detailed_route -output_drc $violations -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -droute_end_iter $route_end_iteration -verbose 1

# The kit's LEFs hold no antenna rules and no diode cell, so the check has
# nothing to count and nothing is repaired; it stays in so that a kit with
# rules is checked.
set antennas [check_antennas -report_file $run_dir/reports/droute_antenna.rpt]
puts "antenna: $antennas violations on detailed routes"

# count the violations left afresh
set check_log $run_dir/reports/droute_check.log
log_begin $check_log
detailed_route -check_only -output_drc $run_dir/reports/droute_check.rpt -verbose 0
log_end
set markers -1
set file [open $check_log]
while {[gets $file line] >= 0} {
  regexp {Number of violations = (\d+)} $line -> markers
}
close $file
set faults [check_wiring]
puts "route: $markers violations left, $faults wiring faults"
set summary [open $run_dir/reports/droute_summary.txt w]
puts $summary "drc $markers"
puts $summary "wiring_faults $faults"
puts $summary "antenna $antennas"
close $summary

save_stage 13_droute
