# Kolkwitzia-PSE floorplan

source [file join [file dirname [info script]] common.tcl]

# read the netlist
foreach lef [tech_lefs] {
  read_lef $lef
}
read_slow_libraries
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# measure cells and macros
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "netlist: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cell_count $cell_area $macro_area]

# Size the core so that cells, taps and macros fill the target share. Taps
# come in stage 3, so their area is estimated: two end caps a row and one tap
# every two tap distances, and two more end caps in each row that a macro
# cuts.
set tap_area [expr {0.108 * $row_height}]
set macro_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_rows [expr {$macro_rows + ([dbu_to_um [$master getHeight]] + 2 * $macro_halo) / $row_height}]
  }
}
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_estimate) * 100.0 / $core_utilization}]
  set core_width [expr {sqrt($core_area * $core_aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set rows [expr {$core_height / $row_height}]
  set tap_estimate [expr {($rows * (2 + $core_width / (2.0 * $tap_distance)) + 2 * $macro_rows) * $tap_area}]
}

# Snap the core to whole rows, and to sites eight at a time (0.432 um, the
# site and M5 grid). The bottom margin takes up to seven extra rows so that
# the core's top edge falls on 2.16 um, where the banks that stand against it
# have their pins on M4 tracks.
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  puts [format "core: kept at %.3f x %.3f um, where the netlist's %.0f um2 would take %.3f x %.3f um" \
    $core_width $core_height $core_area [expr {sqrt($core_area * $core_aspect)}] [expr {$core_area / sqrt($core_area * $core_aspect)}]]
}
set row_count [expr {round($core_height / $row_height)}]
set site_count [expr {8 * round($core_width / $site_width / 8.0)}]
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set margin_rows [expr {round($core_margin / $row_height)}]
set bottom_margin [expr {($margin_rows + (8 - ($margin_rows + $row_count) % 8) % 8) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + $bottom_margin + $core_margin}]
puts [format "core: %.3f x %.3f um (%d rows of %d sites), aspect %.3f, taps about %.1f um2" \
  $core_width $core_height $row_count $site_count [expr {$core_width / $core_height}] $tap_estimate]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $bottom_margin [expr {$core_margin + $core_width}] [expr {$bottom_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [dbu_to_um [$core xMin]]
set core_bottom [dbu_to_um [$core yMin]]
set core_right [dbu_to_um [$core xMax]]
set core_top [dbu_to_um [$core yMax]]
lassign [keepout_box] keepout_left keepout_bottom keepout_right keepout_top
set keepout_left [dbu_to_um $keepout_left]
set keepout_bottom [dbu_to_um $keepout_bottom]

# Macro x positions go on 0.432 um (sites and M5 tracks), y positions on the
# 0.048 um pitch of the M4 tracks that carry the macro pins.
set macro_x_step 0.432
set macro_y_step 0.048

proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s (%s) %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    $orientation [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# place the statistics banks against the north edge
set stats [macros_of $stats_master]
if {[llength $stats] != 2} {
  error "floorplan: expected two $stats_master instances, found [llength $stats]"
}
set stats_width [dbu_to_um [[[lindex $stats 0] getMaster] getWidth]]
set stats_height [dbu_to_um [[[lindex $stats 0] getMaster] getHeight]]
set stats_y [expr {$core_top - $stats_height}]
set bank0_x [expr {$core_left + $stats_west_um}]
set bank1_x [snap_up [expr {$bank0_x + $stats_width + $stats_channel_um}] $macro_x_step]
place_fixed_macro [lindex $stats 0] $bank0_x $stats_y [lindex $stats_orientations 0]
place_fixed_macro [lindex $stats 1] $bank1_x $stats_y [lindex $stats_orientations 1]

# place the record banks side by side, west of the tree pins
set records [macros_of $record_master]
if {[llength $records] != 2} {
  error "floorplan: expected two $record_master instances, found [llength $records]"
}
set record_width [dbu_to_um [[[lindex $records 0] getMaster] getWidth]]
set record_height [dbu_to_um [[[lindex $records 0] getMaster] getHeight]]
set record1_x [snap_down [expr {$core_right - $record_east_um - $record_width}] $macro_x_step]
set record0_x [snap_down [expr {$record1_x - $record_gap_um - $record_width}] $macro_x_step]
set record_y [snap_down [expr {$core_bottom + $record_south_um}] $macro_y_step]
if {$record_y + $record_height > $keepout_bottom} {
  error "floorplan: the record banks reach into the keep-out"
}
if {$record0_x < $core_left} {
  error "floorplan: the record banks reach past the west edge"
}
place_fixed_macro [lindex $records 0] $record0_x $record_y [lindex $record_orientations 0]
place_fixed_macro [lindex $records 1] $record1_x $record_y [lindex $record_orientations 1]

# place the queue macro in the centre, halfway between the statistics and
# the record banks
set queue [macros_of $queue_master]
if {[llength $queue] != 1} {
  error "floorplan: expected one $queue_master instance, found [llength $queue]"
}
set queue_width [dbu_to_um [[[lindex $queue 0] getMaster] getWidth]]
if {$queue_x_fraction eq ""} {
  set queue_x [snap_down [expr {($bank1_x + $stats_width + $record0_x - $queue_width) / 2.0}] $macro_x_step]
} else {
  # placed by its share of the core width, as an outline whose record banks
  # do not lie east of the statistics banks asks
  set queue_x [snap_down [expr {$core_left + $queue_x_fraction * $core_width}] $macro_x_step]
}
set queue_y [snap_down [expr {$core_bottom + $queue_y_fraction * $core_height}] $macro_y_step]
place_fixed_macro [lindex $queue 0] $queue_x $queue_y $queue_orientation

# Settings of another outline can put macros on each other, in the keep-out
# or past the core: stop on any of these.
set placed_macros [concat $stats $records $queue]
set halo_dbu [um $macro_halo]
lassign [keepout_box] ko_left ko_bottom ko_right ko_top
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro [$inst getName] reaches past the core"
  }
  if {[$box xMax] > $ko_left && [$box yMax] > $ko_bottom} {
    error "floorplan: macro [$inst getName] reaches into the keep-out"
  }
  foreach other $placed_macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] - $halo_dbu < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $halo_dbu &&
        [$box yMin] - $halo_dbu < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $halo_dbu} {
      error "floorplan: macros [$inst getName] and [$other getName] stand within a halo of each other"
    }
  }
}

# Remove rows under the macros and their halos; rows shorter than a tap
# distance would get no tap, so none are kept.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Trim the rows that run into the keep-out, so that neither taps nor end
# caps land there. The row just below it goes too, because its top rail lies
# on the keep-out's edge, where the blockages leave it no via.
lassign [keepout_box] box_left box_bottom box_right box_top
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] < $box_bottom || [$row_box xMax] <= $box_left} {
    continue
  }
  set name [$row getName]
  set site_master [$row getSite]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($box_left - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $sites $spacing
  }
}

# block the keep-out for cells and for M1 to M7
odb::dbBlockage_create $block $box_left $box_bottom $box_right $box_top
set die [$block getDieArea]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[$block getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $box_left $box_bottom [$die xMax] [$die yMax]
}
puts [format "keep-out: %.3f %.3f to %.3f %.3f" [dbu_to_um $box_left] [dbu_to_um $box_bottom] \
  [dbu_to_um $box_right] [dbu_to_um $box_top]]

# read the pin order
proc expand_ports {word} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $word]
}

set groups {}
set file [open $pin_file]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    lappend groups [list [lindex $line 1] [lindex $line 2] [lindex $line 3] {}]
    continue
  }
  set group [lindex $groups end]
  lset group 3 [concat [lindex $group 3] [expand_ports $line]]
  lset groups end $group
}
close $file

# place the pins, spread over each group's share of its edge
set track_offset 0.012
set track_pitch 0.048
set die_right [dbu_to_um [$die xMax]]
set die_top [dbu_to_um [$die yMax]]
set placed_ports {}
foreach group $groups {
  lassign $group edge from to ports
  switch $edge {
    west  { set span [list $core_bottom $core_top] }
    east  { set span [list $core_bottom $keepout_bottom] }
    south { set span [list $core_left $core_right] }
    north { set span [list $core_left $keepout_left] }
    default { error "pins: unknown edge $edge" }
  }
  lassign $span low high
  set start [expr {$low + $pin_end_margin + $from * ($high - $low - 2 * $pin_end_margin)}]
  set end [expr {$low + $pin_end_margin + $to * ($high - $low - 2 * $pin_end_margin)}]
  set step [expr {($end - $start) / [llength $ports]}]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: port $port of $pin_file is not in the netlist"
    }
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$track_offset + $track_pitch * round(($along - $track_offset) / $track_pitch)}]
    switch $edge {
      west  { place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 $along] -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer $pin_layer_horizontal -location [list $die_right $along] -force_to_die_boundary }
      south { place_pin -pin_name $port -layer $pin_layer_vertical -location [list $along 0] -force_to_die_boundary }
      north { place_pin -pin_name $port -layer $pin_layer_vertical -location [list $along $die_top] -force_to_die_boundary }
    }
    lappend placed_ports $port
    incr index
  }
}

# every signal port needs a place in the pin file
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed_ports} {
    error "pins: port [$bterm getName] is missing from $pin_file"
  }
}
puts "pins: [llength $placed_ports] placed from $pin_file"

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage 1_floorplan
