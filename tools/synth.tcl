# Kolkwitzia-PSE synthesis

set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries
# SYNTH_LIBS lists the slow corner, LVT sequential cells first and the macros
# last (tools/synth.mk).
foreach lib $::env(SYNTH_LIBS) {
  puts "synth: reading $lib"
  read_liberty $lib
}

# cells
# Bar every flip-flop without a scan twin (DFFHQx4, DFFLQx4, the set/reset
# flop) and the latches, so that each register can later become an SDFH.
# Scan cells are left to the scan swap, and the fractional sizes follow the
# platform's own list.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# design
read_rtl -top kpse {*}$::env(SYNTH_SOURCES)

# registers
# Keep every register of the RTL under its own name and polarity: sign-off
# compares the netlist with the RTL register by register, and the placement
# script finds the datapath registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart when SYNTH_BY_UNIT is 1, for a report of cells and
# area by module. The netlist is still written flat, but logic no longer
# merges across the units' ports, so the main netlist is built without it.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy kpse_*
}

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The port budgets count from the mean clock arrival at the registers, but
# before the tree the SDC names the bare clocks, and synthesis would move the
# ports by its own estimate of the tree (185 ps). Zero latency times the
# ports from the register edge, as sign-off does.
set_clock_latency 0 [get_clocks {clk reg_clk}]

# Keep the clock gates that the RTL instantiates, also any whose enable is
# constant, so that scan keeps its test enable on each gated branch.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell ne "" && [string match ICG* [get_name $lib_cell]]} { lappend clock_gates $cell }
}
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# build
synthesize -seed $::env(SYNTH_SEED) -stages $out_dir/stages
write_netlist -flat -paths $out_dir/kpse.v

# reports
report_results
report_cell_usage
report_design_area
report_checks -path_count 5

# count buffers, ties, registers, macros and Vt flavours
set counts [dict create cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[string match TIE* $ref]} { dict incr counts ties }
  if {[string match DFF* $ref]} { dict incr counts registers }
  if {[string match ICG* $ref]} { dict incr counts clock_gates }
  switch -glob $ref {
    *_75t_L { dict incr counts LVT }
    *_75t_R { dict incr counts RVT }
    *_75t_SL { dict incr counts SLVT }
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out_dir/kpse.counts w]
puts $summary "cells [dict get $counts cells]"
puts $summary "logic_cells $logic"
dict for {name value} $counts {
  if {$name ne "cells"} { puts $summary "$name $value" }
}
puts $summary "area_um2 [format %.1f $area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
close $summary
puts "synth: cells [dict get $counts cells], logic cells $logic, cell area [format %.1f $area] um2 without the macros"
