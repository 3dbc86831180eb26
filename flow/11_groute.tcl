# Kolkwitzia-PSE global route

source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 10_timing
set block [ord::get_db_block]

read_tree_constraints -placement
set_dont_use $repair_dont_use
run_hook global_route

# Keep M5 clear for a short way outside the pin edge of the register file.
# Its M4 pins stand three tracks apart, and vias dropped onto them broke
# spacing to each other and to the macro's own M4 rails (329 violations
# left by the router); with the strip blocked, the wires leave on M4 and
# climb further out, where the vias can stagger.
set tech [ord::get_db_tech]
foreach master $pin_access_masters {
  foreach inst [macros_of $master] {
    set box [$inst getBBox]
    set pins_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pins_x [lindex [$iterm getAvgXY] 1]
      }
    }
    set mean_x [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
    set depth [um $pin_access_strip]
    if {abs($mean_x - [$box xMin]) < abs($mean_x - [$box xMax])} {
      set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [expr {[$box xMin] + [um 0.1]}] [$box yMax]]
    } else {
      set strip [list [expr {[$box xMax] - [um 0.1]}] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    }
    odb::dbObstruction_create $block [$tech findLayer $pin_access_layer] {*}$strip
    puts [format "route: %s blocked beside the pins of %s" $pin_access_layer [$inst getName]]
  }
}

# route on M2 to M7, with each layer's capacity cut as the congestion
# map asks
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set first_routes $run_dir/reports/groute_first.rpt
log_begin $first_routes
global_route -allow_congestion -verbose
log_end
puts "route: first global route, overflow [route_overflow $first_routes]"

estimate_parasitics -global_routing
report_stage_timing

# repair slew and load on the routed wires, legalize and reroute the
# nets that moved
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental

# repair timing on the routed wires and reroute what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_hold
detailed_placement
set congestion $run_dir/reports/groute_congestion.rpt
log_begin $congestion
global_route -end_incremental -verbose
log_end
set overflow [route_overflow $congestion]
check_placement

# The kit's LEFs hold no antenna rules and no diode cell, so the check has
# nothing to count and nothing is repaired; it stays in so that a kit with
# rules is checked.
set antennas [check_antennas -report_file $run_dir/reports/groute_antenna.rpt]
puts "antenna: $antennas violations on global routes"

estimate_parasitics -global_routing
report_stage_timing
puts "route: overflow $overflow after repair"
puts "timing: [count_instances *] instances"

# Leave the figures that decide whether detailed routing starts. Read back
# from the saved guides in a later session, setup reads 15 to 25 ps worse
# than on these routes.
set summary [open $run_dir/reports/groute_summary.txt w]
puts $summary "overflow $overflow"
puts $summary "free_tracks [route_overflow_has_tracks $congestion]"
puts $summary [format "setup_slack_slow_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $summary [format "hold_slack_fast_ps %.1f" [sta::worst_slack -min -scene fast]]
close $summary

save_stage 11_groute
