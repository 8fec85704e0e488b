# pfl_top settings

# Libraries
set cell_flavors {L R SL}
set tile_abstract_dir $::env(PFL_TILE_ABSTRACT)
set macro_lefs [list \
  [file join $::env(FLOW_HOME) platforms asap7 lef fakeregfile_128x64.lef] \
  [file join $tile_abstract_dir pfl_tile.lef]]
proc macro_libs {corner} {
  return [list \
    [file join $::env(FLOW_HOME) platforms asap7 lib NLDM fakeregfile_128x64.lib] \
    [file join $::tile_abstract_dir pfl_tile_$corner.lib]]
}

# Floorplan
set site_name asap7sc7p5t
set tap_distance 25
set tile_master pfl_tile
set sram_master fakeregfile_128x64
set edge_margin 5.0
set core_margin 1.08
set tile_channel_min 4.0
set tile_channel_max 10.0
set channel_pin_clearance 0.5
set sram_channel 18.0
set sram_pair_gap 1.08
set spine_gap_min 10.8
# The spine is sized for 45% logic density. At 60% its rows were 80% full after placement, hold repair
# found no room beside the flops, and setup fell from -83 to -149 ps between the tree and global routing.
set spine_density 0.45
set macro_halo 1.0

# Macros snap to whole sites and M5 tracks across (0.432 um), whole rows and M4 tracks up (2.16 um)
set macro_grid_x 0.432
set macro_grid_y 2.16

# Tile t stands in column t/2, above the spine for even t and below it for odd t
set tile_columns 4
proc tile_place {index} {
  return [list [expr {$index / 2}] [expr {$index % 2 == 0 ? "upper" : "lower"}]]
}

# SRAM pairs under each column, west to east, each facing a group of tile ports
set sram_classes {
  track trk_rd_*
  calo  calo_rd_*
  output out_wr_*
}

# Ports by edge
set pin_pitch 0.096
set west_layers {M4 M6}
set east_layers {M4 M6}
set north_layers {M5 M7}
set south_layers {M5 M7}
set west_pins {clk rst_n trk_valid trk_first trk_last trk_tag trk_data
               calo_valid calo_first calo_last calo_tag calo_data}
set east_pins {cand_valid cand_first cand_last cand_error cand_region cand_data}
set north_pins {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr}
set south_middle_pins {scan_en test_mode {scan_in[16]} {scan_out[16]}}

# Scan
set scan_enable_port scan_en
set scan_exclude {}
set scan_sync_first_patterns {*stage1_reg*}
set async_inputs {rst_n presetn}
set scan_band_height 4.32
# The scan enable and test mode reach their flops through a trunk of buffers at the SRAM channel ends
set test_trunk_ports {scan_en test_mode}
set test_trunk_buffer BUFx16f_ASAP7_75t_R
set test_branch_buffer BUFx12f_ASAP7_75t_R
set test_trunk_layers M6-M7
# Once the tree is built, each chain is restitched so that flops on one clock leaf follow each other.
# Stitched by place alone, the chains changed leaf at three hops in four, and the skew between leaves
# cost some 4,200 hold buffers on the shift paths.
set scan_restitch_by_leaf 1
# Chains 0 to 15 start at the scan entry register that the RTL puts between each scan_in port and its
# tile, pass through two of the tile's chains, and end with a segment of the top's own flops.
set scan_chains [list clk {} pclk {{scan_out[16] scan_in[16]}}]
for {set chain 0} {$chain < 16} {incr chain} {
  dict lappend scan_chains clk [list "scan_out\[$chain\]" "scan_out\[$chain\]" "scan_in\[$chain\]"]
}

# Power grid
set grid_pin_layer {}
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set rail_feed_every 4
set rail_feed_offsets {VDD 0 VSS 2}
set rail_feed_min_length 100
set m7_strap {width 0.544 spacing 0.48 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 3.4 pitch 10.0 offset 2.0}
set bump_pitch 40.0
set bump_pad 16.0
set m9_width 4.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set signal_layers M2-M7
set clock_layers M4-M7
# The placer aims at the utilization itself, so that the bands fill evenly. Routability-driven
# placement swells cells where trial routes are crowded (target 90% of the routing capacity).
# Timing-driven placement repairs slew and timing at two points of its own, the first at 30% density
# overflow, while the cells still stand far from their final places. Kept, those repairs added 15.9%
# of cell area (release 1.1), most of which setup repair then held on to; the placement stage repairs
# once the cells stand, and the clock tree stage repairs setup, so the placer leaves the netlist alone.
set density_margin 0.0
set placement_options {-routability_driven -routability_target_rc_metric 0.9 -keep_resize_below_overflow 0}
set placement_guides {}
# The registers of each feeder, reader and drain stage start over the SRAM pairs that they write or
# read (a unit, the classes of its pairs, the band). Left free, the placer pulled the readers of
# columns 0 and 1 into column 2 beside the drain, and the feeders of columns 2 and 3 into column 1
# beside the stream bus, so that their SRAM buses crossed the middle of the spine. The drain stages
# and the feed stage sit in the lower band, whose rows the tile-side registers of the upper band
# leave freer; the drain's beats and the stream then run east along it. The configuration registers,
# which feed all eight tiles, start in the upper band over the middle of the spine: left free, the
# placer put them in the lower band, where their nets took 100 to 115 of its horizontal tracks along
# the middle, and the lower band's mean load there fell from 678 to 652 guide crossings with them
# above (run record *Global-route overflow of pfl_top*, run 48).
set unit_seeds {
  {gen_column[%c].gen_tile[%t].u_feeder.} {trk calo} tile
  {gen_column[%c].gen_tile[%t].u_reader.} {calo out} tile
  {gen_column[%c].gen_stage.u_drain_stage.} {calo out} lower
  {gen_column[%c].gen_entry.u_drain_entry.} {out} both
  {gen_column[%c].gen_feed_stage.u_feed_stage.} {trk} lower
  {u_core_config.} {1:out 2:trk} upper
}

# Clock tree
# The tree builder balances the tile clock pins by the insertion delay of the tile's timing view.
# The SRAM clock pins are taken off it and hung on the nearest leaf of the register tree, since the
# builder would else clock them early from a macro tree of their own.
set repair_corners {SS FF}
set clock_wire_layer M5
# LVT buffers: SLVT ones held 47.3 of the top's 119.8 uW of leakage at TT in release 1.1, ten times
# the LVT figure, for a clock latency at SS of 330 ps against 353 ps with LVT ones.
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 25
set cts_max_sink_slew 50
set cts_hung_pins {fakeregfile_128x64 {rclk wclk}}
# Aimed at the top registers' mean, the SRAM clock pins arrived 16 ps after their tiles' port registers
# on average in flat timing at SS, and one 34.5 ps after (at most 30), so each leads that mean by 16 ps
set sram_clock_offset -16.0
# An SRAM's buffer may hang on its nearest leaf net or up to this many nets above it
set sram_clock_levels 4
set test_mode_port test_mode
set hold_cells {HB*xp67_ASAP7_75t_*}
set port_buffer BUFx4_ASAP7_75t_R

# Abstract: the supply pins are the M9 straps, and every layer under M9 is closed but for a band of
# this width (um) along each edge where the layer has ports
set abstract_supply_layer M9
set abstract_edge_band 1.0

# Timing repair, in ps
set setup_margin 5
set hold_margin 5
# In the shift session the scan chains and resets are repaired to just under zero. At the shift period
# every path has setup slack to spare, and a margin there padded functional paths that then missed setup.
set scan_hold_margin -0.001

# Routing
# Signals and clocks stay on M2 to M7; M8 and M9 carry the supply mesh alone. Global routing holds back
# 15% of the tracks, against the platform's 25%, at which the spine showed overflow that detailed routing
# did not need. The SRAM pins are reached from the side on M4, with M5 blocked over each SRAM.
set global_route_adjustments {M2-M7 0.15}
# The gcell edges that the route left over capacity stood in strap columns that keep their rail feed
# stacks, whose M3 and M4 pads take tracks from the routes across the column. Within this margin (um)
# of each such edge the stacks move one strap column aside, away from the edge, and the nets are routed
# again, for a few rounds. A moved rail stands 27 um from one feed and 16.2 um from the next, in place
# of 21.6 um from both. Taking the stacks out instead left rails fed 43.2 um apart, and the drop rose
# to 2.1% on VDD and, with a wider margin, 2.7% on VSS (run record *Power and area recovery*).
set feed_relief_rounds 12
set feed_relief_margin 0.9
set antenna_diode ""
set macro_access_blocks {fakeregfile_128x64 M5}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_iterations 64
set route_seed 1

# Repair on the routed layout, in ps
set eco_setup_margin 0
set eco_hold_margin 5
