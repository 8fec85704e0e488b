# PFL partition top level: snapshot hold ECO on release 1.3
include = ["signoff/pfl_top.limits.toml", "signoff/pfl_top.bumps.toml"]
name = "pfl_top_eco2"
design = "eco/pfl_top_eco2.json"

[files]
synth = "build/pfl_top_eco2/synth/1_synth.v"
def = "build/pfl_top_eco2/6_final.def"
gds = "build/pfl_top_eco2/6_final.gds"

# Release 1.3's routed top as the start
[frozen]
start = "build/pfl_top_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gate that drove the snapshot clock gate's old enable (take or core reset), which the ECO stage removes
# once the new enable (take or restore) drives the gate
except = ["_42236_"]
reason = "the snapshot hold change is an ECO on the signed-off release 1.3 top: only the snapshot's clock gate enable, the snapshot registers' data and the counter read check may change, and the old enable gate is removed"

# No start cell may move
[[goal]]
figure = "cells_moved"
max = 0

# The trial ECO run added 120 cells: 118 of the edit (an AND on each of the 112 snapshot registers' data,
# the take, the restore, the enable and the counter read check) and 2 buffers on the take's fanout. The
# bound leaves a fifth for repair and hold buffers that a later start or library could call for.
[[goal]]
figure = "cells_added"
max = 144

# Exactly the old enable gate
[[goal]]
figure = "cells_removed"
max = 1

# The trial ECO run rerouted 259 nets: the new nets, the nets whose pins changed, and neighbours and
# trunks that the router moved aside. The bound leaves a fifth for the router's choices.
[[goal]]
figure = "nets_rerouted"
max = 311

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
model = ["build/pfl_top_eco2/src/rtl/sim/fakeregfile_128x64.v"]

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
reason = "the snapshot registers change only in step 3 of a snapshot, or of an apply while the core holds its reset configuration, and the APB block refuses counter reads from step 1 of each until its synchronized snapshot and apply busy levels are clear; they keep their values through a core reset"
