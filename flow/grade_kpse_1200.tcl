# Kolkwitzia-PSE 1.2 GHz grade settings
#
# Plain "set name value" lines only: the project's checks read them too.

# SLVT cells are open to every repair, for logic only: flip-flops, clock
# gates and latches stay LVT as the specification's threshold rule asks.
# The project's threshold check holds the SLVT share under 35% of cells.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DLL*_ASAP7_75t_R DHL*_ASAP7_75t_R
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL}

# Swap SLVT cells back to their LVT twins on the routed database wherever
# setup keeps the stage's margin (vt_swap_margin), since the repairs also leave them on paths
# with slack to spare. On release 1.5's netlist 42 of 2,196 stayed SLVT.
set vt_swap_pairs {_ASAP7_75t_SL _ASAP7_75t_L}

# filler in all three thresholds, since a gap takes the implant of its
# neighbours
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

