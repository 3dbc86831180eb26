# Kolkwitzia-PSE placement report

source [file join [file dirname [info script]] common.tcl]
open_stage 8_detail
set block [ord::get_db_block]

read_constraints $sdc_func
set_layer_parasitics
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
run_hook report

# Derate every path for on-chip variation, and the macros further because
# their views are typical only.
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
foreach master [list $stats_master $queue_master $record_master] {
  set_timing_derate -early -cell_delay [expr {1.0 - $macro_derate}] [get_lib_cells */$master]
  set_timing_derate -late -cell_delay [expr {1.0 + $macro_derate}] [get_lib_cells */$master]
}
estimate_parasitics -placement

set timing $run_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Sort the failing endpoints by unit, with the scheduler's accumulators and
# prune unit apart from the rest of it.
set subunits {u_sched.u_accum u_sched.u_prune}
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return ports
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  foreach subunit $::subunits {
    if {[string match $subunit.* $name]} {
      return $subunit
    }
  }
  return [lindex [split $name .] 0]
}
set failing [dict create]
set unit_worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [unit_of [$path_end endpoint]]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $failing $unit]} {
    dict set failing $unit [list 0 0.0 0.0]
    dict set unit_worst $unit $path_end
  }
  lassign [dict get $failing $unit] count worst total
  if {$slack < $worst} {
    dict set unit_worst $unit $path_end
  }
  dict set failing $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
set units [open $run_dir/reports/place_units.txt w]
puts $units [format "%-18s %9s %10s %10s" unit endpoints worst_ps tns_ps]
foreach {unit figures} [lsort -stride 2 -real -index {1 2} $failing] {
  lassign $figures count worst total
  puts $units [format "%-18s %9d %10.1f %10.1f" $unit $count $worst $total]
}
close $units

# Describe a path by its registers and the cells between them. Buffers and
# inverters are counted apart, since repair adds them.
proc describe_path {path_end} {
  set start [$path_end startpoint]
  set end [$path_end endpoint]
  set ends {}
  foreach pin [list $start $end] {
    lappend ends [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
  }
  set cells [dict create]
  foreach pin [[$path_end path] pins] {
    if {$pin eq $start} {
      break
    }
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name ni $ends && ![dict exists $cells $name]} {
        dict set cells $name [get_property $cell ref_name]
      }
    }
  }
  set buffers [llength [lsearch -all -regexp [dict values $cells] {^(BUF|HB|INV|CKINV)}]]
  return [format "%8.1f %5d %6d  %s -> %s" [expr {[$path_end slack] * 1e12}] [dict size $cells] $buffers \
    [get_full_name $start] [get_full_name $end]]
}

# write the ten worst paths and the worst of each unit
set worst [open $run_dir/reports/place_worst_paths.txt w]
set heading [format "%8s %5s %6s  %s" slack_ps cells bufinv "start -> end"]
puts $worst "ten worst paths\n$heading"
set worst_paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $worst_paths 0 9] {
  puts $worst [describe_path $path_end]
}
puts $worst "\nworst path of each unit\n$heading"
foreach unit [dict keys [lsort -stride 2 -real -index {1 1} $failing]] {
  puts $worst "[describe_path [dict get $unit_worst $unit]]  ($unit)"
}
close $worst

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]

# Route a copy globally to see the congestion; nothing is saved.
set congestion $run_dir/reports/place_congestion.rpt
log_begin $congestion
global_route -allow_congestion -verbose
log_end
set overflow -1
set file [open $congestion]
while {[gets $file line] >= 0} {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
close $file

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
}

set summary [open $run_dir/reports/place_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "wns_ps %.1f" [expr {min(0.0, $setup_slack)}]]
puts $summary [format "worst_setup_slack_ps %.1f" $setup_slack]
puts $summary [format "tns_ps %.1f" $setup_tns]
puts $summary [format "worst_hold_slack_ps %.1f" $hold_slack]
puts $summary [format "overflow %d" $overflow]
close $summary
puts "report: [exec cat $run_dir/reports/place_summary.txt]"
