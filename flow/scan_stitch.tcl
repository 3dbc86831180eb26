# Kolkwitzia-PSE scan stitching

source [file join [file dirname [info script]] common.tcl]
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
set chain_clocks {clk clk clk clk clk clk clk clk reg_clk}
set band_um 2.16
set sync_first_pattern {^(.*_sync)[./]stage_q\[0\]}
set sync_second_pattern {^(.*_sync)[./]stage_q\[1\]}
set enable_buffer BUFx4f_ASAP7_75t_R
set enable_fanout 16

if {[llength $chain_clocks] != $scan_chains} {
  error "scan: [llength $chain_clocks] chains planned, settings ask for $scan_chains"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_bterm {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

proc is_tie {master_name} {
  return [regexp {^TIE(LO|HI)} $master_name]
}

# Follow a clock net back through buffers and clock gates to its port.
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set path {}
  set root ""
  while {$root eq ""} {
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
      set root [dict get $clock_roots $name]
      break
    }
    lappend path $name
    set root [input_bterm $net]
    if {$root ne ""} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan: clock net $name has no driver"
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[is_buffer $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "scan: clock net $name is driven by [[$driver getInst] getName] ($master_name)"
    }
  }
  foreach name $path {
    dict set clock_roots $name $root
  }
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# collect the scan flops by clock
set domains [dict create]
set other_sequential {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^ICG} $master_name]} {
    continue
  }
  if {![regexp {^SDFH} $master_name]} {
    lappend other_sequential "[$inst getName] ($master_name)"
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  dict lappend domains [clock_root $clock_net] [concat [list $inst] [centre $inst]]
}
if {[llength $other_sequential] > 0} {
  error "scan: [llength $other_sequential] sequential cells are no scan flops, such as [lindex $other_sequential 0]"
}
foreach clock [dict keys $domains] {
  if {[lsearch $chain_clocks $clock] < 0} {
    error "scan: [llength [dict get $domains $clock]] flops on $clock, which no chain takes"
  }
}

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

# Each synchronizer's second stage follows its first stage, so that the first
# stage feeds no other flop, and the pair stays off both ends of the chain.
set first_stages [dict create]
set second_stages [dict create]
dict for {chain insts} $chains {
  foreach inst $insts {
    set name [plain_name [$inst getName]]
    if {[regexp $sync_first_pattern $name -> prefix]} {
      dict set first_stages $prefix [list $chain $inst]
    } elseif {[regexp $sync_second_pattern $name -> prefix]} {
      dict set second_stages $prefix [list $chain $inst]
    }
  }
}
set pairs 0
dict for {prefix first} $first_stages {
  lassign $first chain first_inst
  if {![dict exists $second_stages $prefix]} {
    error "scan: synchronizer $prefix has no second stage"
  }
  lassign [dict get $second_stages $prefix] second_chain second_inst
  if {[lindex $chain_clocks $second_chain] ne [lindex $chain_clocks $chain]} {
    error "scan: synchronizer $prefix has its stages on two clocks"
  }
  set others [dict get $chains $second_chain]
  dict set chains $second_chain [lsearch -all -inline -exact -not $others $second_inst]
  set insts [dict get $chains $chain]
  set position [lsearch -exact $insts $first_inst]
  set insts [lsearch -all -inline -exact -not $insts $first_inst]
  set position [expr {max(1, min($position, [llength $insts] - 1))}]
  dict set chains $chain [linsert $insts $position $first_inst $second_inst]
  incr pairs
}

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

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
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

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# stitch the chains and write their order
set order_file [file join $run_dir scan_chains.tsv]
set order [open $order_file w]
puts $order "chain\tposition\tinstance\tclock\tx_um\ty_um"
set summary {}
dict for {chain insts} [lsort -stride 2 -integer -index 0 $chains] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set clock [lindex $chain_clocks $chain]
  set net [scan_input_net $in_port]
  set previous [bterm_centre $in_port]
  set length 0
  set position 0
  foreach inst $insts {
    set here [centre $inst]
    set length [expr {$length + [distance $previous $here]}]
    connect_scan_input $inst $net
    set net [output_net $inst]
    puts $order [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position [plain_name [$inst getName]] $clock \
      [dbu_to_um [lindex $here 0]] [dbu_to_um [lindex $here 1]]]
    set previous $here
    incr position
  }
  set length [expr {$length + [distance $previous [bterm_centre $out_port]]}]
  connect_scan_output $out_port $net
  lappend summary [format "scan: chain %d on %s, %d flops, %s, about %.0f um of wire" \
    $chain $clock [llength $insts] [expr {[llength $insts] % 2 ? "inverting" : "non-inverting"}] [dbu_to_um $length]]
}
close $order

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
set gate_count [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^ICG}]]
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
