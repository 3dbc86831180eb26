# Kolkwitzia-PSE layout picture

source [file join [file dirname [info script]] common.tcl]

set stage 8_detail
if {[info exists ::env(PNR_IMAGE_STAGE)]} {
  set stage $::env(PNR_IMAGE_STAGE)
}
set image $run_dir/layout.png
if {[info exists ::env(PNR_IMAGE)]} {
  set image $::env(PNR_IMAGE)
}

foreach lef [tech_lefs] {
  read_lef $lef
}
read_def [stage_file $stage def]

# Draw the cells as outlines, without their own layers or the supply
# straps; make packs the colours into a palette afterwards.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 V0 V1 V2 V3} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$options $image
puts "picture of $stage in $image ([file size $image] bytes)"
