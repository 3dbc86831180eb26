# Kolkwitzia-PSE timing correlation session

# One corner a session, from CORR_DB, CORR_SPEF, CORR_CORNER (SS or FF) and
# CORR_SDC. The same script serves the flow's timer, with its hook, and the
# sign-off timer, so that the two readings differ only in the timer, its
# settings and the parasitics. CORR_ENDS lists ends by side ("max" or "min")
# and pin; CORR_OWN_WORST adds the session's own worst ends to them.

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORR_CORNER)
set out $::env(CORR_OUT)
set lib $platform_dir/lib/NLDM
set_thread_count 4

# Sign-off reads its own copies of the sequential libraries, with the clock
# gates' conditional arcs made plain; CORR_LIBERTY_DIR points at them.
foreach vt $::env(CORR_VTS) {
  set sequential $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {[info exists ::env(CORR_LIBERTY_DIR)] && [file exists $::env(CORR_LIBERTY_DIR)$sequential]} {
    set sequential $::env(CORR_LIBERTY_DIR)$sequential
  }
  read_liberty $sequential
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $lib/asap7sc7p5t_[format $group $vt $corner].lib.gz
  }
}
foreach master [list $stats_master $queue_master $record_master] {
  read_liberty $lib/$master.lib
}
read_db $::env(CORR_DB)
read_spef $::env(CORR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CORR_HOOK)] && $::env(CORR_HOOK) ne ""} {
  set hook $::env(PNR_HOOKS)/$::env(CORR_HOOK).tcl
  puts "hook $hook"
  source $hook
}

# slack of every end, both sides
set file [open $out.slacks.tsv w]
if {[info exists ::env(CORR_ALL_SLACKS)] && !$::env(CORR_ALL_SLACKS)} {
  set sides {}
} else {
  set sides {max min}
}
foreach side $sides {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    puts $file [format "%s\t%s\t%.6f" $side $pin [get_property $path_end slack]]
  }
}
close $file

# own worst ends of the corner's side, added to the listed ones
set listed $::env(CORR_ENDS)
if {[info exists ::env(CORR_OWN_WORST)] && $::env(CORR_OWN_WORST) > 0} {
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set file [open $out.worst.txt w]
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $::env(CORR_OWN_WORST) \
      -endpoint_path_count 1] {
    lappend worst [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach item [lrange [lsort -real -index 0 $worst] 0 [expr {$::env(CORR_OWN_WORST) - 1}]] {
    puts $file "$side [lindex $item 1]"
  }
  close $file
  set listed $out.ends.txt
  exec sort -u $::env(CORR_ENDS) $out.worst.txt > $listed
}

# full paths of the listed ends, in one search for each side
proc end_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  set pins [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $pins] == 0} {
    set pins [get_pins $name]
  }
  return $pins
}
set report $::env(CORR_OUT).paths.rpt
close [open $report w]
set ends [dict create]
set file [open $listed]
while {[gets $file line] >= 0} {
  set side [lindex $line 0]
  if {$side ne ""} {
    dict lappend ends $side [end_object [string range $line [expr {[string length $side] + 1}] end]]
  }
}
close $file
dict for {side objects} $ends {
  report_checks -path_delay $side -to $objects -group_path_count [llength $objects] -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins} -digits 5 >> $report
}
puts "correlate: $corner done"
