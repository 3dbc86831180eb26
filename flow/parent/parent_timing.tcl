# Kolkwitzia-PSE port timing through the block's model

source [file join [file dirname [info script]] parent_common.tcl]

set corner $::env(VIEW_CORNER)
read_parent_libraries $corner
read_db $parent_dir/parent.odb
read_sdc $parent_sdc

# parent wires as placed
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]
write_port_figures $parent_dir/ports_parent_$corner.txt u_kpse/ [data_ports]

# Boundary seen by the block: the slew that each parent register, or clock
# buffer, brings to an input pin, and the load on each output pin without the pin itself.
set file [open $parent_dir/boundary_$corner.txt w]
foreach name [concat {clk reg_clk} [data_ports]] {
  set pin [get_pins u_kpse/$name]
  if {[get_property $pin direction] eq "input"} {
    puts $file [list $name slew [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  } else {
    set net [get_nets -of_objects $pin]
    set own [get_property [get_lib_pins */kpse/$name] capacitance]
    puts $file [list $name load [expr {[get_property $net capacitance] - $own}]]
  }
}
close $file
report_worst_slack -max
report_worst_slack -min
puts "parent timing: $corner figures in $parent_dir"
