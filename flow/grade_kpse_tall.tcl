# Kolkwitzia-PSE tall derivative settings
#
# Plain "set name value" lines only: the project's checks read them too.

# floorplan: width over height 1:1.6, the core sized from the netlist at the
# same utilization
set core_aspect 0.625
set core_size {}

# statistics banks: flush with the north edge as in the 1.0 GHz grade, with
# the same offset from the west edge and the same channel

# queue macro on the east side under the keep-out, pins west towards the
# scheduler, beside the request pins
set queue_x_fraction 0.85
set queue_y_fraction 0.50

# record banks against the east edge, above the SATD band's east end, where
# the band's last tier ends, and east of the accumulator array
set record_east_um 2.16
set record_south_um 34.56

# pins: residual links on the east edge at the SATD band, request links
# above them beside the queue, tree output on the south edge west of the band
set pin_file flow/kpse_tall.pins

# slices: the accumulator array keeps its 1.0 GHz size in the rows just
# under the statistics banks, moved 3.24 um west to clear the record banks'
# halo; the SATD band keeps its size along the south edge at the east end,
# with its first column at the east beside the residual pins
set accum_region {3.24 86.4 35.64}
set satd_region {40.608 77.76 29.7}
set satd_first_column east
