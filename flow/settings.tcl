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
set site_name     CoreSite
set site_width    0.48
set row_height    3.78

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Utilization of the free area (core less SRAMs, halos and notch), counted
# after placement, whose repairs add about 5% to the synthesized cell area
set target_util   0.52
set place_growth  1.05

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
set pads(east) {
  u_pad_iovdd_e0
  u_pad_rd_data_0 u_pad_rd_data_1 u_pad_rd_data_2 u_pad_rd_data_3
  u_pad_iovss_e0
  u_pad_rd_data_4 u_pad_rd_data_5 u_pad_rd_data_6 u_pad_rd_data_7
  u_pad_vdd_e0 u_pad_rd_clk u_pad_rd_valid u_pad_rd_first
  u_pad_rd_data_8 u_pad_rd_data_9 u_pad_rd_data_10 u_pad_rd_data_11
  u_pad_iovdd_e1
  u_pad_rd_data_12 u_pad_rd_data_13 u_pad_rd_data_14 u_pad_rd_data_15
  u_pad_iovss_e1 u_pad_vss_e0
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
set place_density 0.60
