# Kolkwitzia-PSE filler

source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 11_groute

# Fill every gap in the rows before detailed routing: the decaps carry M1
# shapes of their own, which wires routed first could touch.
filler_placement $filler_masters
global_connect
check_placement

puts "fill: [count_instances DECAP*] decaps, [count_instances FILLER*] fillers"

save_stage 12_fill
