# Kolkwitzia-PSE final extraction in OpenROAD

# The router's own extractor gives the final layout about 9% more wire
# capacitance than OpenROAD's, with the same rules file, which left the
# flow's final reading up to 13 ps under sign-off's at SS. The reading
# stage that follows times the routed database on this extraction instead.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set run_dir $::env(PNR_RUN)
set lef $::env(FLOW_HOME)/platforms/asap7/lef
foreach file [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef $stats_master.lef $queue_master.lef $record_master.lef] {
  read_lef $lef/$file
}
read_def $run_dir/16_hold.def

# set each cut's resistance from the kit's wire values
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract once and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/$extraction_rules
write_spef $run_dir/17_final.spef
puts "extraction: $run_dir/17_final.spef written"
