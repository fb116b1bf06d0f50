# ---------------------------------------------------------------------------
# settings.tcl : flow settings of sqm_chip, by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set kit_ref       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef      $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef      $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef       $kit_ref/sg13g2_io/lef/sg13g2_io.lef
set sram_cell     RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_lef      $kit_ref/sg13g2_sram/lef/$sram_cell.lef
set slow_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib]
set fast_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]
set site_name     CoreSite
set site_width    0.48
set row_height    3.78

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Utilization of the free area (core less SRAMs, halos and notch). The
# core is sized for the cell area after routing, which the placement
# repairs, the gated clock trees and the hold buffers of release 1.3 take
# to about 1.09 times the synthesized area (1.08 routed at 55.0%, against
# the ceiling of 55%).
set target_util   0.52
set place_growth  1.09

# Pad ring: outer pad edge to die edge holds the bond pads and the seal ring
set bond_pad      70.0
set seal_margin   70.0
set pad_depth     180.0
set pad_pitch     80.0
set corner_size   180.0
set pad_gap_min   2.0
# Room between the pad ring and the core for the core ring and pad wires
set core_channel  50.0

# SRAM tiles: halo, datapath band between the halos, channels between tiles
set macro_halo    30.0
set band_height   60.0
set channel_01    60.0
set channel_12    0.0

# Tiles: lanes 0 to 2 stand in a column on the west edge from the south, lane
# 3 in the south-east corner. In each tile the I memory is the lower one,
# mirrored so its pins face up, and the Q memory faces down.
set lane_column   {0 1 2}
set lane_corner   3
set macro_orient  {i MX q R0}

# Notch (north-east corner of the core): a sixth of the core rectangle
set notch_share   [expr {1.0 / 6.0}]
set notch_height  765.0
# Cell-free band along the notch's west and south edges, about two gcells
set notch_channel 15.0

# Pads by side, listed from south to north (west, east) or west to east (south, north)
set pads(west) {
  u_pad_iovss_w0 u_pad_vdd_w0
  u_pad_adc_q_0 u_pad_adc_q_1 u_pad_adc_q_2 u_pad_adc_q_3
  u_pad_adc_q_4 u_pad_adc_q_5 u_pad_adc_q_6 u_pad_adc_q_7
  u_pad_vss_w0 u_pad_adc_clk
  u_pad_adc_i_0 u_pad_adc_i_1 u_pad_adc_i_2 u_pad_adc_i_3
  u_pad_adc_i_4 u_pad_adc_i_5 u_pad_adc_i_6 u_pad_adc_i_7
  u_pad_vdd_w1 u_pad_iovdd_w0
}
# The upper east pads face the notch, which carries no wires, so their nets
# must climb the channel between the core and the pads. The supply pads take
# those places and the signal pads sit as low as the side allows.
set pads(east) {
  u_pad_iovdd_e0
  u_pad_rd_data_0 u_pad_rd_data_1 u_pad_rd_data_2 u_pad_rd_data_3
  u_pad_rd_data_4 u_pad_rd_data_5 u_pad_rd_data_6 u_pad_rd_data_7
  u_pad_rd_clk u_pad_rd_valid u_pad_rd_first
  u_pad_rd_data_8 u_pad_rd_data_9 u_pad_rd_data_10 u_pad_rd_data_11
  u_pad_rd_data_12 u_pad_rd_data_13 u_pad_rd_data_14 u_pad_rd_data_15
  u_pad_iovss_e0 u_pad_vdd_e0 u_pad_iovdd_e1 u_pad_iovss_e1 u_pad_vss_e0
}
set pads(south) {
  u_pad_vss_s0 u_pad_iovdd_s0 u_pad_test_mode u_pad_scan_en
  u_pad_ring_load u_pad_ring_din u_pad_ring_clk u_pad_vdd_s0
  u_pad_clk u_pad_rst_n u_pad_epoch u_pad_ring_dout
  u_pad_iovss_s0 u_pad_vss_s1
}
set pads(north) {
  u_pad_vdd_n0 u_pad_vss_n0 u_pad_vdd_n1 u_pad_vss_n1
}
set pad_corner    sg13g2_Corner
set pad_fillers   {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                   sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers  Metal2-Metal5
set all_layers    {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set ring_width    10.0
set ring_spacing  5.0
set ring_offset   4.0
set pad_feed_width 20.0
# Room between a pad feed and the other supply net: TopMetal1's spacing
# rule with some margin, and on TopMetal2 the 5 um that wide lines need
set pad_feed_clearance {TopMetal1 2.0 TopMetal2 5.0}
set rail_width    0.44
set m4_width      1.8
set m4_pitch      50.4
set m5_width      1.8
set m5_pitch      45.36
set tm1_width     6.0
set tm1_pitch     100.0
set tm2_width     5.0
set tm2_pitch     100.0
set sram_m5_width 2.0
set sram_m5_pitch 20.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_seed    1
# The tree, hold buffers, spare cells and decap add about 7% to the placed
# area. At a target density of 0.60 the logic beside lane 3's tile packed
# past 70% and overflowed at global route, so the placer spreads further.
set place_density 0.55

# Readout output stage: transmitter, divider and scan-out muxes stay in a
# region above lane 3's tile and below the notch, beside the readout pads.
# Left free, the placer pulls them to the notch's west edge at the height of
# their pads, and their wires then cut across the notch.
set readout_width 320.0
set readout_cells {u_core.u_readout_tx.* u_core.u_div_rd.* u_core.u_mux_rd.*
                   u_core.u_rst_rd.* u_test_mux_*}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
# Layer values (kohm and pF per um) are those of the kit's LibreLane set-up.
# Metal1 carries no signal wires, so its capacitance is left near zero.
set rcx_rules     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set layer_rc {
  Metal1  8.54576e-03 1.0e-10
  Metal2  2.53519e-03 1.69121e-04
  Metal3  1.54329e-03 1.82832e-04
  Metal4  6.31424e-04 1.66454e-04
  Metal5  6.84051e-04 8.57431e-05
}
set via_rc {
  Via1    2.0e-03
  Via2    2.0e-03
  Via3    2.0e-03
  Via4    2.0e-03
  TopVia1 4.0e-04
  TopVia2 2.2e-04
}
# Sign-off extracts nominal RC and takes 1.12 times its capacitance at the
# slow corner and 0.88 times at the fast one. The flow's estimates do the
# same, or long nets with small drivers look 0.3 ns faster than signed off.
# The scan shift scenes are scaled like their corners. Unscaled, hold repair
# saw chain links between clock branches up to 0.03 ns better at the fast
# corner than sign-off does, and left them without delay.
set corner_cap_scale {slow 1.12 fast 0.88 shift_slow 1.12 shift_fast 0.88}
set signal_rc     {2.07259e-03 1.73072e-04}
set clock_rc      {2.48603e-03 1.44812e-04}

# Cells that repair and the tree builder must not add
set layout_dont_use {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
  sg13g2_sdf* sg13g2_dfrbp* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn* sg13g2_einvn* sg13g2_decap* sg13g2_fill*
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds clock nets as well, so leaves hold at
# most eight sinks. No distance between tree buffers is given: the tree
# builder then spaces them by itself, and a set distance of 160 um doubled
# the latency of clk (5.0 against 2.9 ns) for 800 more buffers.
set cts_cluster_size    8
set cts_max_skew        0.20
set cts_max_slew        0.25
set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_muxes         {u_core.u_mux_adc.u_cell u_core.u_mux_ring.u_cell u_core.u_mux_rd.u_cell}
set sram_clock_levels   2
set sram_clock_buffer   sg13g2_buf_8
set clock_test_buffer   sg13g2_buf_16

# Scan shift holds port registers within 1.5 ns of the mean clock arrival;
# the divider, a port register of rd_clk, is kept within 1.2 ns.
set divider_clock        u_core.u_div_rd.divided*/CLK
set divider_skew         1.2
set divider_clock_buffer sg13g2_buf_2
# Three buffers served release 1.1; the netlist of change C6 needed more
set divider_buffers_max  8

# Readout bus: the output registers launch this long after rd_clk leaves the
# divider, counted at the fast corner (0.7 ns and 0.05 ns for the routes)
set rd_clk_source       u_core.u_div_rd.u_buf/X
set readout_registers   u_core.u_readout_tx.rd_*
set readout_mux_input   u_core.u_mux_rd.u_cell/A0
set readout_lag         0.75
set readout_delay_cell  sg13g2_dlygate4sd3_1
set clock_leaf_buffer   sg13g2_buf_4

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Hold is repaired to 0.1 ns in hand, the margin that hold into the kit's
# SRAMs is known to need. A margin of 0.15 ns kept 0.128 ns at sign-off,
# where 0.1 ns keeps 0.064 ns on the readout's clk to clk_rd paths, but its
# 20,000 um2 of hold buffers took the routed utilization to 55.3%.
# Setup is repaired to 0.75 ns in hand at the tree and at global route, and
# hold repair keeps that much: with 0.05 ns, sign-off found the slowest path
# 0.38 ns from its end, a gather word from lane 1 across to the readout.
set setup_margin  0.75
set hold_margin   0.10

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Groups are dropped on flops until every flop has one within spare_radius,
# and then move up to spare_shift, which leaves 5 um for legalization under
# the 200 um rule that the global-route stage checks. Each group
# holds two flops, nine gates and two buffers (about 320 um2). Two a21oi a
# group let a change that needs one for each of the 16 channels, as change C6
# did, take eight groups instead of sixteen.
set spare_radius   180.0
set spare_shift    15.0
set spare_limit    200.0
# Each group then moves, in steps of spare_step up to spare_reach and as far
# as the flops that only it covers allow, to the spot whose density window
# (spare_window, as the layout check's) ends least full. spare_footprint is
# half the side of the square that a legalized group covers.
set spare_window    100.0
set spare_reach     50.0
set spare_step      5.0
set spare_footprint 12.0
set spare_group {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_2   2
  sg13g2_nor2_2    2
  sg13g2_inv_4     1
  sg13g2_mux2_2    1
  sg13g2_a21oi_2   2
  sg13g2_xor2_1    1
  sg13g2_buf_4     1
  sg13g2_buf_8     1
}
set tie_low        sg13g2_tielo
set tie_high       sg13g2_tiehi
set tie_fanout     8

# ---------------------------------------------------------------------------
# Decap
# ---------------------------------------------------------------------------
# Decap fills the row gaps and is then thinned evenly to decap_share of the
# standard-cell area. Every bin of decap_bin with logic must keep some.
set decap_cells    {sg13g2_decap_8 sg13g2_decap_4}
set gap_cells      {sg13g2_fill_2 sg13g2_fill_1}
set decap_share    0.045
set decap_minimum  0.04
set decap_bin      200.0

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Metal2 carries most pin access, so global routing keeps more of its tracks
# free than of the layers above. A cut of 0.65 left five gcells over capacity
# in lane 3's channel state, and 0.55 left one gcell over once the clock
# tree stopped copying the test clock muxes, so the cut is 0.50. Lane 2's
# channel state then came out one vertical track short in two gcells, and
# Metal4, the other vertical layer, gives up fewer of its tracks. Release
# 1.3's wider core, at 0.50, left one Metal3 gcell over at the pin-row end of
# lane 1's I memory or one Metal2 gcell over lane 0's Q memory, so both
# give up 0.45.
set layer_adjustments {
  Metal2 0.45
  Metal3 0.45
  Metal4 0.10
  Metal5 0.15
}

# Antenna repair keeps this share (in percent) below the kit's ratios
set diode_cell     sg13g2_antennanp
set antenna_margin 30

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set antenna_rounds 3
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

