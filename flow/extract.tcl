# Kolkwitzia-PSE routed wire extraction

# Runs in OpenROAD, in a session of its own, on a routed stage's DEF. The
# router's own extractor gives these layouts about 9% more wire capacitance
# than OpenROAD's with the same rules file, and sign-off extracts in
# OpenROAD, so every routed step reads this extraction.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)
set lef $platform_dir/lef
foreach file [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef $stats_master.lef $queue_master.lef $record_master.lef] {
  read_lef $lef/$file
}
read_def $def

# set each cut's resistance from the kit's wire values
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract once; the rules have one model, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $spef
puts "extraction: $spef written from $def"
