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
  read_routed_wires $final_dir/final.spef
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

set_route_parasitics
extract_routed $final_dir/final.def $views_dir/kpse_$corner.spef [list $corner]
set ::clock_tree_built 1
read_sdc $sdc_views
set_propagated_clock [all_clocks]

# Time as sign-off does, without the layout stages' projection, which the
# model would take into some arcs and not others.
run_hook plain_timing
write_timing_model -library_name kpse_$corner -cell_name kpse $views_dir/kpse_$corner.lib
report_worst_slack -max
report_worst_slack -min

# Name the session's worst ends: between registers, into each output port
# group, and from each input port group. An end from an input port is the
# block's own requirement at that pin, which the model carries to the parent.
proc port_group {name} {
  if {[string first / $name] >= 0} {
    return ""
  }
  return [lindex [split [regsub {\[.*$} $name {}] _] 0]
}

proc timing_object {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports $escaped]
  }
  return [get_pins $escaped]
}

set report [open $views_dir/timing_$corner.rpt w]
close $report
foreach {side label} {max setup min hold} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set from [port_group $start]
    set to [port_group $end]
    if {$from ne ""} {
      set class "from $from"
    } elseif {$to ne ""} {
      set class "to $to"
    } else {
      set class "between registers"
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
  }
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    puts [format "view: %s %s worst %s, %s to %s, slack %.2f ps" $corner $label $class $start $end $slack]
    with_output_to_variable text {
      report_checks -path_delay $side -from [timing_object $start] -to [timing_object $end] -format full_clock_expanded -digits 2
    }
    set report [open $views_dir/timing_$corner.rpt a]
    puts $report "$label, worst $class"
    puts $report $text
    close $report
  }
}
puts "view: $corner timing model and parasitics in $views_dir"
