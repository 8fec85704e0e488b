# Stolzite-PFL

Stolzite-PFL is the particle-flow linker partition of a Level-1 trigger correlator ASIC, on ASAP7 at
1.47 GHz (680 ps). Each detector region brings its tracks, calorimeter clusters and muons on two 128-bit
streams. Eight hardened linking tiles (`pfl_tile`) test every track against every calorimeter element,
find connected blocks by eight rounds of minimum-label propagation, subtract track momentum from the linked
clusters and write a record of charged and neutral candidates, links and block labels. The top level
(`pfl_top`) holds the feeders, the 24 SRAM macros, the drain that sends the records on a 256-bit candidate
stream, and an APB3 register block on its own clock. `NUM_TRACKS` is 14.

![pfl_top after routing in the release 1.2 run (scripts/layout_image.tcl at 1,200 pixels): four tiles above the SRAM spine and four mirrored below](runs/images/pfl_top_route.png)

## Status

Release 1.2 is the layout of commit c4dd4d2, built and signed off by one `make signoff` from a fresh
clone of that commit with an empty `build/` (the release run; run record *Release 1.2 clean make
signoff run*). Both levels give SIGNOFF PASS in it, the project's own checks pass, and `signoff run
--release` on that build gives SIGNOFF PASS at both levels. Against release 1.1 it takes back power and
area that the layout spent beyond the logic (run record *Power and area recovery*): the top's own cells
fall from 67,349 to 49,949 and their workload power from 19.8 to 17.9 mW, its leakage at TT from 119.8
to 28.1 uW, and the tile's hold buffers on scan paths alone from 1,048 to 203. The tile's workload power
is not lower (4.022 against 4.010 mW).

One target of the specification is open, so the partition is not signed off against all of its
targets: the top's global route leaves 1 gcell edge over the adjusted capacity, by one track (26 in
release 1.0, 1 in release 1.1). It is listed in `signoff/pending` with the cause measured last; detailed
routing is clean. The history of the overflow and of the earlier releases is in the run records
*Global-route overflow of pfl_top*, *Power and area recovery* and *Releases*. The layout figures hold
for the flow's pinned thread count (`THREADS` = 8): release 1.1's commit built at 6 threads left 9 edges
(run 56).

## Targets and measured results

Every figure comes from the release run of commit c4dd4d2 unless the last column names another run.

| Target | Limit | pfl_tile | pfl_top | Run |
|---|---|---|---|---|
| Setup at SS, 680 ps, func (sign-off) | >= 0 | +24.5 ps | +45.9 ps | release run |
| Hold at FF (sign-off) | >= 0 | +9.9 ps | +8.1 ps | release run |
| Setup in shift at SS, 10 ns (sign-off) | >= 0 | +4.73 ns | +0.38 ns | release run |
| Clock skew, port skew, clock-pin slew (sign-off) | 5% or 30 ps at ports, 60 ps slew | 14.4 ps, 7.8 ps, 27.7 ps | 30.0 ps, 16.2 ps, 25.9 ps | release run |
| Setup at SS / hold at FF after routing (flow) | >= 0 | +18.1 / +10.0 ps | +40.6 / +8.1 ps | release run |
| Flat timing across the levels, func SS / FF | >= 0 |  | setup +18.1 ps between registers, hold +8.1 ps | release run |
| Router markers, unrouted nets | 0 | 0, 0 | 0, 0 | release run |
| Global-route overflow at the starting utilization | 0 | 0 | **1 edge, by one track (open)**; 26 in release 1.0, 1 in release 1.1 | release run (targets check) |
| Region interval | <= 64 cycles | 56 |  | release run (tile bench workload) |
| Region latency | <= 88 cycles | 83 |  | release run (tile bench workload) |
| Event cycles at one region every 8 cycles | <= 661 |  | 578 | release run (top bench workload) |
| Cells after routing, without taps and fill | about 310,000 in all | 30,264 | 49,949 own; 292,061 with 8 tiles | release run |
| Repair buffers at the top (slew, load and length; setup) | release 1.2: <= 15,950 |  | 2,147 + 2,035 = 4,182 (22,785 in release 1.1) | release run (`make cell-classes`) |
| Tile hold buffers that reach only scan inputs | release 1.2: <= 260 | 203 of 555 (1,048 of 1,366 in release 1.1) |  | release run (`make cell-classes`) |
| Tile outline | 3:2 at 64% start, goal 6,730 um2 | 100.4 x 67.0 um (1.499), 6,721.8 um2, 74.2% after routing |  | release run |
| Top outline | goal 95,800 um2 |  | 438.9 x 218.2 um, 95,753.0 um2 | release run |
| Channels between tiles | <= 10 um |  | 9.07 um | release run (floorplan log) |
| SLVT share of cells | <= 28% | 11.5% | 4.4% | release run (targets check) |
| Skew, tile port register to its SRAM clock pin | <= 30 ps |  | 19.4 ps at SS, 19.7 ps at FF | release run (targets check) |
| Scan chains shifted | every chain | 4 of 4 | 17 of 17 | release run (scan shift) |
| Equivalence of the routed netlist with the RTL | proved | proved | proved | release run |
| Mutants caught (all / control) | >= 26 of 30 / 14 of 20 | 30 / 20 | 28 / 20 | release run |
| Line and branch coverage | >= 90% | 100% / 100% | 99.8% / 97.8% | release run |
| Static IR drop | <= 0.5% tile, 2.5% top | 0.281% | 1.71% | release run |
| DRC, LVS | clean | pass, pass | pass, pass | release run |
| Power on the workload | release 1.2: below release 1.1 (4.010 mW tile, 19.8 mW top's own) | **4.022 mW (not met)** | 122.2 mW: 17.9 mW own cells, 72.1 mW in the SRAMs, 32.2 mW in the tiles | release run |
| Leakage at TT, class script | recorded | 40.7 uW | 28.1 uW own cells | release run (`make cell-classes`) |
| Worst label-loop path (cell / wire delay) | recorded | +25.1 ps (577.1 / 4.0 ps) |  | release run (`make loops-tile`) |
| SIGNOFF verdict | PASS | PASS (27 checks) | PASS (30 checks) | release run |
| SIGNOFF verdict with `--release` | PASS | PASS (28 checks) | PASS (31 checks) | `signoff run --release` on the release run's build |

Top power and IR drop count each SRAM at the 3 mW that the specification gives, and are estimates, since
the SRAM and tile views carry no power of their own at the top. The SRAM has a typical timing view only,
which the top's timing derates by 10% at every corner.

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
| `make route-tile`, `make route-top` | clock tree with each level's chains restitched along its leaves, routing with the rail feed relief at the top, and finishing, with a GDS |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) under `build/handoff/`, each read back by `scripts/check_views.py`, with the integration guide |
| `make bench`, `make bench-sizes` | the benches through the sign-off command, and at other track counts |
| `make scan-shift`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks |
| `make prove-sort-window`, `make prove-sort-window-selftest` | proof that the tile reads its track ranks only from a settled sort, and a run with the sort start held low that must fail |
| `make equivalence`, `make equivalence-selftest` | proof that each level's routed netlist equals its RTL, and a run that must find a changed gate |
| `make loops-tile` | the worst path of each half of the label network's round, with cell and wire delay |
| `make cell-classes`, `make cell-power`, `make congestion-images` | each level's cells by the step that added them, with area and leakage, and with their power on the workload from the whole sign-off's instance table, and pictures of the global route's congested edges |
| `make signoff` | the hand-off views, the whole sign-off of each level with `--record`, then the project's own checks and reports (`SIGNOFF_TOP_CORES=8` for the top's jobs on a 48 GB machine) |

The project needs these tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- The team's synthesis, place-and-route, simulation and equivalence tools. `tools/` names them, with
  their versions and the steps they run (*Team tools*).
- Verilator, OpenROAD (for pictures), Yosys (for cell models in the scan simulation), SymbiYosys with the
  Yosys slang front end (for the sort proof), and Python 3 with pytest.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

`build/` may be a link to a folder outside the checkout. Every result rebuilds from the committed files.

## Open

- `signoff/pending`: the top's global route leaves 1 gcell edge over the adjusted capacity, by one
  track, in the lower logic band at the west end of column 2. The lower band carries both buses that the
  architecture runs along the spine (the stream into the feed stage and the drain's beats) and runs
  within a few tracks of its adjusted capacity in the middle of the spine, and the router stops once the
  edges left over have free tracks under the full capacity. The count moved between 1 and 24 with each
  change of placement over runs 41 to 60 (run record *Global-route overflow of pfl_top*). In release 1.2
  the edges stood in the strap columns that keep rail feed stacks; the routing step moves those stacks a
  column aside and routes again, which took the count from 6 to 1 (run record *Power and area recovery*).
- The tile's workload power is 4.022 mW against 4.010 mW in release 1.1, a target of release 1.2 that was
  missed: the 845 hold buffers that the restitched chains took off the shift paths saved 8.4 uW, and
  the flops and logic that drive the longer scan wires, which also carry the functional outputs, took
  22.6 uW more (`make cell-power`). The tile is smaller (30,264 cells against 31,089) and its other figures are within their
  limits (run record *Power and area recovery*).
- Two mutants survive at the top, both over all modules: one bit that no input reaches, and the sort start
  held high, which is equivalent by a proof of the tile's rank reads (`make prove-sort-window`) and an
  argument about the sort itself that was not proved (run record *Mutant runs and the tests they called
  for*).
- The top bench checks the drain's order in its timed groups, now also in the `apb_reset` run (all
  1,680 beats) and the `core_reset` run (2,100 beats in 8 of 17 groups; the other groups hold regions
  that a reset may cut). The `apply` run has no timed group: 9 of its regions reach a tile that is still
  busy, so the order between regions is not fixed by the stream alone (*PFL Partition Interface*,
  section "Order of beats"), and the bench checks its records but not their order (run record *Mutant
  runs and the tests they called for*). The drain's wait bounds come from a search with the model, not
  a proof.
- The own equivalence proof holds `scan_en` low, leaves out the scan outputs and, at the top, does not look
  at glitches or clock-domain crossings; the scan shift simulation covers the chains.
- The router's cures against crosstalk noise are off at both levels, since no limit of the specification
  and no check of the sign-off asks for them, and no crosstalk or noise analysis is run (*Team tools*,
  section "Router hooks").
- The SRAM has no layout, a typical timing view only and no power view, so the top's DRC and LVS cover
  its pins and obstructions only, and its timing and power are estimates.

## Documents

The specification (*PFL Partition Specification*), the ports and registers (*PFL Partition Interface*),
the design review (*PFL Design Review*) and the chip integrator's guide to the hand-off views (*PFL
Partition Integration Guide*) are in `doc/`. The runs table (*Runs*) and the run records are in `runs/`,
with the sign-off figures of the recorded runs in `runs/signoff.csv`.
