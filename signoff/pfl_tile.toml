# PFL linking tile: implementation
include = "signoff/pfl_tile.limits.toml"
design = "designs/pfl_tile.json"

[files]
synth = "build/pfl_tile/synth/1_synth.v"
def = "build/pfl_tile/6_final.def"
gds = "build/pfl_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfl_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfl_tile.sdc"]

# Scan is inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains after placement, while the RTL ties scan_out low"

# Port budgets, derived from the top floorplan in the tile constraints

# Element and output buffer requests: tile flop to SRAM pin
[[timing.port]]
name = ["trk_rd_en", "trk_rd_addr*", "calo_rd_en", "calo_rd_addr*", "out_wr_en", "out_wr_addr*", "out_wr_data*"]
modes = ["func"]
output_ns = [0.0, 0.2]

# Element read data: SRAM output to tile flop
[[timing.port]]
name = ["trk_rd_data*", "calo_rd_data*"]
modes = ["func"]
input_ns = [0.0, 0.3]

# Handshakes with the feeder and the drain, configuration and reset from the core
[[timing.port]]
name = ["region_valid", "region_slot*", "region_tag*", "region_trk_words*", "region_calo_words*", "region_truncated",
        "record_release", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["region_release", "region_release_slot*", "record_valid", "record_slot*", "record_words*", "event_parity_error"]
modes = ["func"]
output_ns = [0.0, 0.25]

# Scan and test ports in any mode, and every port in scan shift: half the period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads at every port, as at the top
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Test mode reaches no logic inside the tile
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's reset comes already synchronized from the top, so the tile has no reset bypass, and its clock gates take scan_en alone; test_mode stays a tile port so that every tile sees the same test controls as the plan's port list"
