# Kolkwitzia-PSE hold ends by class
#
# Lists every end whose hold slack at a corner is under the repair's margin,
# as the repair after the clock tree sees it, and puts it in one class:
#   port       the path starts at an input port or ends at an output port
#   crossing   launch and capture registers are on different clocks
#   scan       the end is a scan flop's scan input (a shift hop)
#   functional every other end
# For each end it also gives the launch and capture clock arrivals, so that
# a shift hop that misses hold by clock skew shows as such. The stage and
# its wires are chosen as for the clock report: HOLD_STAGE (9_cts) and
# HOLD_WIRES (placement, global_routing, or a SPEF file).

source [file join [file dirname [info script]] route_common.tcl]

set stage 9_cts
if {[info exists ::env(HOLD_STAGE)]} {
  set stage $::env(HOLD_STAGE)
}
set wires placement
if {[info exists ::env(HOLD_WIRES)]} {
  set wires $::env(HOLD_WIRES)
}
set margin $hold_margin
if {[info exists ::env(HOLD_MARGIN)]} {
  set margin $::env(HOLD_MARGIN)
}
puts "hold report: $stage, wires from $wires, margin $margin ps"
open_corner_stage $stage
set block [ord::get_db_block]

if {$wires in {placement global_routing}} {
  read_tree_constraints -$wires
} else {
  set_route_parasitics
  foreach corner $corners {
    read_spef -corner $corner $wires
  }
  set ::clock_tree_built 1
  read_sdc $sdc_layout
  set_propagated_clock [all_clocks]
}
run_hook timing

# register -> its clock, and its clock pin
set register_clock [dict create]
set register_pin [dict create]
foreach clock_name {clk reg_clk} {
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    dict set register_clock $cell $clock_name
    dict set register_pin $cell $pin
  }
}

# Early arrival of the rising clock edge at a register's clock pin.
proc clock_arrival {cell corner} {
  set clock [dict get $::register_clock $cell]
  with_output_to_variable text {report_arrival -scene $corner -digits 2 [dict get $::register_pin $cell]}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $early
  }
  return ""
}

proc cell_of {name} {
  if {[string first / $name] < 0} {
    return ""
  }
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

set details [open $run_dir/reports/hold_$stage.tsv w]
puts $details "corner\tclass\tslack_ps\tstartpoint\tendpoint\tlaunch_clock_ps\tcapture_clock_ps"
set summary [open $run_dir/reports/hold_$stage.txt w]
set header [format "%-6s %-10s %7s %7s %9s" corner class ends missed worst_ps]
puts $header
puts $summary "hold ends under a margin of $margin ps at $stage, wires from $wires"
puts $summary $header
foreach corner $corners {
  set counts [dict create port {0 0 1e9} crossing {0 0 1e9} scan {0 0 1e9} functional {0 0 1e9}]
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_cell [cell_of $start]
    set end_cell [cell_of $end]
    set launch ""
    set capture ""
    if {$start_cell eq "" || $end_cell eq "" || ![dict exists $register_clock $end_cell]} {
      set class port
      if {$end_cell ne "" && [dict exists $register_clock $end_cell]} {
        set capture [clock_arrival $end_cell $corner]
      }
    } elseif {![dict exists $register_clock $start_cell]} {
      set class functional
    } elseif {[dict get $register_clock $start_cell] ne [dict get $register_clock $end_cell]} {
      set class crossing
    } else {
      set class [expr {[string match */SI $end] ? "scan" : "functional"}]
      set launch [clock_arrival $start_cell $corner]
      set capture [clock_arrival $end_cell $corner]
    }
    lassign [dict get $counts $class] ends missed worst
    incr ends
    if {$slack < 0} {
      incr missed
    }
    dict set counts $class [list $ends $missed [expr {min($worst, $slack)}]]
    puts $details [format "%s\t%s\t%.2f\t%s\t%s\t%s\t%s" $corner $class $slack $start $end $launch $capture]
  }
  dict for {class figures} $counts {
    lassign $figures ends missed worst
    set line [format "%-6s %-10s %7d %7d %9s" $corner $class $ends $missed \
      [expr {$ends ? [format %.1f $worst] : "-"}]]
    puts $line
    puts $summary $line
  }
}
close $details

# Put each hold buffer that the repairs placed (by its name) in the class
# of the ends that it pads: a port if a port lies behind it through buffers,
# else by the pins that it reaches through other hold buffers.
proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc buffer_class {inst} {
  set net [buffer_input_net $inst]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]]} {
      break
    }
    set net [buffer_input_net $driver_inst]
  }
  set front [list $inst]
  set class functional
  while {[llength $front] > 0} {
    set next {}
    foreach buffer $front {
      foreach output [$buffer getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
          return port
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          if {[string match hold* [[$load getInst] getName]]} {
            lappend next [$load getInst]
          } elseif {[[$load getMTerm] getName] eq "SI"} {
            set class scan
          }
        }
      }
    }
    set front $next
  }
  return $class
}

set buffers [dict create port 0 scan 0 functional 0]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr buffers [buffer_class $inst]
  }
}
set total [tcl::mathop::+ {*}[dict values $buffers]]
puts "hold report: $total hold buffers in $stage ([join [lmap {class count} $buffers {format "%s %d" $class $count}] {, }])"
puts $summary "hold buffers $total"
dict for {class count} $buffers {
  puts $summary "hold buffers $class $count"
}
close $summary
puts "hold report: written to $run_dir/reports/hold_$stage.txt and .tsv"
