# Kolkwitzia-PSE register slices

source [file join [file dirname [info script]] common.tcl]
open_stage 4_scan
set block [ord::get_db_block]

# Accumulators: node set, field and bit. Only node set 0 carries the
# gradient fields. The statistics word copies: copy and bit, split into the
# word's fields (specification, section Statistics).
set accum_pattern {^u_sched[./]u_accum[./]u_set\[(\d+)\][./](?:u_gradient[./])?(sum|sq|gh|gv)_q\[(\d+)\]}
set accum_fields {sum sq gh gv}
set word_pattern {^u_sched[./]u_accum[./]word_copy_q\[(\d+)\]\[(\d+)\]}
set word_fields {sum 0 15 sq 16 41 gh 42 57 gv 58 73}

# SATD pipeline: any register under u_satd whose name ends in a bit index.
# Its other indexes, generate blocks included, name the lane. Columns go in
# pipeline order by the register's own name; registers of fewer bits than
# the least are left to the placer. So is the transpose buffer, whose cells
# are read by rows and by columns: in columns it cost 80 ps at placement.
set satd_pattern {^u_satd[./](.*\])}
set satd_order {beat_q row_partial_q col_partial_q col_coef_q abs_q sum4_q sum16_q
  block_acc_q block_satd_q cu_satd_q result_satd_q beat_rate_q result_rate_q}
set satd_least_bits 8
set satd_skip {row_coef_q}

set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]

# Collect the matching registers as columns: a label that sorts the column
# and a list of {offset instance}, where offset counts rows from the column's
# foot in bit order.
proc add_bit {columns_name label offset inst} {
  upvar $columns_name columns
  dict lappend columns $label [list $offset $inst]
}

set accum_columns [dict create]
set word_columns [dict create]
set satd_columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {[regexp $accum_pattern $name -> set field bit]} {
    set label [format "%02d %d" $set [lsearch $accum_fields $field]]
    add_bit accum_columns $label $bit $inst
  } elseif {[regexp $word_pattern $name -> copy bit]} {
    foreach {field low high} $word_fields {
      if {$bit >= $low && $bit <= $high} {
        add_bit word_columns [list $copy [lsearch $accum_fields $field]] [expr {$bit - $low}] $inst
      }
    }
  } elseif {[regexp $satd_pattern $name -> path]} {
    set indexes [regexp -all -inline {\d+} [join [regexp -all -inline {\[\d+\]} $path] ""]]
    set bit [lindex $indexes end]
    set lane [lmap index [lrange $indexes 0 end-1] {format %03d $index}]
    regsub -all {\[\d+\]} $path {} field
    if {[lindex [split $field ./] end] in $satd_skip} {
      continue
    }
    set rank [lsearch $satd_order [lindex [split $field ./] end]]
    if {$rank < 0} {
      set rank [llength $satd_order]
    }
    add_bit satd_columns [format "%02d %s %s" $rank $field $lane] $bit $inst
  }
}

if {[dict size $accum_columns] == 0} {
  error "slices: no accumulator register matches $accum_pattern"
}
if {[dict size $satd_columns] == 0} {
  error "slices: no SATD register matches $satd_pattern"
}

# Put the word copies between the node sets, each ahead of the sets it is
# nearest to in order.
set accum_order {}
set sets [lsort -unique [lmap label [dict keys $accum_columns] {lindex $label 0}]]
set word_copies [lsort -integer -unique [lmap label [dict keys $word_columns] {lindex $label 0}]]
set copy_index 0
foreach set $sets {
  set set_index [lsearch $sets $set]
  if {$copy_index < [llength $word_copies] &&
      $set_index >= $copy_index * [llength $sets] / [llength $word_copies]} {
    set copy [lindex $word_copies $copy_index]
    foreach label [lsort [dict keys $word_columns]] {
      if {[lindex $label 0] == $copy} {
        lappend accum_order [list "word $label" [dict get $word_columns $label]]
      }
    }
    incr copy_index
  }
  foreach label [lsort [dict keys $accum_columns]] {
    if {[lindex $label 0] eq $set} {
      lappend accum_order [list "set $label" [dict get $accum_columns $label]]
    }
  }
}

set satd_order_list {}
foreach label [lsort [dict keys $satd_columns]] {
  set bits [dict get $satd_columns $label]
  if {[llength $bits] >= $satd_least_bits} {
    lappend satd_order_list [list $label $bits]
  }
}

# Occupied sites of each row: taps, end caps and the slots handed out so far.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  return NULL
}

# Move a slot by whole sites, right or left, until it clears what the row
# holds.
proc free_x {y x width {direction 1}} {
  global taken site_step
  if {![dict exists $taken $y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        if {$direction > 0} {
          set x [expr {$x + ($high - $x + $site_step - 1) / $site_step * $site_step}]
        } else {
          set x [expr {$x - ($x + $width - $low + $site_step - 1) / $site_step * $site_step}]
        }
        set moved 1
      }
    }
  }
  return $x
}

# Cut a column taller than the given rows into equal pieces, side by side.
proc split_columns {columns rows} {
  set result {}
  foreach column $columns {
    lassign $column label bits
    set tallest 0
    foreach bit $bits {
      set tallest [expr {max($tallest, [lindex $bit 0] + 1)}]
    }
    set pieces [expr {int(ceil(double($tallest) / $rows))}]
    set piece_rows [expr {int(ceil(double($tallest) / $pieces))}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set piece_bits {}
      foreach bit $bits {
        lassign $bit offset inst
        if {$offset / $piece_rows == $piece} {
          lappend piece_bits [list [expr {$offset - $piece * $piece_rows}] $inst]
        }
      }
      lappend result [list "$label $piece" $piece_bits]
    }
  }
  return $result
}

# Place the columns of one block over its region, bits upwards from the foot
# of a tier, the first tier from left to right (first_direction 1) or from
# right to left (-1) and each next one back the other way. Tiers are added
# until the columns are far enough apart for a flop and a site between
# them, and tall columns are cut to fit.
proc place_columns {name columns left bottom width height slots_name first_direction} {
  global site_step row_step taken
  upvar $slots_name slots
  set widest 0
  foreach column $columns {
    foreach bit [lindex $column 1] {
      set widest [expr {max($widest, [[[lindex $bit 1] getMaster] getWidth])}]
    }
  }
  set rows [expr {$height / $row_step}]
  for {set tiers 1} {$tiers <= $rows} {incr tiers} {
    set tier_rows [expr {$rows / $tiers}]
    set pieces [split_columns $columns $tier_rows]
    set per_tier [expr {int(ceil(double([llength $pieces]) / $tiers))}]
    if {$width / $per_tier >= $widest + $site_step} {
      break
    }
  }
  if {$tiers > $rows} {
    error "slices: the registers of $name do not fit its region"
  }
  set tallest 0
  foreach column $pieces {
    foreach bit [lindex $column 1] {
      set tallest [expr {max($tallest, [lindex $bit 0] + 1)}]
    }
  }
  set columns $pieces
  set pitch [expr {($width / $per_tier) / $site_step * $site_step}]
  set bit_rows [expr {max(1, $tier_rows / $tallest)}]
  puts [format "slices: %s, %d columns in %d tiers, %.3f um apart, a bit every %d rows" \
    $name [llength $columns] $tiers [dbu_to_um $pitch] $bit_rows]

  set index 0
  foreach column $columns {
    set tier [expr {$index / $per_tier}]
    set place [expr {$index % $per_tier}]

    # Turn every other tier, so that a stage that ends one tier has the next
    # stage above it. With every tier from the left, each turn sent a whole
    # stage back across the band, and those wires overflowed its middle.
    set direction $first_direction
    if {$tier % 2} {
      set direction [expr {-$direction}]
    }
    if {$direction < 0} {
      set place [expr {$per_tier - 1 - $place}]
    }
    set x [expr {$left + $place * $pitch}]
    foreach bit [lsort -integer -index 0 [lindex $column 1]] {
      lassign $bit offset inst
      set y [expr {$bottom + ($tier * $tier_rows + $offset * $bit_rows) * $row_step}]
      set inst_width [[$inst getMaster] getWidth]
      set slot_x [free_x $y $x $inst_width $direction]
      set row [row_at $slot_x $y]
      if {$row eq "NULL" || [[$row getBBox] xMax] < $slot_x + $inst_width} {
        error "slices: no row for [$inst getName] at [dbu_to_um $slot_x] [dbu_to_um $y]"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $slot_x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $slot_x [expr {$slot_x + $inst_width}]]
      lappend slots [list [$inst getName] $slot_x $y [$row getOrient]]
    }
    incr index
  }
}

set core [$block getCoreArea]
set slots {}

# accumulator array, below the statistics banks' halo
lassign [accum_box] accum_left accum_bottom accum_right accum_top
set accum_height [expr {($accum_top - $accum_bottom) / $row_step * $row_step}]
place_columns accumulators $accum_order $accum_left $accum_bottom [expr {$accum_right - $accum_left}] $accum_height slots 1

# SATD pipeline along the south edge
lassign $satd_region satd_x satd_width satd_height
set satd_left [expr {[$core xMin] + [um $satd_x] / $site_step * $site_step}]
set satd_bottom [expr {[$core yMin] + $row_step}]
set satd_rows [expr {[um $satd_height] / $row_step * $row_step}]
switch $satd_first_column {
  west { set satd_first_direction 1 }
  east { set satd_first_direction -1 }
  default { error "slices: satd_first_column is west or east, not $satd_first_column" }
}
place_columns SATD $satd_order_list $satd_left $satd_bottom [um $satd_width] $satd_rows slots $satd_first_direction

# record the slots for the check after detailed placement
set file [open $run_dir/slots.tsv w]
puts $file "# instance\tx\ty\torientation (database units)"
foreach slot $slots {
  puts $file [join $slot "\t"]
}
close $file
puts "slices: [llength $slots] registers fixed in their slots, listed in $run_dir/slots.tsv"

save_stage 5_slices
