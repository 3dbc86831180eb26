# Kolkwitzia-PSE wrong copies for the routing checks

source [file join [file dirname [info script]] .. flow route_common.tcl]

set out $::env(ROUTE_CHECKS)
set kind $::env(COPY_KIND)

# Copy the final layout with a cell, a signal wire and a supply shape put
# into the keep-out, and its M3 routing blockage taken away.
if {$kind eq "keepout"} {
  set final_dir build/pnr
  if {[info exists ::env(PNR_FINAL)]} {
    set final_dir $::env(PNR_FINAL)
  }
  read_db $final_dir/final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [keepout_box] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]

  # move a buffer inside
  foreach inst [$block getInsts] {
    if {[string match BUFx2_* [[$inst getMaster] getName]]} {
      $inst setLocation $x $y
      puts "copy: moved [$inst getName] into the keep-out"
      break
    }
  }

  # draw a signal wire on M4 across it
  set net [odb::dbNet_create $block keepout_probe]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M4] ROUTED
  $encoder addPoint [expr {$x - [um 2]}] $y
  $encoder addPoint [expr {$x + [um 2]}] $y
  $encoder end
  puts "copy: drew an M4 wire of keepout_probe across the keep-out"

  # add a VDD shape on M2
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer M2] $x $y [expr {$x + [um 1]}] [expr {$y + [um 0.1]}] STRIPE
  puts "copy: added a VDD shape on M2"

  # remove the M3 blockage
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
      odb::dbObstruction_destroy $obstruction
      puts "copy: removed the M3 routing blockage"
      break
    }
  }

  file mkdir $out/keepout
  write_db $out/keepout/final.odb
  exit
}

# Copy the repaired tree with six buffers ahead of one port register's
# clock pin, which puts it far behind the mean arrival.
if {$kind eq "clock"} {
  open_corner_stage 10_timing
  read_tree_constraints -placement
  set register ""
  foreach pin [get_fanout -from [get_ports src_tvalid] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] eq "1" && [get_property $cell is_macro] ne "1"
        && [get_property $cell is_clock_gate] ne "1" && [get_property $pin is_register_clock] ne "1"} {
      set register [get_full_name $cell]
      break
    }
  }
  if {$register eq ""} {
    error "copy: no register behind src_tvalid"
  }
  for {set index 0} {$index < 6} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $register/CLK] \
      -buffer_name late_clock_buffer_$index -net_name late_clock_$index
  }
  detailed_placement
  puts "copy: six buffers ahead of $register/CLK"

  set run_dir $out/clock
  file mkdir $run_dir/reports
  save_stage 10_timing
}
