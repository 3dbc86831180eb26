# Kolkwitzia-PSE 1.2 GHz grade: settings that differ from the 1.0 GHz grade
#
# Plain "set name value" lines only, read after settings.tcl and
# route_settings.tcl. Outline, macros, pins, grid, slices and spares stay
# those of the 1.0 GHz grade, so that either grade fits the same slot.

# SLVT cells are open to every repair, for logic only: flip-flops, clock
# gates and latches stay LVT as the specification's threshold rule asks.
# The project's threshold check holds the SLVT share under 35% of cells.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DLL*_ASAP7_75t_R DHL*_ASAP7_75t_R
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL}

# filler in all three thresholds, since a gap takes the implant of its
# neighbours
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# clock tree
# Larger leaf clusters give a shallower tree: on the placement of release
# 1.2 the builder made 7 levels in place of 10, with 40% fewer buffers, and
# the registers' mean arrival at the slow corner came 36 ps earlier
# (273 ps against 309). The reset pin's bound (one period, which the
# input's budget shares with the tree's latency) and the shorter period
# both want the earlier clock; more registers on a leaf also put more
# launch and capture pairs on one buffer.
set clock_cluster_size 64
set clock_cluster_diameter 60
