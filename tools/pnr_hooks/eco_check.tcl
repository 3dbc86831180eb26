# Count the router's violations afresh and the wiring faults (opens, dead
# ends, rings) of the ECO's routes.
set eco_check_log $::run_dir/reports/eco_check.log
log_begin $eco_check_log
detailed_route -check_only -output_drc $::run_dir/reports/eco_check.rpt -verbose 0
log_end
set eco_check_file [open $eco_check_log]
while {[gets $eco_check_file eco_check_line] >= 0} {
  regexp {Number of violations = (\d+)} $eco_check_line -> ::eco_markers
}
close $eco_check_file
set ::eco_wiring_faults [check_wiring]
