# Kolkwitzia-PSE placement checks

source [file join [file dirname [info script]] common.tcl]

# Check the placed stage, or a DEF that make names in its place.
if {[info exists ::env(PNR_CHECK_DEF)] && $::env(PNR_CHECK_DEF) ne ""} {
  set checked $::env(PNR_CHECK_DEF)
  foreach lef [tech_lefs] {
    read_lef $lef
  }
  read_slow_libraries
  read_def $checked
} else {
  set checked [stage_file 8_detail odb]
  open_stage 8_detail
}
set block [ord::get_db_block]
puts "checking $checked"

set items {}
set failed {}
proc item {name passed detail} {
  set line "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  puts $line
  lappend ::items $line
  if {!$passed} {
    lappend ::failed $name
  }
}

proc first_lines {lines count} {
  set shown [lrange $lines 0 [expr {$count - 1}]]
  if {[llength $lines] > $count} {
    lappend shown "and [expr {[llength $lines] - $count}] more"
  }
  return [join $shown "; "]
}

# check the names in the constraints
set unmatched [read_sdc_unmatched $sdc_func]
item sdc_objects [expr {[llength $unmatched] == 0}] \
  [expr {[llength $unmatched] == 0 ? "every object that $sdc_func names exists" :
    "[llength $unmatched] warnings: [first_lines $unmatched 2]"}]

# Run the timer's setup checks and sort its warnings into unconstrained
# endpoints and the rest (unclocked registers, ports without delays, loops).
set setup_log $run_dir/reports/check_place_setup.log
log_begin $setup_log
check_setup -verbose
log_end
set unconstrained 0
set unconstrained_names {}
set setup_warnings {}
set file [open $setup_log]
set current ""
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> count what]} {
    set current $what
    if {[string match "unconstrained endpoint*" $what]} {
      set current unconstrained
      incr unconstrained $count
    } else {
      lappend setup_warnings "$count $what"
    }
  } elseif {$current eq "unconstrained" && [regexp {^\s+(\S+)} $line -> name]} {
    lappend unconstrained_names $name
  }
}
close $file
item unconstrained_endpoints [expr {$unconstrained == 0}] \
  [expr {$unconstrained == 0 ? "none under $sdc_func" :
    "$unconstrained under $sdc_func: [first_lines $unconstrained_names 5]"}]
item timing_setup [expr {[llength $setup_warnings] == 0}] \
  [expr {[llength $setup_warnings] == 0 ? "no unclocked register, port without delay, loop or clock clash" :
    [first_lines $setup_warnings 4]}]

# check legality
set placement_log $run_dir/reports/check_place_placement.log
log_begin $placement_log
set illegal [catch {check_placement -verbose} message]
log_end
set placement_faults {}
set file [open $placement_log]
while {[gets $file line] >= 0} {
  if {[regexp {^\[WARNING DPL-\d+\] (.*)$} $line -> fault]} {
    lappend placement_faults $fault
  }
}
close $file
item placement [expr {!$illegal}] \
  [expr {!$illegal ? "check_placement clean" : [llength $placement_faults] > 0 ? [first_lines $placement_faults 3] : $message}]

# Check that every macro is fixed inside the core, on the manufacturing grid,
# and clear of the other macros, the keep-out and the standard cells.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
lassign [keepout_box] keepout_left keepout_bottom keepout_right keepout_top
proc boxes_overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
    [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [inst_box $inst]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  lassign $box left bottom right top
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
    lappend macro_faults "$name leaves the core"
  }
  if {$grid > 0 && ($left % $grid != 0 || $bottom % $grid != 0)} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  if {[boxes_overlap $box [list $keepout_left $keepout_bottom $keepout_right $keepout_top]]} {
    lappend macro_faults "$name reaches into the keep-out"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] < 0 &&
        [boxes_overlap [inst_box $first] [inst_box $second]]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
set covered 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [inst_box $inst]
  foreach macro $macros {
    if {[boxes_overlap $box [inst_box $macro]]} {
      incr covered
      if {$covered == 1} {
        lappend macro_faults "[$inst getName] lies on [$macro getName]"
      }
    }
  }
}
if {$covered > 1} {
  lappend macro_faults "[expr {$covered - 1}] more cells on macros"
}
item macros [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
  [expr {[llength $macros] == 0 ? "no macro found" : [llength $macro_faults] == 0 ?
    "[llength $macros] macros fixed in the core, on grid, clear of each other, the keep-out and the cells" :
    [first_lines $macro_faults 3]}]

# check the supply nets of every pin
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item supply_pins [expr {[llength $open_supplies] == 0}] \
  [expr {[llength $open_supplies] == 0 ? "every supply pin on a net of its kind" :
    "[llength $open_supplies] supply pins open: [first_lines $open_supplies 3]"}]

# check that both grids reach every supply pin
set grid_faults {}
foreach net {VDD VSS} {
  set grid_log $run_dir/reports/check_place_$net.log
  log_begin $grid_log
  set cut [catch {check_power_grid -net $net} message]
  log_end
  if {!$cut} {
    continue
  }
  set open_pins {}
  set file [open $grid_log]
  while {[gets $file line] >= 0} {
    if {[regexp {Unconnected instance (\S+)} $line -> pin]} {
      lappend open_pins $pin
    }
  }
  close $file
  if {[llength $open_pins] > 0} {
    lappend grid_faults "$net misses [llength $open_pins] supply pins, such as [lindex $open_pins 0]"
  } else {
    lappend grid_faults "$net: $message"
  }
}
item power_grid [expr {[llength $grid_faults] == 0}] \
  [expr {[llength $grid_faults] == 0 ? "VDD and VSS connected to every supply pin" : [join $grid_faults "; "]}]

# check the flavour of flip-flops, latches and clock gates
set sequential 0
set off_flavour {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  incr sequential
  if {![regexp $sequential_flavour_pattern [$master getName]]} {
    lappend off_flavour "[$inst getName] ([$master getName])"
  }
}
item sequential_vt [expr {$sequential > 0 && [llength $off_flavour] == 0}] \
  [expr {$sequential == 0 ? "no sequential cell found" : [llength $off_flavour] == 0 ?
    "all $sequential flip-flops, latches and clock gates match $sequential_flavour_pattern" :
    "[llength $off_flavour] of $sequential do not: [first_lines $off_flavour 3]"}]

if {[llength $failed] > 0} {
  puts "placement check failed: [join $failed]"
  exit 1
}
set report [open $run_dir/reports/check_place.txt w]
puts $report "checked $checked"
puts $report [join $items "\n"]
close $report
puts "placement check passed"
