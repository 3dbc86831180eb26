# Kolkwitzia-PSE parent-level common steps

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/route_settings.tcl
set_thread_count $thread_count

# Make passes the views under test, the flat layout they came from, the work
# folder and the parent constraints of the grade.
set views_dir build/pnr/views
if {[info exists ::env(PNR_VIEWS)]} {
  set views_dir $::env(PNR_VIEWS)
}
set final_dir build/pnr
if {[info exists ::env(PNR_FINAL)]} {
  set final_dir $::env(PNR_FINAL)
}
set parent_dir $::env(PARENT_DIR)
set parent_lef $views_dir/kpse.lef
if {[info exists ::env(PARENT_LEF)]} {
  set parent_lef $::env(PARENT_LEF)
}
set parent_netlist $parent_dir/kpse_parent.v
set parent_sdc $flow_dir/parent/kpse_parent.sdc
if {[info exists ::env(PARENT_SDC)]} {
  set parent_sdc $::env(PARENT_SDC)
}
set sdc_views constraints/kpse_views.sdc
if {[info exists ::env(PNR_SDC_VIEWS)]} {
  set sdc_views $::env(PNR_SDC_VIEWS)
}
set parent_pad {1.6 21.6 10.8}
set setup_uncertainty 30
set hold_uncertainty 10

proc read_parent_libraries {corner} {
  set lib $::platform_dir/lib/NLDM
  set tag [dict get $::corner_libraries $corner]
  read_liberty $lib/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
  read_liberty $lib/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_LVT_${tag}_nldm_211120.lib.gz
  read_liberty $::views_dir/kpse_$corner.lib
}

proc read_parent_design {} {
  set lef $::platform_dir/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::parent_lef
  read_verilog $::parent_netlist
  link_design kpse_parent
}

# The block's keep-out in the coordinates of the design that holds it: the
# square that the block's own floorplan derives, a fifth of the core's short
# side on whole rows, out to the die corner.
# Take the keep-out from the views' outline file, in the block's own
# coordinates, since the abstract does not carry it.
proc block_keepout {inst} {
  set file [open $::views_dir/outline.txt]
  set box {}
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "keepout"} {
      set box [lrange $line 1 4]
    }
  }
  close $file
  if {[llength $box] != 4} {
    error "parent: no keep-out in $::views_dir/outline.txt"
  }
  lassign [$inst getOrigin] x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  lassign $box left bottom right top
  return [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
}

proc port_clock {name} {
  if {[regexp {^reg_|^scan_(in|out)\[8\]$} $name]} {
    return reg_clk
  }
  return clk
}

proc port_group {name} {
  regexp {^([a-z]+)_} $name -> prefix
  if {$prefix eq "rst"} {
    return rst_n
  }
  return $prefix
}

# Write a line for each data port of the block, through its pin in the
# current design (the port itself, or the pin of the instance). An input
# gives the setup and hold it needs against the clock edge at the block's
# clock pin, from the required times at the pin; an output gives its late
# and early clock-to-output delay, the arrival at the pin. Both count from
# the clock's arrival at the block's clock pin. That arrival has an early
# and a late value wherever the parent's own clock path is derated, so each
# figure takes the one its check uses: the early edge captures for setup and
# launches early outputs, the late edge captures for hold and launches late
# outputs. The period is that of the clock as the constraints just read
# define it, so the figures hold for either grade. "-" stands for a port
# that no path of the mode reaches.
proc write_port_figures {path prefix ports} {
  set file [open $path w]
  puts $file "# port group direction clock setup_or_late hold_or_early"
  foreach name $ports {
    set pin [get_pins -quiet $prefix$name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set clock [port_clock $name]
    set period [get_property [get_clocks $clock] period]
    set clock_pin [get_pins -quiet $prefix$clock]
    if {$clock_pin eq ""} {
      set clock_pin [get_ports $clock]
    }
    set late_edge [get_property $clock_pin arrival_max_rise]
    set early_edge [get_property $clock_pin arrival_min_rise]
    set direction [get_property [get_ports -quiet $name] direction]
    if {$prefix ne ""} {
      set direction [get_property $pin direction]
    }
    set late "-"
    set early "-"
    if {$direction eq "input"} {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        if {$slack ne "" && $slack < 1e29} {
          set need [expr {$period + $early_edge - $::setup_uncertainty - ([get_property $pin arrival_max_$edge] + $slack)}]
          if {$late eq "-" || $need > $late} {
            set late $need
          }
        }
        set slack [get_property $pin slack_min_$edge]
        if {$slack ne "" && $slack < 1e29} {
          set need [expr {[get_property $pin arrival_min_$edge] - $slack - $late_edge - $::hold_uncertainty}]
          if {$early eq "-" || $need > $early} {
            set early $need
          }
        }
      }
    } else {
      foreach edge {rise fall} {
        set arrival [expr {[get_property $pin arrival_max_$edge] - $late_edge}]
        if {$arrival ne "" && abs($arrival) < 1e29 && ($late eq "-" || $arrival > $late)} {
          set late $arrival
        }
        set arrival [expr {[get_property $pin arrival_min_$edge] - $early_edge}]
        if {$arrival ne "" && abs($arrival) < 1e29 && ($early eq "-" || $arrival < $early)} {
          set early $arrival
        }
      }
    }
    set values [lmap value [list $late $early] {
      expr {$value eq "-" ? "-" : [format %.2f $value]}
    }]
    puts $file [list $name [port_group $name] $direction $clock {*}$values]
  }
  close $file
}

proc data_ports {} {
  set names {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni {clk reg_clk VDD VSS}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
