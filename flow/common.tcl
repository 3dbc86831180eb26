# Kolkwitzia-PSE layout common steps

source [file join [file dirname [info script]] settings.tcl]
# A speed grade other than the 1.0 GHz one changes some settings; make
# names its file.
proc source_grade_settings {} {
  if {[info exists ::env(PNR_GRADE_SETTINGS)] && $::env(PNR_GRADE_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(PNR_GRADE_SETTINGS)]
  }
}
source_grade_settings
# make names the pin file in its prerequisites; it must be the settings' one
if {[info exists ::env(PNR_PIN_FILE)] && $::env(PNR_PIN_FILE) ne "" && $::env(PNR_PIN_FILE) ne $pin_file} {
  error "settings: make names the pin file $::env(PNR_PIN_FILE), the settings name $pin_file"
}

# Make passes the run folder and may override the netlist and constraints.
set run_dir build/pnr/main
if {[info exists ::env(PNR_RUN)]} {
  set run_dir $::env(PNR_RUN)
}
if {[info exists ::env(PNR_NETLIST)]} {
  set netlist $::env(PNR_NETLIST)
}
if {[info exists ::env(PNR_SDC_LAYOUT)]} {
  set sdc_layout $::env(PNR_SDC_LAYOUT)
}
if {[info exists ::env(PNR_SDC_FUNC)]} {
  set sdc_func $::env(PNR_SDC_FUNC)
}
file mkdir $run_dir/reports

set_thread_count $thread_count

proc tech_lefs {} {
  set lef $::platform_dir/lef
  return [list $lef/asap7_tech_1x_201209.lef \
    $lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef/$::stats_master.lef \
    $lef/$::queue_master.lef \
    $lef/$::record_master.lef]
}

proc read_slow_libraries {} {
  set lib $::platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  foreach master [list $::stats_master $::queue_master $::record_master] {
    read_liberty $lib/$master.lib
  }
}

proc stage_file {name extension} {
  return $::run_dir/$name.$extension
}

proc open_stage {name} {
  read_slow_libraries
  read_db [stage_file $name odb]
}

proc save_stage {name} {
  write_db [stage_file $name odb]
  write_def [stage_file $name def]
  puts "stage $name saved in $::run_dir"
}

# Source the router's own settings for a step when make names a hook folder.
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  set hook $::env(PNR_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    puts "hook $hook"
    uplevel #0 [list source $hook]
  }
}

# Read an SDC and return the warnings of names that match nothing, and of
# commands left with an empty list. OpenSTA only warns on these, so a typo
# in a port name would silently drop its constraint.
proc read_sdc_unmatched {path} {
  set log [file join $::run_dir reports sdc_[file rootname [file tail $path]].log]
  log_begin $log
  read_sdc $path
  log_end
  set unmatched {}
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp {STA-(0349|0351|0354|0361|0363|0366|0471|0472|0473)} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  close $file
  return $unmatched
}

proc read_constraints {path} {
  set unmatched [read_sdc_unmatched $path]
  if {[llength $unmatched] > 0} {
    error "constraints: $path names objects that match nothing ([llength $unmatched] warnings), first: [lindex $unmatched 0]"
  }
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round a length down to a whole number of steps.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Instance names keep the netlist's escapes (u_satd\/data_q\[3\]); match
# registers on the name without them.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Square at the north-east corner of the core, on whole rows and sites.
proc keepout_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set short [dbu_to_um [expr {min([$core dx], [$core dy])}]]
  set side [um [snap_down [expr {$short * $::keepout_fraction}] $::row_height]]
  return [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
}

# The accumulator region as left, bottom, right and top in database units:
# from the core's second row up to a row under the statistics banks' halo,
# or, with a third number, that many um of rows down from there.
proc accum_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_step [um $::row_height]
  set stats_bottom [$core yMax]
  foreach inst [macros_of $::stats_master] {
    set stats_bottom [expr {min($stats_bottom, [[$inst getBBox] yMin])}]
  }
  set site_step [um $::site_width]
  lassign $::accum_region accum_x accum_width accum_height
  set left [expr {[$core xMin] + [um $accum_x] / $site_step * $site_step}]
  set top [expr {$stats_bottom - [um $::macro_halo] - $row_step}]
  if {$accum_height eq ""} {
    set bottom [expr {[$core yMin] + $row_step}]
  } else {
    set top [expr {[$core yMin] + ($top - [$core yMin]) / $row_step * $row_step}]
    set bottom [expr {$top - [um $accum_height] / $row_step * $row_step}]
    if {$bottom < [$core yMin] + $row_step} {
      error "slices: the accumulator region of $accum_height um runs past the south edge"
    }
  }
  return [list $left $bottom [expr {$left + [um $accum_width]}] $top]
}
