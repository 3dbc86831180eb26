# Kolkwitzia-PSE scan chains in clock tree order

source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
open_corner_stage 9_cts {fast}
set block [ord::get_db_block]
read_tree_constraints -placement

# A shift hop meets hold without a delay cell only where both flops hang on
# one leaf, or on leaves with little tree apart: on-chip variation is
# charged on every clock cell below the common point. The chains therefore
# follow the tree depth first, with each leaf's flops together and the
# later branch of each fork first, so that a hop between leaves goes from
# a later to an earlier clock.

# Branches whose arrivals at the fast corner lie within this many ps of
# each other are walked in the order of distance.
set arrival_tolerance 3.0
set scan_out_buffer BUFx4f_ASAP7_75t_L
set scan_out_spacing_um 40
set scan_end_load_um 15
set scan_hop_buffer BUFx2_ASAP7_75t_R
set scan_hop_buffer_um 15

# early clock arrival at a pin of the tree, at the fast corner
proc tree_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  with_output_to_variable text {report_arrival -scene fast -digits 2 [get_pins $name]}
  if {[regexp {\((clk|reg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return $early
  }
  error "scan: no clock arrival at $name"
}

proc is_clock_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The groups below a net: its own flops as one, and each branch, with its
# arrival and the box around its flops.
proc tree_groups {net arrival} {
  set flops {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_spare $inst]} {
      continue
    }
    if {[regexp {^SDFH} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [concat [list $inst] [centre $inst]]
    } elseif {[is_clock_cell $inst]} {
      set output [clock_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [tree_box [$output getNet]] ne ""} {
        lappend groups [list [tree_arrival $output] net [$output getNet] [tree_box [$output getNet]]]
      }
    }
  }
  if {[llength $flops] > 0} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    lappend groups [list $arrival flops $flops [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
  }
  return $groups
}

# box around every flop below a net, or nothing if none is
set tree_boxes [dict create]
proc tree_box {net} {
  set name [$net getName]
  if {[dict exists $::tree_boxes $name]} {
    return [dict get $::tree_boxes $name]
  }
  set box ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_spare $inst]} {
      continue
    }
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [centre $inst] x y
      set part [list $x $y $x $y]
    } elseif {[is_clock_cell $inst] && [set output [clock_output $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
      set part [tree_box [$output getNet]]
    } else {
      continue
    }
    if {$part eq ""} {
      continue
    }
    if {$box eq ""} {
      set box $part
    } else {
      lassign $box left bottom right top
      lassign $part part_left part_bottom part_right part_top
      set box [list [expr {min($left, $part_left)}] [expr {min($bottom, $part_bottom)}] \
        [expr {max($right, $part_right)}] [expr {max($top, $part_top)}]]
    }
  }
  dict set ::tree_boxes $name $box
  return $box
}

proc box_distance {point box} {
  lassign $point x y
  lassign $box left bottom right top
  return [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
}

# Walk a net's groups, the latest first. Groups within the arrival
# tolerance of the latest count as equal, and the nearest of them goes
# first, so that the walk seldom jumps far.
proc tree_walk {net arrival} {
  set groups [tree_groups $net $arrival]
  set order {}
  while {[llength $groups] > 0} {
    set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 0}]]
    set best 0
    set best_distance 1e18
    set index 0
    foreach group $groups {
      if {[lindex $group 0] >= $latest - $::arrival_tolerance} {
        set distance [box_distance $::walk_position [lindex $group 3]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
      incr index
    }
    lassign [lindex $groups $best] group_arrival kind item
    set groups [lreplace $groups $best $best]
    if {$kind eq "flops"} {
      lappend order {*}[nearest_walk $item]
    } else {
      lappend order {*}[tree_walk $item $group_arrival]
    }
  }
  return $order
}

# Order a group of {inst x y} from the one nearest the last placed flop,
# each time to the nearest one left.
set walk_position {0 0}
proc nearest_walk {flops} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $flops {
      set distance [distance $::walk_position [lrange $flop 1 2]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order [lindex $flop 0]
    set ::walk_position [lrange $flop 1 2]
  }
  return $order
}

# the tree root of each clock: the net behind the port and its input buffer
proc clock_root_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^SDFH|^ICG} [[$inst getMaster] getName]] || ![is_clock_cell $inst]} {
      return $net
    }
    set net [[clock_output $inst] getNet]
  }
}

# the chains of each clock, cut from its walk in equal parts
set domains [scan_domains]
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set indexes [lsearch -all $chain_clocks $clock]
  set ::walk_position [bterm_centre [$block findBTerm "scan_in\[[lindex $indexes 0]\]"]]
  set walk [tree_walk [clock_root_net $clock] 0.0]
  set count [llength [dict get $domains $clock]]
  if {[llength $walk] != $count} {
    error "scan: the tree of $clock reaches [llength $walk] of its $count scan flops"
  }
  set strips [llength $indexes]
  set start 0
  set strip 0
  foreach chain $indexes {
    incr strip
    set end [expr {$strip * $count / $strips}]
    dict set chains $chain [lrange $walk $start [expr {$end - 1}]]
    set start $end
  }
}
# Turn each chain about the flop where it passes nearest its ports, so
# that both ends lie by them. The output port is timed in functional mode
# from the last flop's clock, so a flop with few loads is preferred there:
# a last flop in the SATD columns 160 um from its port missed by 60 ps.
proc functional_loads {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      incr count
    }
  }
  return $count
}
dict for {chain insts} $chains {
  set port [bterm_centre [$block findBTerm "scan_out\[$chain\]"]]
  set best 0
  set best_cost 1e18
  for {set index 1} {$index <= [llength $insts]} {incr index} {
    set last [lindex $insts [expr {$index - 1}]]
    set cost [expr {[distance [centre $last] $port] + [functional_loads $last] * [um $scan_end_load_um]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $index
    }
  }
  dict set chains $chain [concat [lrange $insts $best end] [lrange $insts 0 [expr {$best - 1}]]]
}
set chains [keep_sync_pairs $chains]

# Find the net that feeds a chain from its input port, through the port's
# buffers.
proc chain_head_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Find the input of the buffer that drives a chain's output port, or the
# port itself if nothing does.
proc chain_tail_pin {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set driver [net_driver [$bterm getNet]]
  if {$driver eq ""} {
    error "scan: scan_out\[$chain\] has no driver"
  }
  set inst [$driver getInst]
  if {[is_buffer [[$inst getMaster] getName]] && [load_count [$bterm getNet]] == 1} {
    return [$inst findITerm A]
  }
  return $bterm
}

# take every scan input off its net
set heads [dict create]
set tails [dict create]
dict for {chain insts} $chains {
  dict set heads $chain [chain_head_net $chain]
  dict set tails $chain [chain_tail_pin $chain]
}
set old_nets [dict create]
dict for {chain insts} $chains {
  foreach inst $insts {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] $net
    }
    $iterm disconnect
  }
}

# stitch in the new order
dict for {chain insts} $chains {
  set net [dict get $heads $chain]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set tail [dict get $tails $chain]
  set old [$tail getNet]
  if {$old ne "NULL"} {
    dict set old_nets [$old getName] $old
  }
  $tail disconnect
  $tail connect $net
}

# Give a long hop a buffer beside the flop that drives it, so that the
# flop's functional net does not carry the hop's wire: hops of 20 to 100 um
# cost some functional paths over 100 ps of setup.
set hop_buffers 0
dict for {chain insts} $chains {
  set previous ""
  foreach inst $insts {
    if {$previous ne "" && [distance [centre $previous] [centre $inst]] >= [um $scan_hop_buffer_um]} {
      lassign [centre $previous] x y
      insert_buffer -buffer_cell $scan_hop_buffer -load_pins [get_pins "[$inst getName]/SI"] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name scan_hop_buffer_$hop_buffers \
        -net_name scan_hop_$hop_buffers
      incr hop_buffers
    }
    set previous $inst
  }
}

# Drive each output port's wire from buffers spread from the chain's last
# flop, whose net is a functional one, to the port's own buffer. The port
# is timed in functional mode too: a last flop 100 um from its port missed
# setup there by 460 ps, and by 80 ps with one buffer beside it.
set tail_buffers 0
dict for {chain insts} $chains {
  set tail [dict get $tails $chain]
  if {[$tail getTypeName] ne "dbITerm"} {
    continue
  }
  lassign [centre [lindex $insts end]] x y
  lassign [$tail getAvgXY] found tail_x tail_y
  set count [expr {int(ceil([distance [list $x $y] [list $tail_x $tail_y]] / double([um $scan_out_spacing_um])))}]
  set load [get_pins "[[$tail getInst] getName]/[[$tail getMTerm] getName]"]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set share [expr {double($index) / $count}]
    set name scan_out_buffer_${chain}_$index
    insert_buffer -buffer_cell $scan_out_buffer -load_pins $load \
      -location [list [dbu_to_um [expr {$x + $share * ($tail_x - $x)}]] [dbu_to_um [expr {$y + $share * ($tail_y - $y)}]]] \
      -buffer_name $name -net_name scan_out_wire_${chain}_$index
    set load [get_pins -of_objects [get_cells $name*] -filter "direction == input"]
    incr tail_buffers
  }
}

# Remove the buffers that fed scan inputs alone, and the nets left without
# a load.
set removed_buffers 0
set removed_nets 0
set pending [dict values $old_nets]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[load_count $net] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    incr removed_buffers
    if {$input ne "NULL"} {
      lappend pending $input
    }
  } elseif {$driver ne ""} {
    $driver disconnect
  }
  odb::dbNet_destroy $net
  incr removed_nets
}

set order_file [file join $run_dir scan_chains_tree.tsv]
foreach line [write_chain_order $chains $order_file] {
  puts $line
}
puts "scan: $pairs synchronizer pairs kept together off the chain ends"
puts "scan: $removed_buffers buffers and $removed_nets nets of the former chains removed"
puts "scan: $hop_buffers hops of $scan_hop_buffer_um um or more buffered beside their first flop"
puts "scan: $tail_buffers buffers between the chains' last flops and their output ports"
puts "scan: chain order in $order_file"

save_stage 9_scan
