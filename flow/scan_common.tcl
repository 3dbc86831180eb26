# Kolkwitzia-PSE scan chain helpers

set chain_clocks {clk clk clk clk clk clk clk clk reg_clk}
set sync_first_pattern {^(.*_sync)[./]stage_q\[0\]}
set sync_second_pattern {^(.*_sync)[./]stage_q\[1\]}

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

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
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

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Scan flops by the clock port behind them, as {inst x y}.
proc scan_domains {} {
  set domains [dict create]
  set other_sequential {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [is_spare $inst]} {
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
    if {[lsearch $::chain_clocks $clock] < 0} {
      error "scan: [llength [dict get $domains $clock]] flops on $clock, which no chain takes"
    }
  }
  return $domains
}

# Put each synchronizer's second stage right after its first stage, so that
# the first stage feeds no other flop, and keep the pair off both ends of
# the chain.
proc keep_sync_pairs {chains} {
  set first_stages [dict create]
  set second_stages [dict create]
  dict for {chain insts} $chains {
    foreach inst $insts {
      set name [plain_name [$inst getName]]
      if {[regexp $::sync_first_pattern $name -> prefix]} {
        dict set first_stages $prefix [list $chain $inst]
      } elseif {[regexp $::sync_second_pattern $name -> prefix]} {
        dict set second_stages $prefix [list $chain $inst]
      }
    }
  }
  set ::pairs 0
  dict for {prefix first} $first_stages {
    lassign $first chain first_inst
    if {![dict exists $second_stages $prefix]} {
      error "scan: synchronizer $prefix has no second stage"
    }
    lassign [dict get $second_stages $prefix] second_chain second_inst
    if {[lindex $::chain_clocks $second_chain] ne [lindex $::chain_clocks $chain]} {
      error "scan: synchronizer $prefix has its stages on two clocks"
    }
    set others [dict get $chains $second_chain]
    dict set chains $second_chain [lsearch -all -inline -exact -not $others $second_inst]
    set insts [dict get $chains $chain]
    set position [lsearch -exact $insts $first_inst]
    set insts [lsearch -all -inline -exact -not $insts $first_inst]
    set position [expr {max(1, min($position, [llength $insts] - 1))}]
    dict set chains $chain [linsert $insts $position $first_inst $second_inst]
    incr ::pairs
  }
  return $chains
}

# Write the chain order, and return a line for each chain with its length
# and an estimate of its wire.
proc write_chain_order {chains file} {
  set block [ord::get_db_block]
  set order [open $file w]
  puts $order "chain\tposition\tinstance\tclock\tx_um\ty_um"
  set summary {}
  dict for {chain insts} [lsort -stride 2 -integer -index 0 $chains] {
    set clock [lindex $::chain_clocks $chain]
    set previous [bterm_centre [$block findBTerm "scan_in\[$chain\]"]]
    set length 0
    set position 0
    foreach inst $insts {
      set here [centre $inst]
      set length [expr {$length + [distance $previous $here]}]
      puts $order [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position [plain_name [$inst getName]] $clock \
        [dbu_to_um [lindex $here 0]] [dbu_to_um [lindex $here 1]]]
      set previous $here
      incr position
    }
    set length [expr {$length + [distance $previous [bterm_centre [$block findBTerm "scan_out\[$chain\]"]]]}]
    lappend summary [format "scan: chain %d on %s, %d flops, %s, about %.0f um of wire" \
      $chain $clock [llength $insts] [expr {[llength $insts] % 2 ? "inverting" : "non-inverting"}] [dbu_to_um $length]]
  }
  close $order
  return $summary
}
