# pfl_tile settings

# Libraries
set cell_flavors {L R SL}
set macro_lefs {}
proc macro_libs {corner} {
  return {}
}

# Floorplan
set core_utilization 0.64
set die_aspect 1.5
set core_margin 1.08
set site_name asap7sc7p5t
set tap_distance 25
set macro_halo 0

# Port edge, west to east, each group centred at a share of the width
set pin_edge south
set pin_layer M5
set pin_pitch 0.192
set pin_groups {
  region  0.06 {region_valid region_slot region_tag region_trk_words region_calo_words
                region_truncated region_release region_release_slot}
  track   0.1667 {trk_rd_en trk_rd_addr trk_rd_data}
  calo    0.40 {calo_rd_en calo_rd_addr calo_rd_data}
  control 0.50 {clk rst_n scan_en test_mode scan_in scan_out}
  config  0.62 {cfg_generation cfg_reset_values cfg_thr_em cfg_thr_had cfg_thr_mu cfg_thr_neutral}
  output  0.8333 {out_wr_en out_wr_addr out_wr_data record_valid record_slot record_words
                record_release event_parity_error}
}

# Scan
set scan_enable_port scan_en
set scan_exclude {}
set scan_sync_first_patterns {}
set async_inputs {}
set scan_band_height 4.32
# Once the tree is built, each chain is restitched so that flops on one clock leaf follow each other.
# Stitched by place alone, the chains changed leaf 2,968 times, and 1,048 of the tile's 1,366 hold
# buffers padded shift paths alone (release 1.1).
set scan_restitch_by_leaf 1
set scan_chains {
  clk {{scan_out[0] scan_in[0]} {scan_out[1] scan_in[1]} {scan_out[2] scan_in[2]} {scan_out[3] scan_in[3]}}
}

# Power grid
set grid_pin_layer M6
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set signal_layers M2-M6
set clock_layers M4-M6
set density_margin 0.08
set placement_options {}

# Start places by unit, as shares of the core: loader and record writer along the
# port edge, link lanes above them, the label network in the middle. Synthesis keeps
# only the registers' unit names, so these guide the registers, and the gates start
# beside them.
set placement_guides {
  u_loader[./]*        {0.0 0.55 0.0 0.3}
  u_region_ctrl[./]*   {0.0 0.55 0.0 0.3}
  u_record_writer[./]* {0.55 1.0 0.0 0.3}
  u_link_array[./]*    {0.0 1.0 0.3 1.0}
  u_sort[./]*          {0.0 1.0 0.3 1.0}
  u_label_net[./]*     {0.3 0.7 0.4 0.7}
  u_subtract[./]*      {0.3 0.7 0.4 0.7}
}

# Clock tree
# SLVT buffers keep the tree short, which limits what the 5% derates take from every path.
# LVT ones cut the tree's leakage from 8.8 to 1.1 uW at TT, but the tree needed 76 more of them,
# its workload power rose from 1.14 to 1.22 mW, and the ports launched some 45 ps later, which the
# top's SRAM write paths missed (run record *Power and area recovery*).
# The skew bound leaves the registers at the ports within the sign-off's 30 ps of their mean.
set repair_corners {SS FF}
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_max_skew 25
set cts_max_sink_slew 50
set cts_hung_pins {}
set test_mode_port test_mode
set hold_cells {HB*xp67_ASAP7_75t_*}
set port_buffer BUFx4_ASAP7_75t_R

# Timing repair, in ps
# Flat timing reads hold inside a block a few ps worse than the block alone, so the tile keeps 10 ps.
set setup_margin 5
set hold_margin 10
# In the shift session the scan chains and resets are repaired to just under zero. At the shift period
# every path has setup slack to spare, and a margin there padded functional paths that then missed setup.
set scan_hold_margin -0.001

# Routing
# Signals stay on M2 to M6, whose M6 carries the supply pins; M1 serves pin access alone.
# Global routing holds back 20% of the tracks, which leaves it without overflow.
set global_route_adjustments {M2-M6 0.20}
set antenna_diode ""
set macro_access_blocks {}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_iterations 64
set route_seed 1

# Repair on the routed layout, in ps
set eco_setup_margin 0
set eco_hold_margin 5

# Abstract
set abstract_port_band 1.0

# Loops to report on the finished layout: the label network's two half rounds
set register_loops {
  label_first  {u_label_net.labels*}           {u_label_net.g_*.middle_q*}
  label_second {u_label_net.g_*.middle_q*}     {u_label_net.labels*}
}
