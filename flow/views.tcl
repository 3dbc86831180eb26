# Kolkwitzia-PSE hand-off views

source [file join [file dirname [info script]] route_common.tcl]

set final_dir build/pnr
if {[info exists ::env(PNR_FINAL)]} {
  set final_dir $::env(PNR_FINAL)
}
set views_dir $final_dir/views
if {[info exists ::env(PNR_VIEWS)]} {
  set views_dir $::env(PNR_VIEWS)
}
set sdc_views constraints/kpse_views.sdc
if {[info exists ::env(PNR_SDC_VIEWS)]} {
  set sdc_views $::env(PNR_SDC_VIEWS)
}
set kind $::env(VIEW_KIND)
file mkdir $views_dir

# The abstract, the netlist and the constraints come from one session with
# both corners.
if {$kind eq "abstract"} {
  read_corner_libraries $corners
  read_db $final_dir/final.odb
  set block [ord::get_db_block]
  write_abstract_lef -bloat_occupied_layers $views_dir/kpse.lef

  # The keep-out, as the routing blockages cover it up to the die's edges,
  # for the script that opens it in the abstract.
  lassign [keepout_box] left bottom
  set die [$block getDieArea]
  set file [open $views_dir/keepout.txt w]
  puts $file [format "keepout %.4f %.4f %.4f %.4f" [dbu_to_um $left] [dbu_to_um $bottom] \
    [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
  close $file

  # Write the core and the keep-out, which the abstract does not carry, for
  # the parent-level check of its pins and obstructions.
  set core [$block getCoreArea]
  set file [open $views_dir/outline.txt w]
  puts $file [format "core %.4f %.4f %.4f %.4f" [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] \
    [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
  puts $file [format "keepout %.4f %.4f %.4f %.4f" [dbu_to_um $left] [dbu_to_um $bottom] \
    [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
  close $file
  write_verilog -remove_cells $physical_only_masters $views_dir/kpse.v

  # Time the routed wires, so that the constraints pick their reference
  # registers as sign-off does.
  set_route_parasitics
  extract_parasitics -for_timing -ext_model_file $platform_dir/$extraction_rules
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/kpse.sdc
  puts "view: abstract, netlist and constraints in $views_dir"
  exit
}

# Write each timing view in a session that holds its corner alone: with
# both loaded, the fast view takes the slow clock-to-output and hides hold
# at the parent. The constraints have no driving cells, which a view would
# count into every arc from the ports.
set corner $::env(VIEW_CORNER)
read_corner_libraries [list $corner]
read_db $final_dir/final.odb

extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $views_dir/kpse_$corner.spef
read_spef $views_dir/kpse_$corner.spef

set_route_parasitics
set ::clock_tree_built 1
read_sdc $sdc_views
set_propagated_clock [all_clocks]

# Time as sign-off does, without the layout stages' projection, which the
# model would take into some arcs and not others.
run_hook plain_timing
write_timing_model -library_name kpse_$corner -cell_name kpse $views_dir/kpse_$corner.lib
report_worst_slack -max
report_worst_slack -min
puts "view: $corner timing model and parasitics in $views_dir"
