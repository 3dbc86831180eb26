# Kolkwitzia-PSE static drop estimate

source [file join [file dirname [info script]] common.tcl]

# Take the typical corner, which sign-off's power and drop use.
set lib $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach master [list $stats_master $queue_master $record_master] {
  read_liberty $lib/$master.lib
}
read_db [stage_file 8_detail odb]
read_constraints $sdc_func

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values.
set_layer_parasitics
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# Before the clock tree each clock gate drives its registers alone, so the
# drop next to the gates reads high.
set_power_activity -input -activity $ir_activity
set_power_activity -global -activity $ir_activity
report_power > $run_dir/reports/place_power.rpt

set summary [open $run_dir/reports/place_ir.txt w]
foreach net {VDD VSS} {
  log_begin $run_dir/reports/place_ir_$net.rpt
  analyze_power_grid -net $net -source_type FULL -voltage_file $run_dir/reports/place_ir_$net.csv
  log_end
  set file [open $run_dir/reports/place_ir_$net.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {Percentage drop\s*:\s*([0-9.]+)} $line -> percent]} {
      puts $summary "ir_drop_pct_$net $percent"
    }
  }
  close $file
}
close $summary
puts "report: [exec cat $run_dir/reports/place_ir.txt]"
