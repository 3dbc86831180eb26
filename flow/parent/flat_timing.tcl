# Kolkwitzia-PSE port timing of the flat layout

source [file join [file dirname [info script]] parent_common.tcl]
source $flow_dir/route_common.tcl
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
read_corner_libraries [list $corner]
read_db $final_dir/final.odb
read_routed_wires $final_dir/final.spef [list $corner]

# Read the views' constraints and time by the tables alone, as the model was
# written, then time every input from the edge at the clock port, the
# reference that the parent sees.
set ::clock_tree_built 1
read_sdc $sdc_views
set_propagated_clock [all_clocks]
run_hook plain_timing
set ports [data_ports]
foreach name $ports {
  if {[get_property [get_ports $name] direction] eq "input"} {
    set_input_delay 0 -clock [port_clock $name] [get_ports $name]
  }
}
write_port_figures $parent_dir/ports_flat_$corner.txt "" $ports

# again with the parent's boundary: its registers' slews at the inputs and
# its loads at the outputs
set file [open $parent_dir/boundary_$corner.txt]
while {[gets $file line] >= 0} {
  lassign $line name kind first second
  if {$kind eq "slew"} {
    set_input_transition -rise $first [get_ports $name]
    set_input_transition -fall $second [get_ports $name]
  } else {
    set_load $first [get_ports $name]
  }
}
close $file
write_port_figures $parent_dir/ports_flat_boundary_$corner.txt "" $ports
puts "flat timing: $corner figures in $parent_dir"
