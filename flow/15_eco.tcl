# Kolkwitzia-PSE ECO on the routed database

source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 14_final
set block [ord::get_db_block]

# Time the routed wires as sign-off extracts them. The layout constraints
# leave scan_en free: the functional ones hold it at 0, which hides the slew
# of its tree, and sign-off judges slew with it switching.
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set_route_parasitics
read_routed_wires $run_dir/14_final.spef
read_mode_constraints $sdc_layout
set_dont_use $repair_dont_use

# count the pins over their slew limit before the repair
set slew_before [sta::max_slew_violation_count]
puts "eco: $slew_before pins over their slew limit on the extracted wires"
report_check_types -max_slew -violators

# Note where every instance stands, so that only the nets of cells that the
# repair adds, resizes or moves lose their wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew and load with the fillers out of the rows, holding every
# placed cell where it is so that only new and resized cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# route the changed nets, fill the rows again and reconnect the supplies
set violations $run_dir/reports/eco_violations.rpt
detailed_route -output_drc $violations -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -droute_end_iter $route_end_iteration -verbose 1
filler_placement $filler_masters
global_connect
check_placement

save_stage 15_eco
write_verilog -remove_cells $physical_only_masters $run_dir/15_eco.v

# time the result on freshly extracted wires
extract_routed $run_dir/15_eco.def $run_dir/15_eco.spef
read_mode_constraints $sdc_layout
set slew_after [sta::max_slew_violation_count]
report_check_types -max_slew -violators
puts "eco: slew violations $slew_before before, $slew_after after"

# functional timing on the extracted wires
read_mode_constraints $sdc_func
report_stage_timing
