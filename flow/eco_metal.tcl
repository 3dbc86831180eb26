# Kolkwitzia-PSE metal-only ECO on spare cells

source [file join [file dirname [info script]] route_common.tcl]
set_thread_count $eco_threads

if {![info exists ::env(ECO_CHANGES)]} {
  error "eco: ECO_CHANGES names no change file"
}
set changes_path $::env(ECO_CHANGES)
set spare_reach $eco_spare_reach
if {[info exists ::env(ECO_SPARE_REACH)]} {
  set spare_reach $::env(ECO_SPARE_REACH)
}

proc change_error {line message} {
  error "eco: $::changes_path line $line: $message"
}

# masters of the spare functions, as the spare stage placed them
set spare_masters [dict create]
foreach {function master count} $spare_functions {
  dict set spare_masters $function $master
}
dict set spare_masters dff $spare_flop_master
dict set spare_masters icg $spare_gate_master

# read the change file
set statements {}
set gate_names {}
set file [open $changes_path]
set line 0
while {[gets $file text] >= 0} {
  incr line
  set words [regexp -all -inline {\S+} [regsub {#.*$} $text {}]]
  if {[llength $words] == 0} {
    continue
  }
  set arguments [lrange $words 1 end]
  switch -- [lindex $words 0] {
    gate {
      if {[llength $arguments] < 3} {
        change_error $line "a gate needs a name, a function and at least one PIN=NET"
      }
      lassign $arguments name function
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        change_error $line "gate name $name is not a plain identifier"
      }
      if {$name in $gate_names} {
        change_error $line "gate $name is given twice"
      }
      if {![dict exists $spare_masters $function]} {
        change_error $line "no spare has the function $function (spares offer: [dict keys $spare_masters])"
      }
      set pins [dict create]
      foreach word [lrange $arguments 2 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net]} {
          change_error $line "expected PIN=NET, found $word"
        }
        if {[dict exists $pins $pin]} {
          change_error $line "pin $pin of gate $name is given twice"
        }
        dict set pins $pin $net
      }
      lappend gate_names $name
      lappend statements [list $line gate $name $function $pins]
    }
    cut {
      if {[llength $arguments] != 1 || ![regexp {^(.+)/([^/]+)$} [lindex $arguments 0] -> instance pin]} {
        change_error $line "cut takes one INST/PIN"
      }
      lappend statements [list $line cut $instance $pin]
    }
    connect {
      if {[llength $arguments] != 2 || ![regexp {^(.+)/([^/]+)$} [lindex $arguments 0] -> instance pin]} {
        change_error $line "connect takes INST/PIN and a net"
      }
      lappend statements [list $line connect $instance $pin [lindex $arguments 1]]
    }
    default {
      change_error $line "unknown statement [lindex $words 0] (expected gate, cut or connect)"
    }
  }
}
close $file
if {[llength $statements] == 0} {
  error "eco: $changes_path holds no change"
}
puts "eco: [llength $statements] statements in $changes_path"

open_corner_stage base
set block [ord::get_db_block]
set_route_parasitics

# Note every cell's master, place and orientation, fill included, to
# compare at the end.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# Names come as the netlist writes them; the database escapes brackets in
# most of them.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Pins of a net other than spares' and supplies', as points.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![is_spare [$iterm getInst]] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc is_tie_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && $driver ne "" && [string match spare_*_tie_* [[$driver getInst] getName]]}]
}

# A spare is free while its outputs are open and every input but the clock
# is on a net that a spare tie cell drives.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$mterm getName] ne $::spare_clock_pin} {
      if {$net eq "NULL" || ![is_tie_net $net]} {
        return 0
      }
    }
  }
  return 1
}

# list the spares
set spares [dict create]
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster function index] || $function eq "tie"} {
    continue
  }
  if {![dict exists $spare_masters $function] || [[$inst getMaster] getName] ne [dict get $spare_masters $function]} {
    error "eco: spare [$inst getName] is a [[$inst getMaster] getName], not a spare of the settings"
  }
  dict set spares [$inst getName] [list $function $cluster]
  if {[spare_is_free $inst]} {
    dict lappend free_spares $function $inst
  }
}
puts "eco: [dict size $spares] spares, [llength [concat {*}[dict values $free_spares]]] of them free"
if {[dict size $spares] == 0} {
  error "eco: the base database holds no spare cells"
}

# check the cuts and connections against the database
set new_nets [dict create]
set cut_pins {}
proc statement_pin {line instance pin} {
  set inst [find_object Inst $instance]
  if {$inst eq "NULL"} {
    change_error $line "no instance $instance"
  }
  if {[is_spare $inst]} {
    change_error $line "$instance is a spare cell; a gate statement takes it into use"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    change_error $line "[[$inst getMaster] getName] $instance has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    change_error $line "$instance/$pin is a supply pin"
  }
  return $iterm
}
proc statement_net {line name} {
  set net [find_object Net $name]
  if {$net ne "NULL" && [$net isSpecial]} {
    change_error $line "$name is a supply net"
  }
  if {$net eq "NULL"} {
    dict lappend ::new_nets $name $line
  }
  return $net
}
foreach statement $statements {
  lassign $statement line kind
  if {$kind eq "cut"} {
    lassign $statement line kind instance pin
    set iterm [statement_pin $line $instance $pin]
    if {[$iterm getNet] eq "NULL"} {
      change_error $line "$instance/$pin is not connected"
    }
    if {$iterm in $cut_pins} {
      change_error $line "$instance/$pin is cut twice"
    }
    lappend cut_pins $iterm
  }
}
set connected_pins {}
foreach statement $statements {
  lassign $statement line kind
  if {$kind eq "connect"} {
    lassign $statement line kind instance pin net_name
    set iterm [statement_pin $line $instance $pin]
    if {[$iterm getNet] ne "NULL" && $iterm ni $cut_pins} {
      change_error $line "$instance/$pin is on [[$iterm getNet] getName]; cut it first"
    }
    if {$iterm in $connected_pins} {
      change_error $line "$instance/$pin is connected twice"
    }
    lappend connected_pins $iterm
    statement_net $line $net_name
  } elseif {$kind eq "gate"} {
    lassign $statement line kind name function pins
    foreach net_name [dict values $pins] {
      statement_net $line $net_name
    }
  }
}

# Place each new net at the pins that the change file connects to it.
set new_net_points [dict create]
foreach statement $statements {
  lassign $statement line kind instance pin net_name
  if {$kind eq "connect" && [dict exists $new_nets $net_name]} {
    dict lappend new_net_points $net_name [pin_point [statement_pin $line $instance $pin]]
  }
}

# Map each gate, in the file's order, onto the free spare of its function
# nearest to the mean of the pins it joins. Each net counts once, at the
# mean of its pins, so that a wide net does not pull the gate to itself. A
# new net counts with the pins of the spares mapped before.
set mapping {}
set used {}
foreach statement $statements {
  lassign $statement line kind name function pins
  if {$kind ne "gate"} {
    continue
  }
  set centres {}
  foreach net_name [dict values $pins] {
    if {[dict exists $new_nets $net_name]} {
      set points {}
      if {[dict exists $new_net_points $net_name]} {
        set points [dict get $new_net_points $net_name]
      }
    } else {
      set points [net_points [find_object Net $net_name]]
    }
    if {[llength $points] > 0} {
      lappend centres [mean_point $points]
    }
  }
  if {[llength $centres] == 0} {
    change_error $line "gate $name joins no placed pin, so it has no place to go by"
  }
  lassign [mean_point $centres] target_x target_y
  set best NULL
  set best_distance 1e30
  if {[dict exists $free_spares $function]} {
    foreach inst [dict get $free_spares $function] {
      if {$inst in $used} {
        continue
      }
      set box [$inst getBBox]
      set distance [dbu_to_um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $target_y)}]]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  set at [format "(%.1f, %.1f) um" [dbu_to_um $target_x] [dbu_to_um $target_y]]
  if {$best eq "NULL"} {
    change_error $line "no free $function spare left for gate $name, which belongs at $at"
  }
  if {$best_distance > $spare_reach} {
    change_error $line [format "the nearest free %s spare (%s) lies %.1f um from gate %s at %s, beyond the reach of %.1f um" \
      $function [$best getName] $best_distance $name $at $spare_reach]
  }

  # Every input of a logic gate must be named. A flip-flop or clock gate
  # keeps the clock leaf it hangs on. A flip-flop's scan pins stay tied, as
  # it is on no chain, and a clock gate takes scan_en on SE like every other.
  set master [$best getMaster]
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs [dict exists $pins $pin]
    } elseif {$function ni $spare_clocked && ![dict exists $pins $pin]} {
      change_error $line "gate $name leaves input $pin of its $function open"
    }
  }
  foreach pin [dict keys $pins] {
    if {[$best findITerm $pin] eq "NULL"} {
      change_error $line "a $function spare ([$master getName]) has no pin $pin"
    }
  }
  if {$outputs == 0} {
    change_error $line "gate $name drives nothing"
  }
  if {$function in $spare_clocked && [dict exists $pins $spare_clock_pin]} {
    change_error $line "gate $name moves the $spare_clock_pin of its $function, which stays on its clock leaf"
  }
  if {$function eq "dff" && ([dict exists $pins SI] || [dict exists $pins SE])} {
    change_error $line "gate $name names a scan pin of its flip-flop, which stays off the chains"
  }
  if {$function eq "dff" && ![dict exists $pins D]} {
    change_error $line "gate $name leaves D of its flip-flop on the tie"
  }
  if {$function eq "icg" && (![dict exists $pins ENA] || ![dict exists $pins SE])} {
    change_error $line "gate $name needs ENA and SE (the scan_en net) on its clock gate"
  }

  lappend used $best
  set box [$best getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach net_name [dict values $pins] {
    if {[dict exists $new_nets $net_name]} {
      dict lappend new_net_points $net_name $centre
    }
  }
  lappend mapping [list $line $name $function $best $best_distance $pins]
}

# Extract the wires as sign-off does and time them under the functional
# constraints, as the final stage does.
proc time_extracted {def spef} {
  extract_routed $def $spef
  set ::clock_tree_built 1
  read_sdc $::sdc_func
  set_propagated_clock [all_clocks]
  run_hook final
}

proc pin_slacks {names} {
  set slacks [dict create]
  foreach name $names {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# Time the base, with the pins that the change file cuts or connects and
# the drivers of the nets that it cuts.
set watched {}
foreach statement $statements {
  lassign $statement line kind instance pin
  if {$kind ni {cut connect}} {
    continue
  }
  set names [list $instance/$pin]
  set net [[statement_pin $line $instance $pin] getNet]
  if {$kind eq "cut" && [$net getFirstOutput] ne "NULL"} {
    set driver [$net getFirstOutput]
    lappend names [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
  }
  foreach name $names {
    if {$name ni $watched} {
      lappend watched $name
    }
  }
}
time_extracted $run_dir/base.def $run_dir/eco_base.spef
set base_figures [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
set base_slacks [pin_slacks $watched]
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $run_dir/reports/eco_base_timing.rpt
puts [format "eco: base setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" {*}$base_figures]

# Make the changes within an incremental session of the global router, so
# that only the touched nets are routed again.
global_route -start_incremental

# Lift dont_touch from the spares taken and from every net that the change
# file touches, the spare ties among them, for the edit alone. The database
# refuses to rewire either while it is set.
set released {}
proc release {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}
foreach entry $mapping {
  set inst [lindex $entry 3]
  release $inst
  foreach iterm [$inst getITerms] {
    release [$iterm getNet]
  }
  foreach net_name [dict values [lindex $entry 5]] {
    release [find_object Net $net_name]
  }
}
foreach statement $statements {
  lassign $statement line kind instance pin net_name
  if {$kind in {cut connect}} {
    set iterm [statement_pin $line $instance $pin]
    release [$iterm getInst]
    release [$iterm getNet]
  }
  if {$kind eq "connect"} {
    release [find_object Net $net_name]
  }
}
set touched [dict create]
set touched_lines [dict create]
proc touch {net line} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
    dict lappend ::touched_lines [$net getName] $line
  }
}

# create the new nets
dict for {name lines} $new_nets {
  odb::dbNet_create $block $name
}

# cut
foreach statement $statements {
  lassign $statement line kind instance pin
  if {$kind eq "cut"} {
    set iterm [statement_pin $line $instance $pin]
    touch [$iterm getNet] $line
    $iterm disconnect
  }
}

# take the spares off their ties and wire them
foreach entry $mapping {
  lassign $entry line name function inst distance pins
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet] $line
    $iterm disconnect
    set net [find_object Net $net_name]
    $iterm connect $net
    touch $net $line
  }
}

# connect
foreach statement $statements {
  lassign $statement line kind instance pin net_name
  if {$kind eq "connect"} {
    set iterm [statement_pin $line $instance $pin]
    set net [find_object Net $net_name]
    $iterm connect $net
    touch $net $line
  }
}

foreach object $released {
  $object setDoNotTouch 1
}
puts "eco: dont_touch lifted from [llength $released] cells and nets for the edit, and set again"

# Each touched net must have one driver; a new net must also have a load,
# and an old one left without loads is only reported.
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  set lines [lsort -integer -unique [dict get $touched_lines $name]]
  set lines [expr {[llength $lines] == 1 ? "line $lines" : "lines [join $lines {, }]"}]
  if {$drivers != 1} {
    error "eco: $changes_path $lines: net $name has $drivers drivers after the changes"
  }
  if {$loads == 0 && [dict exists $new_nets $name]} {
    error "eco: $changes_path $lines: new net $name is read by no pin"
  }
  if {$loads == 0 && ![is_tie_net $net]} {
    puts "eco: note: net $name drives nothing after the changes ($lines)"
  }
}

# Take the wires off the touched nets alone, and route them again.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them had wires"
global_route -end_incremental

# The router can stop with DRT-1231 (a pin without access) on nets that the
# change did not touch. Their wires then go too, and the route runs again.
proc route_round {round} {
  set log $::run_dir/reports/eco_route_$round.log
  log_begin $log
  set failed [catch {
    detailed_route -output_drc $::run_dir/reports/eco_violations.rpt -bottom_routing_layer $::signal_layer_bottom \
      -top_routing_layer $::signal_layer_top -droute_end_iter $::route_end_iteration -verbose 1
  } message]
  log_end
  if {!$failed} {
    return {}
  }
  set file [open $log]
  set lines [lsearch -all -inline [split [read $file] \n] *DRT-1231*]
  close $file
  if {[llength $lines] == 0} {
    error "eco: detailed routing stopped ($message), see $log"
  }
  return $lines
}

# nets that a router message names, by net or by instance pin
proc named_nets {lines} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach word [regexp -all -inline {[^\s,;:()'"]+} [join $lines " "]] {
    set net [find_object Net $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> instance pin]} {
      set inst [find_object Inst $instance]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set round 1
while {[llength [set stuck [route_round $round]]] > 0} {
  set nets [named_nets $stuck]
  if {[dict size $nets] == 0 || $round >= 3} {
    error "eco: detailed routing stopped in round $round: [lindex $stuck 0]"
  }
  puts "eco: DRT-1231 in round $round on [join [dict keys $nets] {, }]; their wires go too"
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    dict set touched $name $net
  }
  global_route -end_incremental
  incr round
}

# Stop on any cell that was added, removed, moved, flipped or resized,
# filler included: the change must keep every base layer.
set places_after [cell_places]
set differences {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $places_after $name] ne $place} {
    lappend differences "$name $place now [dict get $places_after $name]"
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend differences "$name added"
  }
}
if {[llength $differences] > 0} {
  set file [open $run_dir/reports/eco_cells.rpt w]
  puts $file [join $differences \n]
  close $file
  error "eco: [llength $differences] cells differ from the base, first: [lindex $differences 0]; nothing saved"
}
puts "eco: all [dict size $places_after] cells keep their masters, places and orientations"

# Count what the route left. The router's hook sets both counts; a check
# that cannot run fails.
set eco_markers -1
set eco_wiring_faults -1
run_hook eco_check
if {$eco_markers < 0 || $eco_wiring_faults < 0} {
  error "eco: no route check ran"
}
puts "eco: route check, $eco_markers violations, $eco_wiring_faults wiring faults"

# list the touched nets, against which the make target compares the DEF
set file [open $run_dir/reports/eco_touched_nets.txt w]
puts $file "# nets that $changes_path touched, and nets routed again after DRT-1231"
puts $file [join [lsort [dict keys $touched]] \n]
close $file

save_stage eco
write_verilog -remove_cells $physical_only_masters $run_dir/eco.v

# log the mapping
set file [open $run_dir/eco_mapping.tsv w]
puts $file "# gate mapping of $changes_path"
puts $file "gate\tfunction\tspare\tmaster\tx_um\ty_um\tdistance_um\tline"
foreach entry $mapping {
  lassign $entry line name function inst distance pins
  lassign [$inst getLocation] x y
  set row [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.1f\t%d" $name $function [$inst getName] [[$inst getMaster] getName] \
    [dbu_to_um $x] [dbu_to_um $y] $distance $line]
  puts $file $row
  puts "eco: gate $name ($function) on [$inst getName], [format %.1f $distance] um from its pins"
}
close $file

# spare map after the change
set file [open $run_dir/spares.tsv w]
puts $file "# generated by flow/eco_metal.tcl after $changes_path"
puts $file "instance\tfunction\tmaster\tx_um\ty_um\torientation\tcluster\tfree"
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] function cluster
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%d" $name $function [[$inst getMaster] getName] \
    [dbu_to_um $x] [dbu_to_um $y] [$inst getOrient] $cluster [spare_is_free $inst]]
}
close $file

time_extracted $run_dir/eco.def $run_dir/eco.spef

set timing $run_dir/reports/eco_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# paths through the gates of the change
foreach entry $mapping {
  lassign $entry line name function inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts [format "eco: gate %s through %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
        $name [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
      report_checks -path_delay max -scenes slow -through $pin -digits 1 >> $timing
      report_checks -path_delay min -scenes fast -through $pin -digits 1 >> $timing
    }
  }
}
report_stage_timing

# the watched pins before and after
set file [open $run_dir/reports/eco_pins.tsv w]
puts $file "pin\tsetup_base_ps\tsetup_ps\thold_base_ps\thold_ps"
dict for {name after} [pin_slacks $watched] {
  lassign [dict get $base_slacks $name] setup_base hold_base
  lassign $after setup hold
  puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $setup_base $setup $hold_base $hold]
  puts [format "eco: pin %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name $setup_base $setup $hold_base $hold]
}
close $file

set summary [open $run_dir/reports/eco_summary.txt w]
puts $summary "gates [llength $mapping]"
puts $summary "nets_touched [dict size $touched]"
puts $summary "nets_rerouted $rerouted"
puts $summary "route_rounds $round"
puts $summary "drc $eco_markers"
puts $summary "wiring_faults $eco_wiring_faults"
puts $summary [format "base_setup_slack_slow_ps %.1f" [lindex $base_figures 0]]
puts $summary [format "base_hold_slack_fast_ps %.1f" [lindex $base_figures 1]]
puts $summary [format "base_hold_slack_slow_ps %.1f" [lindex $base_figures 2]]
puts $summary [format "setup_slack_slow_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $summary [format "hold_slack_fast_ps %.1f" [sta::worst_slack -min -scene fast]]
puts $summary [format "hold_slack_slow_ps %.1f" [sta::worst_slack -min -scene slow]]
close $summary
puts "eco: [string map {\n { }} [string trim [exec cat $run_dir/reports/eco_summary.txt]]]"

if {$eco_markers > 0 || $eco_wiring_faults > 0} {
  error "eco: the route left $eco_markers violations and $eco_wiring_faults wiring faults"
}
