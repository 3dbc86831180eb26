# Kolkwitzia-PSE parent floorplan

source [file join [file dirname [info script]] parent_common.tcl]

read_parent_libraries slow
read_parent_design
read_sdc $parent_sdc

# floorplan
# The die leaves a margin of about 30 um round the block, on whole sites and
# rows, so that the block's origin sits on the row grid.
set macro_x 30.24
set macro_y 29.97
set core_margin_parent 1.08
set block_master [[[ord::get_db_block] findInst u_kpse] getMaster]
set block_width [expr {[$block_master getWidth] / 1000.0}]
set block_height [expr {[$block_master getHeight] / 1000.0}]
set die_width [expr {2 * $macro_x + $block_width}]
set die_height [expr {2 * $macro_y + $block_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_parent $core_margin_parent \
    [expr {$die_width - $core_margin_parent}] [expr {$die_height - $core_margin_parent}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "parent: die %.3f by %.3f, block %.3f by %.3f" $die_width $die_height $block_width $block_height]

# place the block and cut the rows under it
place_macro -macro_name u_kpse -location [list $macro_x $macro_y] -orientation R0 -exact
set block [ord::get_db_block]
set macro [$block findInst u_kpse]
$macro setPlacementStatus FIRM
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# Leave the block's keep-out free: a placement blockage keeps parent cells
# out of it, and routing blockages on M1 to M7 keep the parent grid out.
set keepout [block_keepout $macro]
create_blockage -region $keepout
lassign [lmap value $keepout { um $value }] keep_left keep_bottom keep_right keep_top
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] \
    $keep_left $keep_bottom $keep_right $keep_top
}
puts [format "parent: keep-out %.3f %.3f to %.3f %.3f" {*}$keepout]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Parent grid from the rails to Pad. The Pad straps cross the block and
# drop onto its M9 supply pins through V9.
define_pdn_grid -name parent -voltage_domains CORE -pins Pad -starts_with POWER
add_pdn_stripe -grid parent -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid parent -layer M2 -width 0.018 -followpins
foreach {layer setting} [list M5 $grid_m5 M6 $grid_m6 M7 $grid_m7 M8 $grid_m8 M9 $grid_m9 Pad $parent_pad] {
  lassign $setting width pitch offset
  add_pdn_stripe -grid parent -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid parent -layers {M1 M2}
add_pdn_connect -grid parent -layers {M2 M5}
add_pdn_connect -grid parent -layers {M5 M6}
add_pdn_connect -grid parent -layers {M6 M7} -cut_pitch [list $grid_cut_pitch_m6_m7 $grid_cut_pitch_m6_m7]
add_pdn_connect -grid parent -layers {M7 M8}
add_pdn_connect -grid parent -layers {M8 M9} -cut_pitch [list $grid_cut_pitch_m8_m9 $grid_cut_pitch_m8_m9]
add_pdn_connect -grid parent -layers {M9 Pad}

define_pdn_grid -name block -macro -instances u_kpse -voltage_domains CORE
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# pins and cells
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement
check_placement -verbose

# check the block's place, the keep-out and the supply vias
set failed 0
proc report_item {name passed text} {
  if {$passed} {
    puts "parent: PASS $name, $text"
  } else {
    puts "parent: FAIL $name, $text"
    incr ::failed
  }
}

set core [$block getCoreArea]
lassign [$macro getOrigin] origin_x origin_y
set on_grid [expr {($origin_x - [$core xMin]) % [um $site_width] == 0 && ($origin_y - [$core yMin]) % [um $row_height] == 0}]
set inside [expr {[[$macro getBBox] xMin] >= [$core xMin] && [[$macro getBBox] xMax] <= [$core xMax]
  && [[$macro getBBox] yMin] >= [$core yMin] && [[$macro getBBox] yMax] <= [$core yMax]}]
report_item block_placed [expr {$on_grid && $inside && [$macro getPlacementStatus] eq "FIRM"}] \
  [format "u_kpse at %.3f %.3f, %s, on the site grid %d, inside the core %d" \
    [dbu_to_um $origin_x] [dbu_to_um $origin_y] [$macro getPlacementStatus] $on_grid $inside]

proc in_keepout {box} {
  expr {[$box xMax] > $::keep_left && [$box xMin] < $::keep_right
    && [$box yMax] > $::keep_bottom && [$box yMin] < $::keep_top}
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {$inst ne $macro && [in_keepout [$inst getBBox]]} {
    incr cells_inside
  }
}
report_item keepout_cells [expr {$cells_inside == 0}] "$cells_inside parent cells inside the keep-out"

# Count the parent's supply shapes on M1 to M7 inside the keep-out, and the
# V9 cuts that land on the block's own M9 pins of the same net.
set low_layers {M1 M2 M3 M4 M5 M6 M7}
set shapes_inside 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin_boxes {}
  foreach mpin [[$block_master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend pin_boxes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
  }
  set landed {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach shape [$sbox getViaBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $low_layers || [string map {V M} $layer] in $low_layers} {
            if {[in_keepout [$shape getBox]]} {
              incr shapes_inside
            }
          }
          if {$layer ne "V9"} {
            continue
          }
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          foreach pin_box $pin_boxes {
            lassign $pin_box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
              dict set landed $pin_box 1
            }
          }
        }
      } elseif {[[$sbox getTechLayer] getName] in $low_layers && [in_keepout $sbox]} {
        incr shapes_inside
      }
    }
  }
  set reached [dict size $landed]
  report_item supply_$net_name [expr {$reached == [llength $pin_boxes] && $reached > 0}] \
    "$reached of [llength $pin_boxes] M9 pins of the block reached by V9 cuts from the parent's Pad straps"
  set errors [catch {check_power_grid -net $net_name -error_file $parent_dir/grid_$net_name.rpt} message]
  report_item grid_$net_name [expr {!$errors}] "connection check of $net_name: [expr {$errors ? $message : {connected}}]"
}
report_item keepout_supply [expr {$shapes_inside == 0}] "$shapes_inside parent supply shapes on M1 to M7 inside the keep-out"

write_db $parent_dir/parent.odb
write_def $parent_dir/parent.def
puts "parent: layout in $parent_dir, $failed failed"
exit [expr {$failed > 0}]
