# Kolkwitzia-PSE clock tree and routing common steps

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source_grade_settings
set_thread_count $route_threads

# Slow and fast Liberty, each in a corner of its own. The SRAMs have only
# the one view, which serves both.
proc read_corner_libraries {names} {
  define_corners {*}$names
  set lib $::platform_dir/lib/NLDM
  foreach corner $names {
    set tag [dict get $::corner_libraries $corner]
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach master [list $::stats_master $::queue_master $::record_master] {
      read_liberty -corner $corner $lib/$master.lib
    }
  }
}

proc open_corner_stage {name {names {}}} {
  if {$names eq ""} {
    set names $::corners
  }
  read_corner_libraries $names
  read_db [stage_file $name odb]
}

# Wire estimates: the platform's layer values, with clock wires priced on
# M5 in place of the platform's 51 ohm/um, which is three times M5's.
proc set_route_parasitics {} {
  set_layer_parasitics
  set_wire_rc -clock -layer $::clock_estimate_layer
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top \
    -clock $::clock_layer_bottom-$::signal_layer_top
}

# The layout constraints behind the tree, with scan_en free, so that the
# repairs size its tree and time it. Port budgets count from the mean
# register arrival, which the constraints measure as they are read, so the
# wires are estimated first.
proc read_tree_constraints {estimate} {
  set_route_parasitics
  estimate_parasitics $estimate
  set ::clock_tree_built 1
  read_sdc $::sdc_layout
  set_propagated_clock [all_clocks]
  estimate_parasitics $estimate
}

# Pad hold with the delay cells, each kept a site clear on both sides: packed
# into the SATD adder columns they closed 2 gcell edges of M2 there.
proc repair_hold {} {
  set_placement_padding -masters [get_lib_cells $::hold_cells] -left $::hold_cell_padding -right $::hold_cell_padding
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
  set_dont_use [get_lib_cells $::hold_cells]
}

# Extract a routed DEF in OpenROAD, in a session of its own, and read the
# SPEF at every corner. Nets that a later repair adds or reroutes are
# estimated until the next extraction.
set extraction_script [file normalize [file join [file dirname [info script]] extract.tcl]]
proc extract_routed {def spef {names {}}} {
  set openroad openroad
  if {[info exists ::env(OPENROAD)] && $::env(OPENROAD) ne ""} {
    set openroad $::env(OPENROAD)
  }
  set log [file rootname $spef]_extract.log
  file delete $spef
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $openroad -no_splash -no_init -threads $::route_threads \
      -exit $::extraction_script >& $log} message] || ![file exists $spef]} {
    error "extraction: $def gave no SPEF, see $log"
  }
  puts "extraction: $spef from $def in OpenROAD"
  read_routed_wires $spef $names
}

# a session that holds one corner names it
proc read_routed_wires {spef {names {}}} {
  if {$names eq ""} {
    set names $::corners
  }
  foreach corner $names {
    read_spef -corner $corner $spef
  }
}

proc report_stage_timing {} {
  foreach corner $::corners {
    puts "slack $corner setup [format %.1f [sta::worst_slack -max -scene $corner]]\
      hold [format %.1f [sta::worst_slack -min -scene $corner]]\
      tns [format %.1f [sta::total_negative_slack -max -scene $corner]]"
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
}

proc count_instances {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Overflow from the last congestion table of a global route's log; -1 if
# the log has none.
proc route_overflow {log} {
  set overflow -1
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  close $file
  return $overflow
}

# Whether the last overflow of a global route's log lies only over the cut
# capacity, with real tracks still free on every edge (1), or not (0).
proc route_overflow_has_tracks {log} {
  set free 0
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp {exceed the adjusted capacity} $line]} {
      set free [regexp {all have free tracks} $line]
    }
  }
  close $file
  return $free
}
