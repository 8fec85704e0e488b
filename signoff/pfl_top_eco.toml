# PFL partition top level: counter saturation ECO on release 1.2
include = ["signoff/pfl_top.limits.toml", "signoff/pfl_top.bumps.toml"]
name = "pfl_top_eco"
design = "eco/pfl_top_eco.json"

[files]
synth = "build/pfl_top_eco/synth/1_synth.v"
def = "build/pfl_top_eco/6_final.def"
gds = "build/pfl_top_eco/6_final.gds"

# Release 1.2's routed top as the start
[frozen]
start = "build/pfl_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 55 gates of u_core_counters that drove only the old next state of the changed registers (the low parts and
# carries of the five error counters), which the ECO stage removes once the patched cones drive those registers
except = ["_50677_", "_50678_", "_50679_", "_50680_", "_50681_", "_50682_", "_50683_", "_50684_", "_50685_",
          "_50686_", "_50687_", "_50688_", "_50689_", "_50690_", "_50691_", "_50692_", "_50693_", "_50694_",
          "_50695_", "_50696_", "_50697_", "_50698_", "_50699_", "_50700_", "_50701_", "_50702_", "_50703_",
          "_50704_", "_50705_", "_50706_", "_50707_", "_50708_", "_50709_", "_50710_", "_50711_", "_50712_",
          "_50713_", "_50714_", "_50715_", "_50716_", "_50717_", "_50718_", "_50719_", "_50720_", "_50721_",
          "_50722_", "_50723_", "_50724_", "_50725_", "_50726_", "_57336_", "_57337_", "_57338_", "_57339_",
          "_57340_"]
reason = "the saturation change is an ECO on the signed-off release 1.2 top: only the cones of the changed counter registers may change, and their old gates are removed"

# No start cell may move
[[goal]]
figure = "cells_moved"
max = 0

# The trial ECO run added 179 cells: 174 gates and inverters of the patched cones, with the cones' own copy of
# each counter's incrementer, and 5 from setup repair. The bound leaves a fifth for repair and hold buffers
# that a later start or library could call for.
[[goal]]
figure = "cells_added"
max = 215

# Exactly the listed gates of the old cones
[[goal]]
figure = "cells_removed"
max = 55

# The trial ECO run rerouted 427 nets: the new nets, the nets whose pins changed, and neighbours and trunks that
# the router moved aside. The bound leaves a fifth for the router's choices.
[[goal]]
figure = "nets_rerouted"
max = 512

# Start cells keep their size
[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/pfl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfl_top.sdc"]

# SRAM power for the drop, as the specification counts it
[power]
macro_mw.fakeregfile_128x64 = 3.0

# Bump feed points, copied from the power grid stage by make bumps
[[rebuilt]]
committed = "signoff/pfl_top.bumps.toml"
built = "build/pfl_top/bumps.toml"

# Element and output buffers
# The view is the kit's without its power tables (make build/macros/fakeregfile_128x64.lib), so that
# each SRAM draws the 3 mW of [power] alone, as the specification gives for IR analysis.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/macros/fakeregfile_128x64.lib"
model = ["build/pfl_top_eco/src/rtl/sim/fakeregfile_128x64.v"]

# Hardened tile, with the views that its own run writes
[[macro]]
name = "pfl_tile"
lef = "build/pfl_tile/views/pfl_tile.lef"
gds = "build/pfl_tile/6_final.gds"
lib = { slow = "build/pfl_tile/views/pfl_tile_SS.lib", typical = "build/pfl_tile/views/pfl_tile_TT.lib", fast = "build/pfl_tile/views/pfl_tile_FF.lib" }

# Input bits that no logic reads
[[allow]]
what = "unread_input"
names = ["trk_data[63]", "trk_data[127]", "calo_data[63]", "calo_data[127]",
         "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]",
         "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "bit 63 of each element word is its parity, which the input ignores and the feeder recomputes before the SRAM write; the widest APB register holds 21 bits, so pwdata[31:21] is ignored on every write"

# Scan is inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches each chain from its scan entry register through the tile's chains and a segment of the top's flops, so that a flop drives each scan_out, while the RTL ties scan_out[16] low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are outside pins without timing, each taken through a two-stage synchronizer"

# In shift the sign-off searches no crossing, since the mode only shifts the chains. There the
# pins drive the resets directly, and the tester holds them steady.

# Handshakes between the APB block and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apply_req", "u_apb.snapshot_req", "u_apb.inject_req"]
reason = "four-phase request levels from the APB block, each taken into the core through a two-stage synchronizer"
gated_by = ["u_apb_reset_core_sync.stage2_reg"]

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.apply_ack", "u_core_counters.snapshot_ack", "u_core_inject.inject_ack",
        "u_core_config.reset_values", "u_core_config.generation", "core_rst_n_pipe"]
reason = "acknowledge levels and the core's status flags (reset configuration, generation, core in reset), each taken into the APB block through a two-stage synchronizer"

# Data held across the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_apb.applied_thr_em", "u_apb.applied_thr_had", "u_apb.applied_thr_mu", "u_apb.applied_thr_neutral"]
reason = "the applied copy stays unchanged while apply_req is up, and the core loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_counters.snapshot"]
reason = "the snapshot registers change on a snapshot request, and the APB block returns them only while its synchronized snapshot, core reset and reset configuration flags are clear; a core reset also clears them, which the APB block sees only two to three pclk cycles later, so a counter read in that window is not qualified in this release (mended in release 1.4, pfl_top_eco2)"
