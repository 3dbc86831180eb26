# Kolkwitzia-PSE clock trees

source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 8_detail
set block [ord::get_db_block]

read_sdc $sdc_layout
set_route_parasitics
set_dont_use $repair_dont_use
run_hook cts

# Put a buffer between every data port and its logic, as sign-off asks.
# With the direction flags the ports whose outside the constraints give
# are buffered too; the clock ports are left out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Take the SRAM clock pins off the clock before the tree is built. Left on,
# the tree builder gives them a macro tree of their own, balanced apart
# from the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in $sram_clock_pins} {
      dict lappend sram_clocks [$inst getName] [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "tree: [dict size $sram_clocks] SRAMs taken off the clock"

# Take the spare flip-flops and clock gates off the clock as well. Left on,
# the lone sinks that the spare lattice scatters over the core made the
# tree builder cluster its leaves smaller: clk took 1,110 buffers with them
# and 812 without.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    error "tree: spare [$inst getName] is not on the clock port clk"
  }
  lappend spare_clocks $iterm
  $iterm disconnect
}
puts "tree: [llength $spare_clocks] spare flip-flops and clock gates taken off the clock"

# build both trees in LVT, with the skew bounded
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options

# Find the clock port behind a leaf net, if every driver from it back to
# the port is a buffer or an inverter of the tree; a gated leaf gives none.
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# Collect the register clock pins on ungated leaves, with their clock port.
set roots {}
set leaf_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [ungated_root $net]
  }
  if {[dict get $roots $name] ne ""} {
    lappend leaf_pins [list $clock_pin $net [dict get $roots $name]]
  }
}

# Hang each SRAM clock pin on the register tree: a buffer of its own beside
# the pin, fed from a net some levels above the nearest register's leaf. A
# pin's 25 fF would slow the leaf itself, and the register file's two pins
# on one buffer came 31 ps after the register mean at the slow corner. The
# SRAM inputs need about 53 ps of hold, against 190 ps of clock to output,
# so the SRAMs are clocked ahead of their registers: hung at the leaf's
# depth they came 6 to 12 ps after the mean at the fast corner, and their
# 332 inputs missed hold by 58 to 65 ps.
set index 0
dict for {inst_name pins} $sram_clocks {
  foreach pin $pins {
    lassign $pin iterm port
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e18
    foreach leaf $leaf_pins {
      lassign $leaf clock_pin net root
      if {$root ne $port} {
        continue
      }
      lassign [$clock_pin getAvgXY] found register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq ""} {
      error "tree: no ungated register leaf for $inst_name"
    }
    set parent $best
    for {set level 0} {$level <= $sram_clock_levels_up} {incr level} {
      set driver [[$parent getFirstOutput] getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set above [[$driver findITerm A] getNet]
      if {[llength [$above getBTerms]] > 0} {
        break
      }
      set parent $above
    }
    set pin_name [[$iterm getMTerm] getName]
    $iterm connect $parent
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [dbu_to_um $x] [dbu_to_um $y]] \
      -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
    puts [format "tree: %s/%s on %s beside leaf %s, %.1f um away" $inst_name $pin_name [$parent getName] \
      [$best getName] [dbu_to_um $best_distance]]
    incr index
  }
}

# The tree builder moves each clock gate to its registers, in the SATD
# columns up to 64 um from the logic that makes its enable, whose x1 gates
# then drove 9 to 12 fF each and missed setup by up to 484 ps. Give each
# far gate's enable a buffer beside its driver, so that the driver's other
# loads keep a short net. Moving that logic after the gates instead only
# made the logic before it miss setup.
set enable_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  set driver [[$enable getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lassign [$enable getAvgXY] found enable_x enable_y
  if {abs($x - $enable_x) + abs($y - $enable_y) < [um $enable_buffer_um]} {
    continue
  }
  insert_buffer -buffer_cell $enable_buffer -load_pins [get_pins "[$inst getName]/ENA"] \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -buffer_name clock_enable_buffer_$enable_buffers -net_name clock_enable_$enable_buffers
  incr enable_buffers
}
puts "tree: $enable_buffers clock gate enables buffered beside their drivers"

# Hang each spare's clock pin on a leaf of clk, and keep the spare as it
# stands from here on. A spare flip-flop goes on the nearest net that
# clocks registers: hung on a net that feeds only clock gates, as the SATD
# band's nearest nets do, it came 23 to 56 ps before its neighbours at the
# fast corner. A spare clock gate goes on the nearest net that feeds the
# clock gates, where the design's own gates stand, and on a register leaf
# only where no such net lies nearer. The tree builder stops on a
# dont_touch sink, so the spares are marked only now.
set gate_leaves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [ungated_root $net] eq "clk"} {
    lappend gate_leaves [list $clock_pin $net clk]
  }
}
proc nearest_leaf {iterm leaves} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf clock_pin net root
    if {$root ne "clk"} {
      continue
    }
    lassign [$clock_pin getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "tree: no leaf of clk for [[$iterm getInst] getName]"
  }
  return [list $best $best_distance]
}
set flop_distance 0
set gate_distance 0
set flops_hung 0
set gates_hung 0
foreach iterm $spare_clocks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lassign [nearest_leaf $iterm [concat $gate_leaves $leaf_pins]] best best_distance
    set gate_distance [expr {max($gate_distance, $best_distance)}]
    incr gates_hung
  } else {
    lassign [nearest_leaf $iterm $leaf_pins] best best_distance
    set flop_distance [expr {max($flop_distance, $best_distance)}]
    incr flops_hung
  }
  $iterm connect $best
  [$iterm getInst] setDoNotTouch 1
}
puts [format "tree: %d spare flip-flops hung on register leaves of clk, at most %.1f um from a register" \
  $flops_hung [dbu_to_um $flop_distance]]
puts [format "tree: %d spare clock gates hung beside the clock gates of clk, at most %.1f um from a sink" \
  $gates_hung [dbu_to_um $gate_distance]]

# legalize the tree's cells
detailed_placement
check_placement

read_tree_constraints -placement
run_hook cts
report_clock_skew
report_clock_latency
report_stage_timing
puts "tree: [count_instances BUF*_ASAP7_75t_L] LVT buffers"

save_stage 9_cts
