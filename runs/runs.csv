run,date,commit,stage,evaluators,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
slices_freed,2026-12-20,392845e,detailed placement,4,,,,,,,,"stand-in netlist of 44,000 cells; slice registers freed after global placement, 1,625 of 3,506 left their slots; kept fixed since (slices_fixed.rst)"
trial_1,2026-12-20,392845e,detailed placement,4,72135,10123.7,-354.8,-137032.8,4.0,0,,"netlist of the RTL in progress, 50,009 cells; utilization 52.75%; 24 cells under the keep-out cut off VSS (keepout_rail.rst)"
trial_2,2026-12-20,fd279d4,detailed placement,4,71180,10103.4,-384.5,-97343.1,4.0,0,,"row under the keep-out removed, M6 every 5.4 um and M7 every 10.8 um; drop estimate 2.57% VDD and 2.38% VSS (keepout_rail.rst)"
main_1,2026-12-20,fd279d4,detailed placement,4,69922,9900.7,-428.0,-93722.2,4.0,0,,"first placement of the synthesized netlist, 49,650 cells; utilization 52.73%; drop estimate 2.19% and 1.84%; worst path from the transpose buffer, fixed in slices (first_placement.rst)"
main_2,2026-12-20,8d2d199,detailed placement,4,66543,9653.2,-349.3,-64718.1,4.0,0,,"transpose buffer left to the placer; drop estimate 1.83% VDD and 2.43% VSS; worst paths in the SATD column adders (first_placement.rst)"
