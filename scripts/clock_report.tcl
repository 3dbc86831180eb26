# Kolkwitzia-PSE clock tree report

source [file join [file dirname [info script]] .. flow route_common.tcl]

set stage 10_timing
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set wires placement
if {[info exists ::env(CLOCK_WIRES)]} {
  set wires $::env(CLOCK_WIRES)
}
puts "clock report: $stage, wires from $wires"
open_corner_stage $stage
set block [ord::get_db_block]

# Time the stage on estimated wires, or on a routed stage's SPEF, which
# serves every corner.
if {$wires in {placement global_routing}} {
  read_tree_constraints -$wires
} else {
  set_route_parasitics
  foreach corner $corners {
    read_spef -corner $corner $wires
  }
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}

# Arrival of the rising edge at a pin, midway between early and late.
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}

# find the registers on port paths
set data_inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && $name ni {clk reg_clk} && $name ne $scan_enable_port} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential] eq "1" && [get_property $cell is_macro] ne "1"
      && [get_property $cell is_clock_gate] ne "1" && [get_property $pin is_register_clock] ne "1"} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_register_clock] eq "1"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "clock report: [dict size $port_registers] registers on port paths"

# measure each clock at each corner
set failures {}
set summary [open $run_dir/reports/clock_$stage.txt w]
set header [format "%-8s %-5s %7s %8s %8s %8s %7s %5s %8s %8s %6s %9s" \
  clock corner sinks min_ps mean_ps max_ps skew_ps srams sram_min sram_max ports port_off]
puts $header
puts $summary $header
foreach clock_name {clk reg_clk} {
  set clock [get_clocks $clock_name]
  set pins {}
  set srams {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] eq "1" || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
        || [string match spare_* [get_full_name $cell]]} {
      continue
    }
    lappend pins $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin_name $sram_clock_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend srams [get_pins "[$inst getName]/$pin_name"]
        }
      }
    }
  }

  # A clock without a tree reaches its registers straight from the port.
  set untreed 0
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      incr untreed
    }
  }
  if {$untreed > 0 || [llength $pins] == 0} {
    lappend failures "$clock_name has no tree: $untreed of [llength $pins] registers hang on the port"
  }

  foreach corner $corners {
    set times {}
    set port_times {}
    foreach pin $pins {
      set time [arrival $pin $clock_name $corner]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      set cell_name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $port_registers $cell_name]} {
        lappend port_times [list $cell_name $time]
      }
    }
    lassign [statistics $times] count low mean high
    set sram_times {}
    foreach pin $srams {
      set time [arrival $pin $clock_name $corner]
      if {$time ne ""} {
        lappend sram_times $time
      }
    }
    lassign [statistics $sram_times] sram_count sram_low sram_mean sram_high
    set worst_off 0.0
    set worst_name ""
    foreach entry $port_times {
      lassign $entry cell_name time
      set off [expr {$time - $mean}]
      if {abs($off) > abs($worst_off)} {
        set worst_off $off
        set worst_name $cell_name
      }
    }
    set line [format "%-8s %-5s %7d %8.1f %8.1f %8.1f %7.1f %5d %8.1f %8.1f %6d %+9.1f" \
      $clock_name $corner $count $low $mean $high [expr {$high - $low}] \
      $sram_count [expr {$sram_count ? $sram_low - $mean : 0}] [expr {$sram_count ? $sram_high - $mean : 0}] \
      [llength $port_times] $worst_off]
    puts $line
    puts $summary $line
    if {abs($worst_off) > $port_register_window} {
      lappend failures [format "%s at %s: port register %s lies %+.1f ps from the mean" \
        $clock_name $corner $worst_name $worst_off]
    }
  }
}
close $summary
puts "clock report: SRAM columns are offsets from the register mean; port_off is the port register farthest from it"

foreach failure $failures {
  puts "clock report: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock report: passed, every port register within $port_register_window ps of the mean at $corners"
