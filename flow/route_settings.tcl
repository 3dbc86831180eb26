# Kolkwitzia-PSE clock tree and routing settings
#
# Plain "set name value" lines only, read after settings.tcl.

# session
set route_threads 8
set corners {slow fast}
set corner_libraries {slow SS fast FF}

# clock tree
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
# Left to itself, the tree builder sized its leaf clusters by the placement:
# 82 more spare cells split the gated branches into clusters of 4 to 15
# registers and took clk from 812 to 1,312 buffers (+1.4 mW at TT). With
# the cluster size and span given, both placements took about 690.
set clock_cluster_size 40
set clock_cluster_diameter 40
# Size the leaf drivers to a cluster's load and the trunk to its span. A
# cluster of up to 40 clock pins and 40 um of wire loads its driver with at
# most about 46 fF, which a BUFx8 drives; left to choose, the tree builder
# put a BUFx12f on 678 of the 787 nets, and in the tall outline padded the
# branches below the clock gates up to 1,170 buffers.
set clock_tree_options {-sink_clustering_buffer BUFx8_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L}
set sram_clock_pins {clk rclk wclk}
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_levels_up 3
set enable_buffer BUFx4f_ASAP7_75t_R
# Buffer the ports with LVT cells in both grades. Left to pick the fastest
# usable buffer, the 1.2 GHz grade took SLVT ones, whose shorter input paths
# raised the hold that its timing model asks at the register port's inputs
# from 18 to 52 ps at SS and cost more delay cells there.
set port_buffer_cell BUFx3_ASAP7_75t_L
set enable_buffer_um 15
set port_register_window 30

# timing repair
# Hold is padded to no margin behind the tree and at global route, on
# estimated wires, and to 5 ps on the routed wires (stage 16_hold).
set setup_margin 0
set hold_margin 0
# Hold is repaired with the delay cells, which give about twice a buffer's
# delay for its area (HB4xp67 34 ps at the fast corner, BUFx4 18 ps). The
# other repairs keep them out, for their slow edges.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_cell_padding 1
# options of the router's own that its hooks add to the repairs
set setup_repair_options {}
set hold_repair_options {}

# global route
# Capacity cuts per layer, from the congestion map of the first routes. Use
# is under 30% on every layer. The busiest place is the SATD band, whose
# register columns block most M2 tracks, so its horizontal routes run on M4
# and M6, which keep all their tracks. M2 keeps a share for pin access, and
# the vertical layers, with room to spare, give some.
set route_adjustments {M2 0.10 M3 0.10 M4 0 M5 0.10 M6 0 M7 0.10}
# Detailed routing starts only on a global route without overflow. On the
# netlist of release 1.0 the 10 edges left after repair came from the
# residual bus, which ran along the south edge to its registers at the SATD
# band's west end, and from the band's tiers, which all ran west to east.
# With both changed the routes close with none.
set route_overflow_allowed 0
set pin_access_masters {fakeregfile_128x64}
set pin_access_layer M5
set pin_access_strip 0.4

# detailed route, started only within this setup slack (ps) at the slow corner
set route_start_slack -20
set route_end_iteration 64

# filler in both thresholds, since a gap takes the implant of its
# neighbours; the decaps first so that they take the wide gaps
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Extraction of the routed stages, in OpenROAD as sign-off extracts: the
# kit's rules file, and each cut's resistance from the kit's wire values
set extraction_rules rcx_patterns.rules
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# final stage and views
set physical_only_masters {TAPCELL* FILLER* DECAP*}

# ECO on the routed database: share of each slew limit kept in hand
set eco_slew_margin 10

# Threshold recovery after the slew repair (stage 15_vt): each pair is the
# suffix of a master and that of its slower twin of the same footprint. A
# grade that leaves every cell as the repairs chose it lists none.
set vt_swap_pairs {}
# Keep 5 ps of setup on every path through a swapped cell. At the repairs'
# 0 ps the 1.2 GHz grade of release 1.5 swapped 8 more cells for 0.16 uW of
# leakage at SS and kept +0.2 ps, with nothing left for an ECO.
set vt_swap_margin 5

# metal-only ECO on spare cells, whose functions and masters stand with the
# spare stage's settings
set eco_threads 4
set spare_clocked {dff icg}
set spare_clock_pin CLK
# Farthest a gate may land from the mean of its pins (um, along x plus y)
set eco_spare_reach 50
