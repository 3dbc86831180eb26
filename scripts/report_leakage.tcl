# Kolkwitzia-PSE leakage by corner and threshold voltage

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LEAKAGE_CORNER)
set lib $platform_dir/lib/NLDM
set_thread_count 4

# read the corner's libraries and the final database
foreach vt {RVT LVT SLVT} {
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
}
foreach master [list $stats_master $queue_master $record_master] {
  read_liberty $lib/$master.lib
}
read_db $::env(LEAKAGE_DB)

# count the standard cells by flavour, physical cells aside
set counts [dict create R 0 L 0 SL 0]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts $flavour
  }
}
puts [format "leakage %s cells RVT %d LVT %d SLVT %d" $corner {*}[dict values $counts]]

# report leakage, which no activity changes
report_power -digits 6
