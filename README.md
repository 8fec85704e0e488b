# Stolzite-PFL

Stolzite-PFL is the particle-flow linker partition of a Level-1 trigger correlator ASIC, on ASAP7 at
1.47 GHz (680 ps). Each detector region brings its tracks, calorimeter clusters and muons on two 128-bit
streams. Eight hardened linking tiles (`pfl_tile`) test every track against every calorimeter element,
find connected blocks by eight rounds of minimum-label propagation, subtract track momentum from the linked
clusters and write a record of charged and neutral candidates, links and block labels. The top level
(`pfl_top`) holds the feeders, the 24 SRAM macros, the drain that sends the records on a 256-bit candidate
stream, and an APB3 register block on its own clock. `NUM_TRACKS` is 14.

![pfl_top after routing: four tiles above the SRAM spine and four mirrored below](runs/images/pfl_top_route.png)

**The partition is not signed off.** `pfl_tile` gives SIGNOFF PASS in a whole sign-off run (commit 9630b38,
`runs/tile_whole_signoff.rst`). `pfl_top` has had no whole run yet; its open items are listed under Status
below and in `signoff/pending`.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the
design review table is `doc/design_review.rst`. The runs table and run records are in `runs/`.

## Targets and measured results

Run names point to `runs/index.rst`. "CI run" is `.ci/run` from a clean clone with an empty HOME. The CI run
of ab1200f rebuilt both levels from synthesis and gave the same routed figures as the first routed pass,
cell for cell; it took 48 minutes, of which the top's mutants took 13.

| Target | Limit | pfl_tile | pfl_top | Run, commit |
|---|---|---|---|---|
| Setup at SS, 680 ps, func (sign-off) | >= 0 | +27.3 ps | +5.2 ps | sign-off slack, f87d1e2 (top with a87e3da) |
| Clock skew, port skew, clock-pin slew (sign-off clocks check) | 5% or 30 ps at ports, 60 ps slew | 14.7 ps, 7.5 ps, 28.1 ps | 35.9 ps, 18.5 ps, 27.3 ps | sign-off clocks, f87d1e2 |
| Setup in shift, 10 ns (sign-off) | >= 0 | +4.75 ns | +0.36 ns | sign-off slack, f87d1e2 (top with the constraints of a87e3da) |
| Hold at FF (sign-off) | >= 0 | +8.9 ps | +5.8 ps | sign-off slack, f87d1e2 |
| Setup at SS / hold at FF after routing (flow) | >= 0 | +20.0 / +8.8 ps | +7.7 / +5.7 ps | first routed pass, f87d1e2 |
| Router markers, unrouted nets | 0 | 0, 0 | 0, 0 | first routed pass, f87d1e2 |
| Global-route overflow | 0 | 0 | 58 (open) | first routed pass, f87d1e2 |
| Region interval | <= 64 cycles | 56 | | tile bench workload, CI run ab1200f |
| Region latency | <= 88 cycles | 83 | | tile bench workload, CI run ab1200f |
| Event cycles at one region every 8 cycles | <= 661 | | 578 | top bench workload, CI run ab1200f |
| Cells as placed, partition | about 310,000 | 30,133 | 55,245 own; 296,309 with 8 tiles | trial placement, 3ee9fa5 |
| Cells after routing, without taps and fill | | 31,089 | 67,696 own; 316,408 with 8 tiles | first routed pass, f87d1e2 |
| Tile outline | 3:2 at 64% start | 100.4 x 67.0 um (1.499), 74.9% after routing | | first routed pass, f87d1e2 |
| Channels between tiles | <= 10 um | | 9.07 um | floorplan check, first routed pass |
| SLVT share of cells | <= 28% | 10.4% | 16.3% | target check, first routed pass |
| Skew, tile port register to its SRAM clock pin | <= 30 ps | | 34.6 ps at SS (open) | target check, first routed pass |
| Scan chains shifted | every chain | 4 of 4 | 17 of 17 | scan shift, first routed pass |
| Mutants caught (all / control) | >= 26 of 30 / 14 of 20 | 30 / 20 | 27 / 16 | mutants, 15d7aa2 |
| Line and branch coverage | >= 90% | 100% / 100% | not run | tile whole sign-off, 9630b38 |
| Static IR drop | <= 0.5% tile, 2.5% top | 0.264% | not run | tile whole sign-off, 9630b38 |
| DRC, LVS | clean | pass, pass | not run | tile whole sign-off, 9630b38 |
| Power on the workload | | 4.01 mW | not run | tile whole sign-off, 9630b38 |
| SIGNOFF verdict | PASS | PASS | not run whole | tile whole sign-off, 9630b38 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after it installs pytest. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the testbenches at 6, 12 and 13 tracks
(`make bench-sizes`), the vector check and the unit tests, and the layout flow at full size through
detailed routing at both levels, with the early sign-off on each placed level, the floorplan check, the
route check and the equivalence of each routed netlist with its RTL.

| Command | What it does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of each level into `build/LEVEL/synth/` |
| `make place-tile`, `make place-top` | floorplan, scan swap, power grid and placement with scan stitching |
| `make route-tile`, `make route-top` | clock tree, routing and finishing, with a GDS |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/handoff/` |
| `make bench`, `make bench-sizes` | the benches through the sign-off command, and at other track counts |
| `make scan-shift`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks |
| `make equivalence`, `make equivalence-selftest` | proof that each level's routed netlist equals its RTL, and a run that must find a changed gate |
| `make signoff` | the whole sign-off, one level after the other |

The project needs these tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- The team's synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` names them,
  with their versions and the steps they run.
- Verilator, OpenSTA, OpenROAD (for pictures), Yosys (for cell models in the scan simulation), and
  Python 3 with pytest.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

`build/` may be a link to a folder outside the checkout. Every result rebuilds from the committed files.

## Status

Done: the specification, interface and review documents, the reference model, the RTL of both levels at
full size, both testbenches with mutants in CI, constraints by mode, and the flow through routing and GDS
at both levels with no router violation and positive slack in the functional mode.

Open:

- No whole `signoff run` of `pfl_top` yet, so its gate simulation, equivalence, structure, crossings,
  layout, power, IR drop, DRC and LVS are unjudged. The project's own equivalence check proves both routed
  netlists equal to the RTL (`tools/README.rst`), but it holds `scan_en` low, leaves out the scan outputs and,
  at the top, does not look at glitches or clock-domain crossings.
- The items of `signoff/pending`: SRAM port skew at the top (34.6 ps against 30), the top's global-route
  overflow, flat timing on one consistent build, and the label-loop path record.
- Five drain-ordering mutants and two that no input reaches survive at the top (`runs/mutants.rst`).
- The RTL is not frozen.
