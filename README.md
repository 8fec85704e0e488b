# Stolzite-PFL

Stolzite-PFL is the particle-flow linker partition of a Level-1 trigger correlator ASIC, on ASAP7 at
1.47 GHz (680 ps). Each detector region brings its tracks, calorimeter clusters and muons on two 128-bit
streams. Eight hardened linking tiles (`pfl_tile`) test every track against every calorimeter element,
find connected blocks by eight rounds of minimum-label propagation, subtract track momentum from the linked
clusters and write a record of charged and neutral candidates, links and block labels. The top level
(`pfl_top`) holds the feeders, the 24 SRAM macros, the drain that sends the records on a 256-bit candidate
stream, and an APB3 register block on its own clock. `NUM_TRACKS` is 14.

![pfl_top after routing in the clean run (scripts/layout_image.tcl at 1,200 pixels): four tiles above the SRAM spine and four mirrored below](runs/images/pfl_top_route.png)

**Sign-off status.** Both levels give SIGNOFF PASS in the clean `make signoff` run of commit 6b86625, made
from a fresh clone with an empty `build/`: the tile's whole sign-off and then the top's, each with
`--record`, and the project's own checks (equivalence, scan shift, four-state reset, flat timing, targets)
pass in the same run (`runs/clean_signoff.rst`). `signoff run --release` on that build also gives SIGNOFF
PASS at both levels. One target of the specification is not met, so the partition is not signed off
against all of its targets: zero global-routing overflow at the top. The clean run leaves 26 gcell edges
over capacity (24 by one track, 2 by two). The best layout tried since, with fewer rail feeds in the bands,
left 10 with the drop, SRAM skew and flat timing within their limits, and was not signed off whole or
released (`runs/top_congestion.rst`, run 11). Detailed routing of the clean run is clean. The cause
measured last is the spine's power grid: the via stacks that feed every rail from the M5 straps land on M4
and take horizontal tracks in the straps' gcell columns, which every bus along the logic bands beside the
SRAM row must pass, and the SRAMs' pin edges in columns 1 and 2 crowd the rest. The tile has no overflow.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the
design review table is `doc/design_review.rst`, and the chip integrator's guide to the hand-off views is
`doc/integration.rst`. The runs table and run records are in `runs/`, the sign-off figures of the last
recorded runs in `runs/signoff.csv`.

## Targets and measured results

"Clean run" is the one `make signoff` from a clean checkout of commit 6b86625 with an empty `build/`
(`runs/clean_signoff.rst`): the whole flow of both levels, the hand-off views, the whole sign-off of the
tile and then of the top with `--record`, and the project's own checks. Every figure below comes from it
unless the last column names another run.

| Target | Limit | pfl_tile | pfl_top | Run |
|---|---|---|---|---|
| Setup at SS, 680 ps, func (sign-off) | >= 0 | +26.8 ps | +8.9 ps | clean run |
| Hold at FF (sign-off) | >= 0 | +8.5 ps | +8.1 ps | clean run |
| Setup in shift at SS, 10 ns (sign-off) | >= 0 | +4.75 ns | +0.37 ns | clean run |
| Clock skew, port skew, clock-pin slew (sign-off) | 5% or 30 ps at ports, 60 ps slew | 14.1 ps, 6.6 ps, 28.1 ps | 29.6 ps, 8.4 ps, 26.3 ps | clean run |
| Setup at SS / hold at FF after routing (flow) | >= 0 | +19.7 / +8.6 ps | +5.8 / +8.5 ps | clean run |
| Flat timing across the levels, func SS / FF | >= 0 |  | setup +19.7 ps between registers (+11.2 with ports), hold +8.5 ps | clean run |
| Router markers, unrouted nets | 0 | 0, 0 | 0, 0 | clean run |
| Global-route overflow at the starting utilization | 0 | 0 | 26 edges (open; 24 by one track, 2 by two) | clean run (`runs/top_congestion.rst`) |
| Region interval | <= 64 cycles | 56 |  | clean run (tile bench workload) |
| Region latency | <= 88 cycles | 83 |  | clean run (tile bench workload) |
| Event cycles at one region every 8 cycles | <= 661 |  | 578 | clean run (top bench workload) |
| Cells after routing, without taps and fill | about 310,000 in all | 31,089 | 70,485 own; 319,197 with 8 tiles | clean run |
| Tile outline | 3:2 at 64% start, goal 6,730 um2 | 100.4 x 67.0 um (1.499), 6,721.8 um2, 74.9% after routing |  | clean run |
| Top outline | goal 95,800 um2 |  | 438.9 x 218.2 um, 95,753.0 um2 | clean run |
| Channels between tiles | <= 10 um |  | 9.07 um | clean run (floorplan log); floorplan check in a CI check run of 7fdfa1d |
| SLVT share of cells | <= 28% | 10.4% | 10.8% | clean run (target check) |
| Skew, tile port register to its SRAM clock pin | <= 30 ps |  | 28.9 ps at SS, 20.9 ps at FF | clean run (target check) |
| Scan chains shifted | every chain | 4 of 4 | 17 of 17 | clean run (scan shift) |
| Equivalence of the routed netlist with the RTL | proved | proved | proved | clean run |
| Mutants caught (all / control) | >= 26 of 30 / 14 of 20 | 30 / 20 | 28 / 20 | clean run |
| Line and branch coverage | >= 90% | 100% / 100% | 99.8% / 97.8% | clean run |
| Static IR drop | <= 0.5% tile, 2.5% top | 0.264% | 1.20% | clean run |
| DRC, LVS | clean | pass, pass | pass, pass | clean run |
| Power on the workload |  | 4.01 mW | 122.5 mW: 72.0 mW in the SRAMs, 32.2 mW in the tiles | clean run |
| Worst label-loop path (cell / wire delay) | recorded | +39.3 ps (552.9 / 13.2 ps) |  | clean run (`runs/label_loop.rst`) |
| SIGNOFF verdict | PASS | PASS | PASS | clean run |
| SIGNOFF verdict with `--release` | PASS | PASS (28 checks) | PASS (31 checks) | release runs on the clean run's build (`runs/clean_signoff.rst`) |

Top power and IR drop count each SRAM at the 3 mW that the specification gives, and are estimates, since
the SRAM and tile views carry no power of their own at the top.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after it installs pytest. It runs two sides at once
and fails if either fails. One side runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the testbenches at 6, 12 and 13 tracks (`make bench-sizes`), the vector check and
the unit tests. The other runs the layout flow at full size through detailed routing at both levels, with
the early sign-off on each placed level, the floorplan check and the route check, and then proves each
routed netlist equal to its RTL.

| Command | What it does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of each level into `build/LEVEL/synth/` |
| `make place-tile`, `make place-top` | floorplan, scan swap, power grid and placement with scan stitching |
| `make route-tile`, `make route-top` | clock tree with the top's chains restitched along its leaves, routing and finishing, with a GDS |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) under `build/handoff/`, each read back by `scripts/check_views.py`, with the integration guide |
| `make bench`, `make bench-sizes` | the benches through the sign-off command, and at other track counts |
| `make scan-shift`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks |
| `make prove-sort-window`, `make prove-sort-window-selftest` | proof that the tile reads its track ranks only from a settled sort, and a run with the sort start held low that must fail |
| `make equivalence`, `make equivalence-selftest` | proof that each level's routed netlist equals its RTL, and a run that must find a changed gate |
| `make loops-tile` | the worst path of each half of the label network's round, with cell and wire delay |
| `make cell-classes`, `make congestion-images` | each level's cells by the step that added them, with area and leakage, and pictures of the global route's congested edges |
| `make signoff` | the hand-off views, the whole sign-off of each level with `--record`, then the project's own checks and reports |

The project needs these tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- The team's synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` names them,
  with their versions and the steps they run.
- Verilator, OpenROAD (for pictures), Yosys (for cell models in the scan simulation), SymbiYosys with the
  Yosys slang front end (for the sort proof), and Python 3 with pytest.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

`build/` may be a link to a folder outside the checkout. Every result rebuilds from the committed files.

## Status

Done: the specification, interface and review documents, the reference model, the RTL of both levels at
full size, both testbenches with mutants and coverage in CI, constraints by mode, the flow through routing
and GDS at both levels, the hand-off views with their read-back and the integration guide, the equivalence
proof of both routed netlists in CI, and the project's own checks (scan shift, four-state reset, flat
timing, targets).

RTL freeze: the RTL was frozen at commit c5a5a14 and changed once after that, at 9174bdc, because the top's
worst sign-off path ran from `trk_data` through the chunk parity trees at +7.0 ps (design review F1). Every
element-stream pin now goes straight into a register and the chunk parity is computed a stage later, so the
streams take one more cycle to reach the feeders. The RTL has been frozen at 9174bdc since, and no ECO has
been needed.

Release 1.0 is the layout of commit 6b86625, as built and signed off by the clean run, with the hand-off
views that `make views` writes from it. The commits after 6b86625 change documents, run records, the own
reports (cell classes, congestion pictures), a CI prerequisite, the way the top's LEF is written (its
supply pins are now the whole M9 straps, and each layer under M9 has one obstruction) and two power grid
settings that neither level sets (`rail_feed_every`, `rail_feed_min_length`), and nothing that changes the layout.
`signoff run --release` gave SIGNOFF PASS on the release build at both levels: the tile with 28 checks in 17
minutes, the top with 31 checks in 63.5 minutes at 8 cores (`runs/clean_signoff.rst`).

Open:

- `signoff/pending`: the top's global-route overflow, 26 gcell edges, in the logic bands beside the SRAM
  row where the SRAM buses of the feeders of columns 2 and 3 and of the readers of columns 0 and 1 cross
  the middle of the spine. Regions for the feeders, a held feed stage and held drain stages each left more
  overflow or less slack; even placement density left 17, 16 of them in the gcell columns of the spine's
  M5 straps, whose rail via stacks take M4 tracks. Deleting those stacks from that database (no usable
  grid) left 1. Keeping them in every third strap column (`rail_feed_every`, not set) left 6, but the
  drop rose to 4.14% at the SRAM clock buffers in the channels and the SRAM skew to 34.2 ps; keeping
  all of them in the channels as well (`rail_feed_min_length`, not set) left 10 with the drop at 1.57%
  and the SRAM skew at 29.3 ps. That layout's whole sign-off and release runs were not run. Detailed
  routing is clean.
- Two mutants survive at the top, both over all modules: one bit that no input reaches, and the sort start
  held high, which is equivalent by a proof of the tile's rank reads (`make prove-sort-window`) and an
  argument about the sort itself that was not proved (`runs/mutants.rst`).
- The top bench checks the drain's order only in timed groups of regions. The `apply`, `apb_reset` and
  `core_reset` runs have none, and the wait bounds come from a search with the model, not a proof.
- The own equivalence proof holds `scan_en` low, leaves out the scan outputs and, at the top, does not look
  at glitches or clock-domain crossings; the scan shift simulation covers the chains.
- The tile's own scan chains are not stitched again along its clock leaves; 1,048 of its 1,366 hold buffers
  reach only scan inputs (`runs/cell_classes.rst`).
