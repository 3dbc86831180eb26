# Kolkwitzia-PSE scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 3_taps
set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

set tie_master [$db findMaster $scan_tie_master]
foreach term [$tie_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    set tie_pin [$term getName]
  }
}

# Swap each plain flop for its scan twin under the same name, with SE on the
# scan enable and SI on a tie cell of its own until the chains are stitched.
set flops {}
set other_flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $scan_flop_pattern $master_name -> size vt]} {
    lappend flops [list $inst $size $vt]
  } elseif {[[$inst getMaster] isSequential]} {
    dict incr other_flops $master_name
  }
}

set swapped 0
foreach flop $flops {
  lassign $flop inst size vt
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin SDFHx${size}_ASAP7_75t_$vt for $name"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net

  set tie [odb::dbInst_create $block $tie_master scan_tie_$swapped]
  set tie_net [odb::dbNet_create $block scan_tie_$swapped]
  [$tie findITerm $tie_pin] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped for scan flops, each with a tie on SI"
dict for {master_name count} $other_flops {
  puts "scan: $count sequential cells of $master_name have no scan twin and stay"
}

save_stage 4_scan
