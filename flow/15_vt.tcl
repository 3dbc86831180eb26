# Kolkwitzia-PSE threshold recovery on the routed database

source [file join [file dirname [info script]] route_common.tcl]
set started [clock milliseconds]

proc is_physical {master} {
  foreach pattern $::physical_only_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# logic cells whose master ends in the suffix
proc count_logic_cells {suffix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *$suffix $master] && ![is_physical $master]} {
      incr count
    }
  }
  return $count
}

# Worst setup slack of the paths through a cell, at its outputs; an output
# that no path reaches counts as unconstrained.
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  run_hook final
}

proc slack_figures {} {
  return [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
}

if {[llength $vt_swap_pairs] % 2} {
  error "vt: vt_swap_pairs must list suffixes in pairs, not $vt_swap_pairs"
}
set summary [dict create]
foreach {from to} $vt_swap_pairs {
  dict set summary cells_[string trim $from _]_before 0
}

if {[llength $vt_swap_pairs] == 0} {
  # pass the database on where the grade swaps nothing
  read_db [stage_file 15_eco odb]
  puts "vt: no threshold swap in this grade's settings, database passed on"
  set swapped {}
  save_stage 15_vt
  file copy -force $run_dir/15_eco.spef $run_dir/15_vt.spef
} else {
  open_corner_stage 15_eco

  # time the extracted wires under the layout constraints, as the repairs do
  set_route_parasitics
  read_routed_wires $run_dir/15_eco.spef
  read_mode_constraints $sdc_layout
  lassign [slack_figures] setup_before hold_before
  set slew_before [sta::max_slew_check_slack_limit]
  set load_before [sta::max_capacitance_check_slack_limit]
  puts [format "vt: before the swap, setup %.1f ps at the slow corner, hold %.1f ps at the fast one" \
    $setup_before $hold_before]

  # A swap may leave no path under the stage's setup margin, and no pin
  # nearer its slew or load limit than the ECO stage keeps in hand. Where
  # the layout already reads worse, it may get no worse.
  set setup_floor [expr {min($vt_swap_margin, [sta::worst_slack -max])}]
  set slew_floor [expr {min($slew_before, $eco_slew_margin / 100.0)}]
  set load_floor [expr {min($load_before, $eco_slew_margin / 100.0)}]

  # collect the cells with a slower twin, most slack first
  set candidates {}
  set kept [dict create fixed 0 dont_touch 0 no_twin 0 below_margin 0]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[is_physical $master]} {
      continue
    }
    foreach {from to} $vt_swap_pairs {
      if {![string match *$from $master]} {
        continue
      }
      dict incr summary cells_[string trim $from _]_before
      set twin [string range $master 0 end-[string length $from]]$to
      set inst [sta::sta_to_db_inst $cell]
      set slack [cell_slack $cell]
      if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        dict incr kept fixed
      } elseif {[$inst isDoNotTouch]} {
        dict incr kept dont_touch
      } elseif {[llength [get_lib_cells -quiet $twin]] == 0} {
        dict incr kept no_twin
      } elseif {$slack < $vt_swap_margin} {
        dict incr kept below_margin
      } else {
        lappend candidates [list $cell $slack $master $twin]
      }
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  puts "vt: [llength $candidates] cells to try, [tcl::mathop::+ {*}[dict values $kept]] kept ($kept)"

  # Swap one cell at a time and let the timer update incrementally. The
  # twins share every pin and obstruction shape bar the implant, so the
  # extracted wires stay exact.
  set undone [dict create cell_slack 0 design_slack 0 slew 0 load 0]
  set swapped {}
  foreach candidate $candidates {
    lassign $candidate cell slack master twin
    if {![replace_cell $cell $twin]} {
      error "vt: [get_full_name $cell] could not take $twin"
    }
    set after [cell_slack $cell]
    set reason ""
    if {$after < $vt_swap_margin} {
      set reason cell_slack
    } elseif {[sta::worst_slack -max] < $setup_floor} {
      set reason design_slack
    } elseif {[sta::max_slew_check_slack_limit] < $slew_floor} {
      set reason slew
    } elseif {[sta::max_capacitance_check_slack_limit] < $load_floor} {
      set reason load
    }
    if {$reason eq ""} {
      lappend swapped [list $cell $master $twin $slack $after]
    } else {
      replace_cell $cell $master
      dict incr undone $reason
    }
  }
  lassign [slack_figures] setup_layout hold_layout
  puts [format "vt: %d swapped, %d undone (%s); layout constraints setup %.1f ps, hold %.1f ps" \
    [llength $swapped] [tcl::mathop::+ {*}[dict values $undone]] $undone $setup_layout $hold_layout]

  # Judge the result under the functional constraints too, as sign-off
  # does. Undo the swaps on any path left under the floor.
  read_mode_constraints $sdc_func
  set undone_functional 0
  if {[sta::worst_slack -max] < $setup_floor} {
    set still {}
    foreach entry $swapped {
      lassign $entry cell master
      if {[cell_slack $cell] < $setup_floor} {
        replace_cell $cell $master
        incr undone_functional
      } else {
        lappend still $entry
      }
    }
    set swapped $still
    puts "vt: $undone_functional swaps undone on functional paths under [format %.1f $setup_floor] ps"
  }
  lassign [slack_figures] setup_after hold_after
  if {$setup_after < $setup_floor} {
    error [format "vt: functional setup %.1f ps stays under %.1f ps after the swaps were undone" \
      $setup_after $setup_floor]
  }
  dict set summary setup_slow_layout_before_ps [format %.1f $setup_before]
  dict set summary setup_slow_layout_after_ps [format %.1f $setup_layout]
  dict set summary setup_slow_functional_after_ps [format %.1f $setup_after]
  dict set summary hold_fast_layout_before_ps [format %.1f $hold_before]
  dict set summary hold_fast_layout_after_ps [format %.1f $hold_layout]
  dict set summary hold_fast_functional_after_ps [format %.1f $hold_after]
  dict set summary undone_functional $undone_functional
  dict for {key value} $kept {
    dict set summary kept_$key $value
  }
  dict for {key value} $undone {
    dict set summary undone_$key $value
  }

  # Extract the saved DEF afresh and time it there. The wires are those of
  # 15_eco, so only the masters named in the SPEF change.
  save_stage 15_vt
  extract_routed $run_dir/15_vt.def $run_dir/15_vt.spef
  lassign [slack_figures] setup_extracted hold_extracted
  dict set summary setup_slow_functional_extracted_ps [format %.1f $setup_extracted]
  dict set summary hold_fast_functional_extracted_ps [format %.1f $hold_extracted]
  report_stage_timing
  if {$setup_extracted < $setup_floor} {
    error [format "vt: functional setup %.1f ps on the new extraction is under %.1f ps" $setup_extracted $setup_floor]
  }
}

# summary and list of swapped cells
foreach {from to} $vt_swap_pairs {
  dict set summary cells_[string trim $from _]_after [count_logic_cells $from]
}
dict set summary swapped [llength $swapped]
dict set summary seconds [expr {([clock milliseconds] - $started) / 1000}]
set file [open $run_dir/reports/vt_summary.txt w]
dict for {key value} $summary {
  puts $file "$key $value"
}
close $file
set file [open $run_dir/reports/vt_swapped.tsv w]
puts $file "instance\tfrom\tto\tslack_before_ps\tslack_after_ps"
foreach entry $swapped {
  lassign $entry cell master twin slack after
  set slacks [lmap value [list $slack $after] {expr {$value < 1e29 ? [format %.1f $value] : "none"}}]
  puts $file [join [list [get_full_name $cell] $master $twin {*}$slacks] \t]
}
close $file
puts "vt: [string map {\n { }} [exec cat $run_dir/reports/vt_summary.txt]]"
