# Kolkwitzia-PSE scan stitching

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set stitch_from 6_global
if {[info exists ::env(PNR_STITCH_FROM)]} {
  set stitch_from $::env(PNR_STITCH_FROM)
}
open_stage $stitch_from
set block [ord::get_db_block]
set db [ord::get_db]

# chain plan
# Chains on one clock take vertical strips of equal flop count from west to
# east in chain order. Each strip is walked as a U, south down its west half
# and north up its east half, so that both ends lie near the scan pins on
# the north edge.
set band_um 2.16
set enable_buffer BUFx4f_ASAP7_75t_R
set enable_fanout 16

if {[llength $chain_clocks] != $scan_chains} {
  error "scan: [llength $chain_clocks] chains planned, settings ask for $scan_chains"
}

set domains [scan_domains]

# Order a set of {inst x y} in bands of band_um, serpentine within each band,
# from north to south or from south to north.
proc serpentine {flops southward} {
  set band [um $::band_um]
  set order [expr {$southward ? "-decreasing" : "-increasing"}]
  set bands [dict create]
  foreach flop [lsort -integer -index 2 $order $flops] {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set result {}
  set eastward 1
  foreach key [dict keys $bands] {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    lappend result {*}[lsort -integer -index 1 $direction [dict get $bands $key]]
    set eastward [expr {!$eastward}]
  }
  return $result
}

proc u_walk {flops} {
  set sorted [lsort -integer -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $sorted $half end] 0]]
}

# split each clock's flops into strips and walk them
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set indexes [lsearch -all $chain_clocks $clock]
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  set strips [llength $indexes]
  set start 0
  set strip 0
  foreach chain $indexes {
    incr strip
    set end [expr {$strip * $count / $strips}]
    set walk [u_walk [lrange $flops $start [expr {$end - 1}]]]
    dict set chains $chain [lmap flop $walk {lindex $flop 0}]
    set start $end
  }
}

set chains [keep_sync_pairs $chains]

# connect the scan inputs
set tie_removed 0
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && [load_count $old] == 0} {
    set driver [net_driver $old]
    if {$driver ne "" && [is_tie [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      incr ::tie_removed
    }
    odb::dbNet_destroy $old
  }
  $iterm connect $net
}

# Hang a scan output on the chain's last flop. Until now it is driven by a
# tie, perhaps through buffers, and the buffer next to the tie takes the
# flop's output instead, so that the port keeps its own driver.
proc connect_scan_output {bterm net} {
  set port_net [$bterm getNet]
  set buffer ""
  set walk $port_net
  while {$walk ne "NULL"} {
    set driver [net_driver $walk]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[is_tie $master_name]} {
      break
    }
    if {![is_buffer $master_name] || [load_count $walk] != 1} {
      error "scan: [$bterm getName] is driven by [$driver_inst getName] ($master_name), not by a tie"
    }
    set buffer $driver_inst
    set walk [[$buffer findITerm A] getNet]
  }
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
    set walk $port_net
  }
  if {$walk ne "NULL" && [load_count $walk] == 0} {
    set driver [net_driver $walk]
    if {$driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $walk
  }
}

# stitch the chains and write their order
dict for {chain insts} [lsort -stride 2 -integer -index 0 $chains] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [scan_input_net $in_port]
  foreach inst $insts {
    connect_scan_input $inst $net
    set net [output_net $inst]
  }
  connect_scan_output $out_port $net
}
set order_file [file join $run_dir scan_chains.tsv]
set summary [write_chain_order $chains $order_file]

# Split a set of {iterm x y} at the median of its longer side until each
# part holds at most fanout loads.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_loads [lrange $sorted $half end] $fanout]]
}

# buffer the scan enable
# Timing-driven placement has most often built a tree for the enable already.
# Where the port, or a lone buffer behind it, still drives more than the
# fanout, buffers at the centres of the load clusters take over, level by
# level.
proc lone_buffer_output {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return "NULL"
  }
  set inst [[lindex $loads 0] getInst]
  if {![is_buffer [[$inst getMaster] getName]]} {
    return "NULL"
  }
  return [[$inst findITerm Y] getNet]
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
while {[set below [lone_buffer_output $enable_net]] ne "NULL"} {
  set enable_net $below
}
set buffer_master [$db findMaster $enable_buffer]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat [list $iterm] [centre [$iterm getInst]]]
  }
}
set level 0
set buffers 0
set core [$block getCoreArea]
while {[llength $loads] > $enable_fanout} {
  set next {}
  foreach group [split_loads $loads $enable_fanout] {
    set name "scan_enable_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set x [expr {min(max($x - [$buffer_master getWidth] / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y - [$buffer_master getHeight] / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [concat [list [$buffer findITerm A]] [centre $buffer]]
    incr buffers
  }
  foreach load $next {
    [lindex $load 0] connect $enable_net
  }
  set loads $next
  incr level
}
global_connect

# Walk the whole enable tree from the port, through buffers and inverters,
# and see that every scan flop and clock gate gets the enable true.
set tree_cells 0
set tree_levels 0
set widest 0
set enable_sinks 0
set inverted_sinks 0
set front [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $front] > 0} {
  incr tree_levels
  set next {}
  foreach item $front {
    lassign $item net parity
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        incr tree_cells
        lappend next [list [[$inst findITerm Y] getNet] [expr {$parity ^ [regexp {^(CK)?INV} $master_name]}]]
      } elseif {[$iterm getMTerm] eq [[$inst getMaster] findMTerm SE]} {
        incr enable_sinks
        incr inverted_sinks $parity
      } else {
        error "scan: the enable reaches [$inst getName] ($master_name) at [[$iterm getMTerm] getName]"
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set front $next
}
set flop_count [tcl::mathop::+ {*}[lmap {chain insts} $chains {llength $insts}]]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    incr gate_count
  }
}
if {$enable_sinks != $flop_count + $gate_count || $inverted_sinks > 0} {
  error "scan: the enable reaches $enable_sinks of [expr {$flop_count + $gate_count}] scan flops and clock gates, $inverted_sinks of them inverted"
}

# report
foreach line $summary {
  puts $line
}
puts "scan: $pairs synchronizer pairs kept together off the chain ends, $tie_removed tie cells removed"
puts "scan: enable tree of $tree_cells cells ($buffers added) in [expr {$tree_levels - 1}] levels, at most $widest loads a net, to $flop_count scan flops and $gate_count clock gates"
puts "scan: chain order in $order_file"

save_stage 6_stitch
write_verilog -remove_cells [list $tap_master] [stage_file 6_stitch v]
