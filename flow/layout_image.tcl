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
# frame the die with room for the pins
set block [ord::get_db_block]
set die [$block getDieArea]
set margin 6.0
set left [expr {[dbu_to_um [$die xMin]] - $margin}]
set bottom [expr {[dbu_to_um [$die yMin]] - $margin}]
set right [expr {[dbu_to_um [$die xMax]] + $margin}]
set top [expr {[dbu_to_um [$die yMax]] + $margin}]
# keep the long side at 1000 pixels
set width [expr {int(1000 * min(1.0, ($right - $left) / ($top - $bottom)))}]
save_image -width $width -area [list $left $bottom $right $top] {*}$options $image

# list the spare cells' centres in pixels, to be marked on the picture
set scale [expr {$width / ($right - $left)}]
set marks [open $image.marks w]
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([dbu_to_um [$box xMin]] + [dbu_to_um [$box xMax]]) / 2.0}]
  set y [expr {([dbu_to_um [$box yMin]] + [dbu_to_um [$box yMax]]) / 2.0}]
  puts $marks [format "%d %d" [expr {round(($x - $left) * $scale)}] [expr {round(($top - $y) * $scale)}]]
}
close $marks
puts "picture of $stage in $image ([file size $image] bytes)"
