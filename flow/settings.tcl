# Kolkwitzia-PSE layout settings
#
# Plain "set name value" lines only: scripts/check_floorplan.py reads this
# file too.

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set thread_count 4

# inputs
set netlist build/synth/kpse.v
set sdc_layout constraints/kpse_flow.sdc
set sdc_func constraints/kpse_func.sdc
set top kpse

# floorplan
set core_utilization 53
set core_aspect 1.6
set core_margin 2.16
# The outline of release 1.0 (run final_6), kept while the netlist changes.
# Left empty, the core is sized from the netlist at the utilization above.
set core_size {196.128 122.58}
set keepout_fraction 0.2
set macro_halo 2.16

# statistics banks, against the north edge, facing across the channel
set stats_master fakeram_256x128
set stats_west_um 30.24
set stats_channel_um 20.304
set stats_orientations {MY R0}

# queue macro, between the statistics and record banks, pins west towards
# the scheduler
set queue_master fakeregfile_128x64
set queue_y_fraction 0.40
set queue_orientation R0
# Left empty, the queue stands halfway between the statistics banks' east
# side and the record banks; a share of the core width places it there
# instead.
set queue_x_fraction {}

# record banks, side by side above the SATD band, pins west towards
# decision and drain
set record_master fakeram7_256x32
set record_east_um 19.44
set record_gap_um 10.8
set record_south_um 34.56
set record_orientations {R0 R0}

# pins
set pin_file flow/kpse.pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_end_margin 2.0

# power grid
set grid_pin_layer M9
set grid_m5 {0.12 5.4 1.08}
set grid_m6 {0.288 5.4 0.54}
set grid_m7 {0.544 10.8 4.32}
set grid_m8 {1.6 21.6 6.48}
set grid_m9 {1.6 21.6 8.64}
set grid_macro_m5 {0.12 2.16 0.54}
set grid_cut_pitch_m6_m7 0.08
set grid_cut_pitch_m8_m9 0.114

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit_um 30

# scan
set scan_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_tie_master TIELOx1_ASAP7_75t_R
set scan_enable_port scan_en
set scan_chains 9

# slices: x and width from the core's west edge, the accumulators below the
# statistics banks, the SATD registers from the south edge up. An
# accumulator region of two numbers runs down to the south edge; a third
# number gives its height, in the rows just under the statistics banks.
# The SATD band's first tier starts at its west or east end.
set accum_region {6.48 86.4}
set satd_region {95.04 77.76 29.7}
set satd_first_column west
set slice_row_tolerance 1
set slice_site_tolerance 2

# placement
set place_density 0.60
# Routing demand that the placer's routability pass aims at, as a share of
# capacity. At the block's default of 0.9 the SATD adder columns still ran
# at 115% of what detailed routing can fill, and the repairs after the first
# global route tipped 1 to 3 edges over; at 0.8 the tightest gcell reads 107%.
set place_routing_target 0.8
# Keep flip-flops, clock gates and latches on LVT: without this, repair picks
# RVT twins of most flip-flops, against the specification's Vt rule.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL
  DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DLL*_ASAP7_75t_R DHL*_ASAP7_75t_R}

# spare cells
# Cluster centres lie on a checkerboard whose pitch divides the core evenly
# and is at most spare_pitch_um. Beside a macro or the keep-out a cluster
# can stand well off its centre (up to 14.7 um in run spares_1), so the
# lattice alone bounds no reach: the stage adds clusters until every
# sampled point lies within spare_reach_um of a whole cluster, and the
# spare check measures the reach of each function on the final layout.
# A clock gate stands in every second cluster and in every cluster beside
# the slice regions, whose registers are gated.
set spare_pitch_um 16
set spare_functions {inv INVx1_ASAP7_75t_L 2 buf BUFx2_ASAP7_75t_L 1 nand2 NAND2x1_ASAP7_75t_R 1 nor2 NOR2x1_ASAP7_75t_R 1 and2 AND2x2_ASAP7_75t_R 1 or2 OR2x2_ASAP7_75t_R 1 aoi21 AOI21x1_ASAP7_75t_R 1 oai22 OAI22x1_ASAP7_75t_R 1 xor2 XOR2x2_ASAP7_75t_R 1 ao22 AO22x1_ASAP7_75t_R 1 fa FAx1_ASAP7_75t_R 1 ao32 AO32x1_ASAP7_75t_R 1 hb HB1xp67_ASAP7_75t_R 1}
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_gate_master ICGx1_ASAP7_75t_L
set spare_gate_every 2
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12
set spare_run_um 3.0
# The repairs behind the tree pad the hold cells by a site on each side,
# and the spare hb is one of them, so it is placed with that gap.
set spare_padding_sites {hb 1}
set spare_dense_share 0.60
set spare_region_margin_um 4
set spare_reach_um 19

# placement checks, the flavour of every flip-flop, latch and clock gate
set sequential_flavour_pattern {_ASAP7_75t_L$}

# routing
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set supply_layer_top M9

# drop estimate
set ir_activity 0.2

# timing report
set ocv_derate 0.05
set macro_derate 0.10
