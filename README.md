# Stolzite-PFL

Stolzite-PFL is the particle-flow linker partition of a Level-1 trigger correlator ASIC, on ASAP7 at
1.47 GHz (680 ps). Each detector region brings its tracks, calorimeter clusters and muons on two 128-bit
streams. Eight hardened linking tiles (`pfl_tile`) test every track against every calorimeter element,
find connected blocks by eight rounds of minimum-label propagation, subtract track momentum from the linked
clusters and write a record of charged and neutral candidates, links and block labels. The top level
(`pfl_top`) holds the feeders, the 24 SRAM macros, the drain that sends the records on a 256-bit candidate
stream, and an APB3 register block on its own clock. `NUM_TRACKS` is 14.

![pfl_top after routing: four tiles above the SRAM spine and four mirrored below](runs/images/pfl_top_route.png)

**Sign-off status.** Both levels give SIGNOFF PASS in whole sign-off runs on the layout built from commit
01dbb84 (configuration of 27472c7), the tile first and then the top with the tile's judged GDS, and the
project's own checks pass on that build (`runs/top_whole_signoff.rst`). One item stays open in
`signoff/pending`: the top's global-route overflow. The RTL was frozen at commit c5a5a14 and changed once
after that, at 9174bdc (see Status), so the layout is to be rebuilt.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the
design review table is `doc/design_review.rst`, and the chip integrator's guide to the hand-off views is
`doc/integration.rst`. The runs table and run records are in `runs/`.

## Targets and measured results

Run names point to `runs/index.rst`. "Tile sign-off" and "top sign-off" are the whole runs with
`--record` on the layout of 01dbb84 (configuration of 27472c7); "top sign-off 1" is the first whole top run,
on the layout of 7faebd0. "CI run" is `.ci/run` from a clean clone with an empty HOME; the ones of 31c16a5
and 12141ed passed in 30 minutes each.

| Target | Limit | pfl_tile | pfl_top | Run, commit |
|---|---|---|---|---|
| Setup at SS, 680 ps, func (sign-off) | >= 0 | +27.3 ps | +7.0 ps | tile sign-off, top sign-off |
| Hold at FF (sign-off) | >= 0 | +8.9 ps | +7.6 ps | as above |
| Setup in shift at SS, 10 ns (sign-off) | >= 0 | +4.75 ns | +0.37 ns | as above |
| Clock skew, port skew, clock-pin slew (sign-off) | 5% or 30 ps at ports, 60 ps slew | 14.7 ps, 7.5 ps, 28.1 ps | 25.8 ps, 12.2 ps, 31.5 ps | as above |
| Setup at SS / hold at FF after routing (flow) | >= 0 | +20.0 / +8.8 ps | +3.9 / +7.0 ps | route, 01dbb84 |
| Flat timing across the levels, func SS / FF | >= 0 | | setup +20.1 ps between registers (+7.2 with ports), hold +7.0 ps | flat timing, 01dbb84 |
| Router markers, unrouted nets | 0 | 0, 0 | 0, 0 | route, 01dbb84 |
| Global-route overflow | 0 | 0 | 64 edges (open) | target check, fb81f99 on the build of 01dbb84 |
| Region interval | <= 64 cycles | 56 | | tile bench workload, CI run 31c16a5 |
| Region latency | <= 88 cycles | 83 | | tile bench workload, CI run 31c16a5 |
| Event cycles at one region every 8 cycles | <= 661 | | 578 | top sign-off; top bench on 0fe8694 |
| Cells after routing, without taps and fill | about 310,000 in all | 31,089 | 69,074 own; 317,786 with 8 tiles | top sign-off; target check, 01dbb84 |
| Tile outline | 3:2 at 64% start | 100.4 x 67.0 um (1.499), 74.9% after routing | | route, 01dbb84 |
| Channels between tiles | <= 10 um | | 9.07 um | floorplan check, CI run 31c16a5 |
| SLVT share of cells | <= 28% | 10.4% | 10.4% | target check, 01dbb84 |
| Skew, tile port register to its SRAM clock pin | <= 30 ps | | 23.4 ps at SS, 17.0 ps at FF | target check, 01dbb84 |
| Scan chains shifted | every chain | 4 of 4 | 17 of 17 | scan shift, 01dbb84 |
| Equivalence of the routed netlist with the RTL | proved | proved | proved | equivalence, CI run 31c16a5 |
| Mutants caught (all / control) | >= 26 of 30 / 14 of 20 | 30 / 20 | 28 / 20 | tile sign-off; top mutant run of 0f2b470 (`runs/mutants.rst`) |
| Line and branch coverage | >= 90% | 100% / 100% | 99.8% / 97.8% | tile sign-off, top sign-off |
| Static IR drop | <= 0.5% tile, 2.5% top | 0.264% | 1.09% | tile sign-off, top sign-off |
| DRC, LVS | clean | pass, pass | pass, pass | tile sign-off, top sign-off |
| Power on the workload | | 4.01 mW | 122.0 mW: 72.1 mW in the SRAMs, 32.1 mW in the tiles | tile sign-off, top sign-off |
| Worst label-loop path (cell / wire delay) | recorded | +41.2 ps (558.6 / 2.2 ps) | | loops, 01dbb84 (`runs/label_loop.rst`) |
| SIGNOFF verdict | PASS | PASS | PASS | tile sign-off, top sign-off |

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
| `make route-tile`, `make route-top` | clock tree, routing and finishing, with a GDS |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) under `build/handoff/`, each read back by `scripts/check_views.py`, with the integration guide |
| `make bench`, `make bench-sizes` | the benches through the sign-off command, and at other track counts |
| `make scan-shift`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks |
| `make prove-sort-window`, `make prove-sort-window-selftest` | proof that the tile reads its track ranks only from a settled sort, and a run with the sort start held low that must fail |
| `make equivalence`, `make equivalence-selftest` | proof that each level's routed netlist equals its RTL, and a run that must find a changed gate |
| `make loops-tile` | the worst path of each half of the label network's round, with cell and wire delay |
| `make signoff` | the hand-off views, the whole sign-off of each level, then the project's own checks |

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
and GDS at both levels, the equivalence proof of both routed netlists in CI, and the project's own checks
(scan shift, four-state reset, flat timing, targets), which all pass.

RTL freeze: the RTL is frozen at commit c5a5a14, the last change that the sign-off runs called for (a scan
entry register ahead of each tile). Later changes to `rtl/` go through the ECO path of the specification.

One change followed the freeze. At 9174bdc every element-stream pin goes straight into a register and the
chunk parity is computed a stage later, because the top's worst sign-off path ran from `trk_data` through
the parity trees at +7.0 ps (design review F1). The streams take one more cycle to reach the feeders. The
layout figures in the table above are still those of 01dbb84.

Open:

- `make signoff` has not been run as one command from a clean checkout. Its parts were run one after the
  other on the build of 01dbb84: the tile's whole run, the top's whole run, and each own check.
- `signoff/pending`: the top's global-route overflow, 64 gcell edges by one to three tracks, where the
  middle channel meets the spine. Detailed routing is clean.
- Two mutants survive at the top, both over all modules: one bit that no input reaches, and the sort start
  held high, which is equivalent by a proof of the tile's rank reads (`make prove-sort-window`) and an
  argument about the sort itself that was not proved (`runs/mutants.rst`).
- The top bench checks the drain's order only in timed groups of regions. The `apply`, `apb_reset` and
  `core_reset` runs have none, and the wait bounds come from a search with the model, not a proof.
- The own equivalence proof holds `scan_en` low, leaves out the scan outputs and, at the top, does not look
  at glitches or clock-domain crossings; the scan shift simulation covers the chains.
