# Kolkwitzia-PSE hold repair on the routed database

source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 15_vt
set block [ord::get_db_block]

proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  run_hook routed_hold
}

proc report_hold_ends {label} {
  foreach corner $::corners {
    puts [format "hold: %s, %s setup %.1f hold %.1f ps, %d ends under the margin" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner] \
      [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::hold_margin]]]
  }
}

# note every instance, so that the nets of added, resized or moved cells
# can be found after the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] \
    [$inst getPlacementStatus] {*}[$inst getLocation]]
}

# Hold the placed cells where they are, with the fillers out of the rows, so
# that only the new and resized cells move. Fixed cells, the spares among
# them, stay fixed.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set_dont_use $repair_dont_use

# Repair under the layout constraints, whose free scan_en shows the shift
# paths, then under the functional ones, with scan_en at 0. The router reads
# some adder arcs faster in the functional mode, so the final reading's ends
# are only seen there. Wires are extracted as sign-off extracts them, and
# estimated for new nets.
set_route_parasitics
read_routed_wires $run_dir/15_vt.spef
set hold_margin 0
read_mode_constraints $sdc_layout
report_hold_ends "layout constraints before"
repair_hold

# Pad the functional ends to 5 ps rather than to 0. The repair reads the
# wires that sign-off extracts, so the margin is what sign-off keeps in hand
# at FF, less what the new buffers' routes take from it.
set hold_margin 5
read_mode_constraints $sdc_func
report_hold_ends "functional constraints before"
repair_hold
report_hold_ends "functional constraints after the repairs"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the new cells, and stop if a spare cell changed.
set added [dict create]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {[dict get $before $name] eq $now} {
    continue
  } elseif {[string match spare_* $name]} {
    error "hold: spare cell $name changed from [dict get $before $name] to $now"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "hold: [tcl::mathop::+ 0 {*}[dict values $added]] cells added ([join [lmap {master count} $added {format "%s %d" $master $count}] {, }])"

# route the nets of the changed cells again around the others
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold: [dict size $touched] nets to route again"
set congestion $run_dir/reports/hold_congestion.rpt
log_begin $congestion
global_route -end_incremental -verbose
log_end
set overflow [route_overflow $congestion]
puts "route: overflow $overflow after the hold repair"
detailed_route -output_drc $run_dir/reports/hold_violations.rpt -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -droute_end_iter $route_end_iteration -verbose 1

# fill the rows again and reconnect the supplies
filler_placement $filler_masters
global_connect
check_placement

# count the violations left afresh
set check_log $run_dir/reports/hold_check.log
log_begin $check_log
detailed_route -check_only -output_drc $run_dir/reports/hold_check.rpt -verbose 0
log_end
set markers -1
set file [open $check_log]
while {[gets $file line] >= 0} {
  regexp {Number of violations = (\d+)} $line -> markers
}
close $file
set faults [check_wiring]
puts "route: $markers violations left, $faults wiring faults"

save_stage 16_hold
write_verilog -remove_cells $physical_only_masters $run_dir/16_hold.v

# Time the result on freshly extracted wires under the functional
# constraints, as the final stage does. The layout constraints read in this
# session no longer hold alone, since the functional case analysis stays;
# the hold report times them in a session of its own.
extract_routed $run_dir/16_hold.def $run_dir/16_hold.spef
read_mode_constraints $sdc_func
report_hold_ends "functional constraints on the new wires"

set timing $run_dir/reports/hold_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_stage_timing

# summary of the final layout for the run records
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
set summary [open $run_dir/reports/hold_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "hold_cells_added %d" [tcl::mathop::+ 0 {*}[dict values $added]]]
puts $summary [format "wns_ps %.1f" [expr {min(0.0, $setup_slack)}]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max -scene slow]]
foreach corner $corners {
  puts $summary [format "setup_slack_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "hold_slack_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
puts $summary [format "overflow %d" $overflow]
puts $summary [format "drc %d" $markers]
puts $summary [format "wiring_faults %d" $faults]
close $summary
puts "final: [string map {\n { }} [exec cat $run_dir/reports/hold_summary.txt]]"
