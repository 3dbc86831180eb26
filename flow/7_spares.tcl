# Kolkwitzia-PSE spare cells

source [file join [file dirname [info script]] common.tcl]
open_stage 7_repair
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_step [um $row_height]
set site_step [um $site_width]

# lay the cluster centres on a checkerboard
set columns [expr {int(ceil([dbu_to_um [$core dx]] / $spare_pitch_um - 1e-9))}]
set lattice_rows [expr {int(ceil([dbu_to_um [$core dy]] / $spare_pitch_um - 1e-9))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lattice_rows}]
set centres {}
for {set j 0} {$j <= $lattice_rows} {incr j} {
  for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
    lappend centres [list $i $j [expr {round([$core xMin] + $i * $pitch_x)}] \
      [expr {round([$core yMin] + $j * $pitch_y)}]]
  }
}

# index the row segments by row
proc row_index {y} {
  return [expr {int(floor(double($y - [$::core yMin]) / $::row_step))}]
}
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [row_index [$box yMin]] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Collect what no spare may overlap: fixed cells, macros with their halo,
# the slice slots and the placement blockages. Movable cells are left out,
# since detailed placement moves them off the spares.
set blocked [dict create]
proc block_box {x1 y1 x2 y2} {
  set first [expr {max(0, [row_index $y1])}]
  set last [expr {int(ceil(double($y2 - [$::core yMin]) / $::row_step)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::blocked $index [list $x1 $x2]
  }
}
set halo [um $macro_halo]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    block_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set file [open [file join $run_dir slots.tsv]]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: slot of $name, which the database lacks"
  }
  set master [$inst getMaster]
  block_box $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
}
close $file
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spans of a row: its segments less the blocked intervals, kept up to
# date as spares take them.
set free [dict create]
proc free_spans {index} {
  if {[dict exists $::free $index]} {
    return [dict get $::free $index]
  }
  set taken {}
  if {[dict exists $::blocked $index]} {
    set taken [lsort -integer -index 0 [dict get $::blocked $index]]
  }
  set spans {}
  if {[dict exists $::segments $index]} {
    foreach segment [dict get $::segments $index] {
      lassign $segment left right orient
      set start $left
      foreach interval $taken {
        lassign $interval from to
        if {$to <= $start || $from >= $right} {
          continue
        }
        if {$from > $start} {
          lappend spans [list $start $from $orient]
        }
        set start [expr {max($start, $to)}]
      }
      if {$start < $right} {
        lappend spans [list $start $right $orient]
      }
    }
  }
  dict set ::free $index $spans
  return $spans
}

# Find the free place for a run of cells nearest a centre, by Manhattan
# distance between the run's middle and the centre, and take it.
proc take_place {width x y} {
  set centre_row [row_index $y]
  set best ""
  set best_cost 1e18
  set reach [expr {int(ceil(double([um $::spare_pitch_um]) / $::row_step))}]
  for {set index [expr {$centre_row - $reach}]} {$index <= $centre_row + $reach} {incr index} {
    set row_y [expr {[$::core yMin] + $index * $::row_step}]
    set dy [expr {abs($row_y + $::row_step / 2 - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    set position 0
    foreach span [free_spans $index] {
      lassign $span left right orient
      if {$right - $left >= $width} {
        set start [expr {$x - $width / 2}]
        set start [expr {[$::core xMin] + round(double($start - [$::core xMin]) / $::site_step) * $::site_step}]
        set start [expr {min(max($start, $left), $right - $width)}]
        set cost [expr {abs($start + $width / 2 - $x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $position $start $row_y $orient]
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "spares: no free place of [dbu_to_um $width] um within reach of ([dbu_to_um $x], [dbu_to_um $y])"
  }
  lassign $best index position start row_y orient
  set spans [dict get $::free $index]
  lassign [lindex $spans $position] left right
  set parts {}
  if {$start > $left} {
    lappend parts [list $left $start $orient]
  }
  if {$start + $width < $right} {
    lappend parts [list [expr {$start + $width}] $right $orient]
  }
  dict set ::free $index [lreplace $spans $position $position {*}$parts]
  return [list $start $row_y $orient]
}

# Measure the logic density of the window around each centre, a pitch
# wide and tall, as cell area over row area of the placement.
proc window_of {x y} {
  set i [expr {int(floor(($x - [$::core xMin]) / $::pitch_x + 0.5))}]
  set j [expr {int(floor(($y - [$::core yMin]) / $::pitch_y + 0.5))}]
  return [list [expr {min(max($i, 0), $::columns)}] [expr {min(max($j, 0), $::lattice_rows)}]]
}
proc add_area {table key area} {
  upvar #0 $table sums
  if {[dict exists $sums $key]} {
    set area [expr {[dict get $sums $key] + $area}]
  }
  dict set sums $key $area
}
set cell_area [dict create]
set row_area [dict create]
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[dbu_to_um [$box dx]] * [dbu_to_um [$box dy]]}]
  set standard_area [expr {$standard_area + $area}]
  add_area cell_area [window_of [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] $area
}
dict for {index spans} $segments {
  set y [expr {[$core yMin] + ($index + 0.5) * $row_step}]
  foreach span $spans {
    lassign $span left right
    lassign [window_of $left $y] i j
    set x $left
    while {$x < $right} {
      set edge [expr {$i < $columns ? min($right, [$core xMin] + ($i + 0.5) * $pitch_x) : $right}]
      add_area row_area [list $i $j] [expr {[dbu_to_um [expr {$edge - $x}]] * $row_height}]
      set x $edge
      incr i
    }
  }
}

# widen the slice regions by the margin that counts as beside them
set margin [um $spare_region_margin_um]
lassign $satd_region satd_x satd_width satd_height
set regions [list \
  [accum_box] \
  [list [expr {[$core xMin] + [um $satd_x]}] [expr {[$core yMin] + $row_step}] \
    [expr {[$core xMin] + [um $satd_x] + [um $satd_width]}] [expr {[$core yMin] + $row_step + [um $satd_height]}]]]
proc beside_slices {x y} {
  foreach region $::regions {
    lassign $region left bottom right top
    if {$x >= $left - $::margin && $x <= $right + $::margin && $y >= $bottom - $::margin && $y <= $top + $::margin} {
      return 1
    }
  }
  return 0
}

# list the input pins that a tie holds
proc tied_inputs {master clocked} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {$clocked && [$mterm getName] eq "CLK"} {
      continue
    }
    lappend pins [$mterm getName]
  }
  return $pins
}
proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}
set tie [find_master $spare_tie_master]
set tie_output [lindex [lmap mterm [$tie getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
set clock_net [[$block findBTerm clk] getNet]

# count the spares of each function in a cluster
proc next_index {cluster function} {
  set key $cluster,$function
  if {![info exists ::next_k($key)]} {
    set ::next_k($key) 0
  }
  set k $::next_k($key)
  incr ::next_k($key)
  return $k
}

# Cut a set into runs that fit one row, each with the tie of its own
# inputs, and place the runs nearest the centre.
set made {}
set tie_count 0
set second_sets 0
proc place_set {cluster cells x y} {
  set runs {}
  set run {}
  set width [$::tie getWidth]
  set inputs 0
  set limit [um $::spare_run_um]
  foreach cell $cells {
    lassign $cell name master pins padding
    set cell_width [expr {[$master getWidth] + 2 * $padding * $::site_step}]
    set cell_inputs [llength $pins]
    if {[llength $run] > 0 && ($width + $cell_width > $limit || $inputs + $cell_inputs > $::spare_tie_fanout)} {
      lappend runs $run
      set run {}
      set width [$::tie getWidth]
      set inputs 0
    }
    lappend run $cell
    incr width $cell_width
    incr inputs $cell_inputs
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  foreach run $runs {
    set tie_name [format "spare_%s_tie_%d" $cluster [next_index $cluster tie]]
    set middle [expr {[llength $run] / 2}]
    set run [linsert $run $middle [list $tie_name $::tie {} 0]]
    set width [tcl::mathop::+ {*}[lmap cell $run {expr {[[lindex $cell 1] getWidth] + 2 * [lindex $cell 3] * $::site_step}}]]
    lassign [take_place $width $x $y] left row_y orient
    set net [odb::dbNet_create $::block ${tie_name}_low]
    foreach cell $run {
      lassign $cell name master pins padding
      incr left [expr {$padding * $::site_step}]
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [expr {[$master getWidth] + $padding * $::site_step}]
      if {$master eq $::tie} {
        [$inst findITerm $::tie_output] connect $net
        incr ::tie_count
      } elseif {[$inst findITerm CLK] ne "NULL" && "CLK" ni $pins} {
        [$inst findITerm CLK] connect $::clock_net
      }
      foreach pin $pins {
        [$inst findITerm $pin] connect $net
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend ::made $inst
    }
    $net setDoNotTouch 1
  }
}

proc spare_cells {cluster kinds} {
  set cells {}
  foreach {function master_name count} $kinds {
    set master [find_master $master_name]
    set clocked [expr {$function in {dff icg}}]
    set padding [expr {[dict exists $::spare_padding_sites $function] ? [dict get $::spare_padding_sites $function] : 0}]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list [format "spare_%s_%s_%d" $cluster $function [next_index $cluster $function]] \
        $master [tied_inputs $master $clocked] $padding]
    }
  }
  return $cells
}

# Place a cluster, with a second set of logic where the logic is dense,
# and return the cells of its first set, which holds every function.
set cluster_count 0
proc add_cluster {x y} {
  set cluster [format "c%02d" $::cluster_count]
  set first [llength $::made]
  set slices [beside_slices $x $y]
  set cells [spare_cells $cluster [concat $::spare_functions [list dff $::spare_flop_master 1]]]
  if {$::cluster_count % $::spare_gate_every == 0 || $slices} {
    lappend cells {*}[spare_cells $cluster [list icg $::spare_gate_master 1]]
  }
  place_set $cluster $cells $x $y
  set first_set [lrange $::made $first end]
  set window [window_of $x $y]
  set share 0.0
  if {[dict exists $::row_area $window] && [dict get $::row_area $window] > 0} {
    set share [expr {[dict get $::cell_area $window] / [dict get $::row_area $window]}]
  }
  if {$share >= $::spare_dense_share || $slices} {
    place_set $cluster [spare_cells $cluster $::spare_functions] $x $y
    incr ::second_sets
  }
  puts [format "spares: cluster %s at (%.2f, %.2f), window %s filled %.2f%s%s" $cluster [dbu_to_um $x] [dbu_to_um $y] \
    $window $share [expr {$slices ? ", beside the slices" : ""}] \
    [expr {$share >= $::spare_dense_share || $slices ? ", second set" : ""}]]
  incr ::cluster_count
  return $first_set
}

# Bound the reach of a cluster from a point by the farthest corner of the
# box around its cells' centres: every function lies inside that box.
proc centre_box {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# place the clusters of the lattice
set boxes {}
foreach centre $centres {
  lassign $centre i j x y
  lappend boxes [centre_box [add_cluster $x $y]]
}

# sample the placeable points, on every fourth row and at most 1 um apart
set points {}
set step [um 1.0]
dict for {index spans} $segments {
  if {$index % 4 != 0} {
    continue
  }
  set y [expr {[$core yMin] + ($index + 0.5) * $row_step}]
  set pieces {}
  foreach span $spans {
    lassign $span left right
    set cut [list [list $left $right]]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set next {}
      foreach piece $cut {
        lassign $piece from to
        if {[$box xMax] <= $from || [$box xMin] >= $to} {
          lappend next $piece
          continue
        }
        if {[$box xMin] > $from} {
          lappend next [list $from [$box xMin]]
        }
        if {[$box xMax] < $to} {
          lappend next [list [$box xMax] $to]
        }
      }
      set cut $next
    }
    lappend pieces {*}$cut
  }
  foreach piece $pieces {
    lassign $piece from to
    set count [expr {max(1, int(ceil(double($to - $from) / $step)))}]
    for {set k 0} {$k <= $count} {incr k} {
      lappend points [list [expr {$from + ($to - $from) * double($k) / $count}] $y]
    }
  }
}

proc box_reach {x y box} {
  lassign $box left bottom right top
  return [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
}

# Where a macro or the keep-out pushed clusters off their centres, a point
# can lie beyond the aim: add a cluster at the worst point until none does.
set nearest {}
foreach point $points {
  lassign $point x y
  set best 1e18
  foreach box $boxes {
    set best [expr {min($best, [box_reach $x $y $box])}]
  }
  lappend nearest $best
}
set aim [um $spare_reach_um]
set fills 0
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $aim} {
    break
  }
  lassign [lindex $points [lsearch -exact $nearest $worst]] x y
  puts [format "spares: (%.2f, %.2f) lies %.2f um from the nearest cluster" [dbu_to_um $x] [dbu_to_um $y] [dbu_to_um $worst]]
  set box [centre_box [add_cluster [expr {round($x)}] [expr {round($y)}]]]
  set nearest [lmap point $points reach $nearest {
    expr {min($reach, [box_reach [lindex $point 0] [lindex $point 1] $box])}
  }]
  incr fills
}
puts [format "spares: every sampled point within %.2f um of a whole cluster, %d clusters added beside macros and the keep-out" \
  [dbu_to_um [tcl::mathfunc::max {*}$nearest]] $fills]
global_connect

# report
set spare_area 0.0
set flops 0
set gates 0
foreach inst $made {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master getName] eq $spare_flop_master} {
    incr flops
  } elseif {[$master getName] eq $spare_gate_master} {
    incr gates
  }
}
puts [format "spares: %d cells in %d clusters, %.1f um2, %.2f%% of the %.1f um2 of standard cells, %d with a second set, %d ties, %d flip-flops, %d clock gates, lattice %d by %d at %.2f x %.2f um" \
  [llength $made] $cluster_count $spare_area [expr {100.0 * $spare_area / $standard_area}] $standard_area $second_sets \
  $tie_count $flops $gates $columns $lattice_rows [dbu_to_um $pitch_x] [dbu_to_um $pitch_y]]

save_stage 7_spares
