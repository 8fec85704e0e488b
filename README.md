# Stolzite-PFL

Stolzite-PFL is the particle-flow linker partition of a Level-1 trigger correlator ASIC, on ASAP7 at
1.47 GHz (680 ps). Each detector region brings its tracks, calorimeter clusters and muons on two 128-bit
streams. Eight hardened linking tiles (`pfl_tile`) test every track against every calorimeter element,
find connected blocks by eight rounds of minimum-label propagation, subtract track momentum from the linked
clusters and write a record of charged and neutral candidates, links and block labels. The top level
(`pfl_top`) holds the feeders, the 24 SRAM macros, the drain that sends the records on a 256-bit candidate
stream, and an APB3 register block on its own clock. `NUM_TRACKS` is 14.

![pfl_top of release 1.3 after the ECO, from the release run (scripts/layout_image.tcl at 1,200 pixels): four tiles above the SRAM spine and four mirrored below](runs/images/pfl_top_route.png)

## Status

Release 1.3, the layout of commit 36c22e4, is signed off. It is release 1.2 with the counter saturation
ECO: the five error counters stop at 0xFFFF instead of wrapping (*PFL Partition Interface*, section
"Register map"), made on the routed top of release 1.2 with the frozen sources left as they are. One
`make signoff` from a fresh clone of that commit with an empty `build/` (the release run) gives SIGNOFF
PASS for `pfl_tile`, `pfl_top` (release 1.2's top, rebuilt with DEFs equal to release 1.2's) and
`pfl_top_eco` (release 1.3's top), the project's own checks on the ECO top pass, and `signoff run
--release` on that build gives SIGNOFF PASS for `pfl_tile` and `pfl_top_eco` (run record *Counter
saturation ECO*, section "Release run"). Release 1.2 (c4dd4d2) is described in *Releases*. The partition
is not signed off against every target of the specification (see [Open](#open)).

## Targets and measured results

The figures are those of release 1.3. Every figure comes from the release run of commit 36c22e4 unless the
last column names another run. The top is `pfl_top_eco`, release 1.3's top, and its sign-off figures come
from `signoff run --release` on the release run's build, since the report folder of its passing run in
`make signoff` was emptied by a later run (run record *Counter saturation ECO*, section "Release run"). The
tile is release 1.2's, rebuilt unchanged.

| Target | Limit | pfl_tile | pfl_top (release 1.3) | Run |
|---|---|---|---|---|
| Setup at SS, 680 ps, func (sign-off) | >= 0 | +24.5 ps | +45.9 ps | release run |
| Hold at FF (sign-off) | >= 0 | +9.9 ps | +8.1 ps | release run |
| Setup in shift at SS, 10 ns (sign-off) | >= 0 | +4.73 ns | +0.38 ns | release run |
| Clock skew, port skew, clock-pin slew (sign-off) | 5% or 30 ps at ports, 60 ps slew | 14.4 ps, 7.8 ps, 27.7 ps | 30.0 ps, 16.5 ps, 25.9 ps | release run |
| Setup at SS / hold at FF after routing (flow) | >= 0 | +18.1 / +10.0 ps | +40.6 / +8.1 ps | release run |
| Flat timing across the levels, func SS / FF | >= 0 |  | setup +18.1 ps between registers, hold +8.1 ps | release run |
| Router markers, unrouted nets | 0 | 0, 0 | 0, 0 | release run |
| Global-route overflow at the starting utilization | 0 | 0 | 0 in the ECO's route of its changed nets; **1 edge, by one track, in release 1.2's global route (open)** | release run (targets check, flow log) |
| Region interval | <= 64 cycles | 56 |  | release run (tile bench workload) |
| Region latency | <= 88 cycles | 83 |  | release run (tile bench workload) |
| Event cycles at one region every 8 cycles | <= 661 |  | 578 | release run (top bench workload) |
| Cells after routing, without taps and fill | about 310,000 in all | 30,264 | 50,073 own; 292,185 with 8 tiles | release run |
| ECO: start cells moved, resized | 0, 0 |  | 0, 0 | release run (frozen check) |
| ECO: cells added, removed, nets rerouted | <= 215, <= 55, <= 512 |  | 179, 55, 427 | release run (frozen check) |
| ECO: outline, ports, pins, pin order, placement, clock tree of release 1.2 | kept |  | kept (the 55 removed gates listed) | release run (frozen check) |
| Saturation of the five error counters | proved, and refuted on the unpatched unit |  | proved (`make prove-counters`); refuted in 3 s (`make prove-counters-selftest`) | CI of the release commit |
| Tile outline | 3:2 at 64% start, goal 6,730 um2 | 100.4 x 67.0 um (1.499), 6,721.8 um2, 74.2% after routing |  | release run |
| Top outline | goal 95,800 um2 |  | 438.9 x 218.2 um, 95,753.0 um2 | release run |
| Channels between tiles | <= 10 um |  | 9.07 um | release run (floorplan log) |
| SLVT share of cells | <= 28% | 11.5% | 4.4% | release run (targets check) |
| Skew, tile port register to its SRAM clock pin | <= 30 ps |  | 19.4 ps at SS, 19.7 ps at FF | release run (targets check) |
| Scan chains shifted | every chain | 4 of 4 | 17 of 17 | release run (scan shift) |
| Equivalence of the routed netlist with the RTL | proved | proved | proved against the patched RTL; against the frozen RTL **open** (no answer), and against release 1.2's netlist different at exactly the 25 changed registers | release run |
| Mutants caught (all / control) | >= 26 of 30 / 14 of 20 | 30 / 20 | 28 / 20 | release run |
| Line and branch coverage | >= 90% | 100% / 100% | 99.8% / 97.8% | release run |
| Static IR drop | <= 0.5% tile, 2.5% top | 0.281% | 1.71% | release run |
| DRC, LVS | clean | pass, pass | pass, pass | release run |
| Power on the workload | release 1.2: below release 1.1 (4.010 mW tile, 19.8 mW top's own) | **4.022 mW (not met)** | 122.2 mW: 17.9 mW own cells, 72.1 mW in the SRAMs, 32.2 mW in the tiles | release run |
| Worst label-loop path (cell / wire delay) | recorded | +25.1 ps (577.1 / 4.0 ps) |  | release run (`make loops-tile`) |
| SIGNOFF verdict | PASS | PASS (27 checks) | PASS (31 checks) | release run |
| SIGNOFF verdict with `--release` | PASS | PASS (28 checks) | PASS (32 checks) | `signoff run --release` on the release run's build |

Top power and IR drop are estimates, because the SRAM and tile views carry no power of their own at the
top, so each SRAM is counted at the 3 mW that the specification gives. The SRAM has a typical timing view
only, which the top's timing derates by 10% at every corner.

## Building and testing

| Command | What it does |
|---|---|
| `make synth-tile`, `make place-tile`, `make route-tile`, and the same for `top` | synthesis, placement with scan stitching, and clock tree, routing and finishing with a GDS, under `build/LEVEL/` |
| `make eco-sources` | a copy of the frozen sources under `build/pfl_top_eco/src` with the patches of `eco/` applied |
| `make synth-eco` | synthesis of the patched RTL into `build/pfl_top_eco/synth/` |
| `make eco-counters` | the ECO stage on the routed top of release 1.2, which writes the top of release 1.3 under `build/pfl_top_eco/` |
| `make prove-counters`, `make prove-counters-selftest` | proof of the patched counters unit against a saturating reference, and the same proof on the unpatched unit, which must fail |
| `make views` | hand-off views of release 1.3 under `build/handoff/`, each read back, with the integration guide; `VIEWS_RELEASE=1.2` writes those of release 1.2 under `build/handoff_1.2/` |
| `make bench`, `make bench-sizes` | the benches through the sign-off command, and at 6, 12 and 13 tracks |
| `make scan-shift`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks |
| `make prove-sort-window`, `make equivalence`, `make equivalence-eco` | proof of the tile's rank reads, and proof that each routed netlist equals its RTL, each with a `-selftest` run that must fail |
| `make loops-tile`, `make cell-classes`, `make cell-power`, `make congestion-images` | reports on the label loop, the cells by the step that added them, their power and the congested edges |
| `make signoff` | the hand-off views, the whole sign-off of `pfl_tile`, `pfl_top` and `pfl_top_eco` with `--record`, then the project's own checks on the ECO top and the reports (`SIGNOFF_TOP_CORES=8` for the top's jobs on a 48 GB machine) |

The test command is `make ci`, which `.ci/run` calls after it installs pytest. One side of it runs the
benches through the sign-off command (mutants and coverage on the tile and the ECO's top), the counters
proof and its must-fail run, the benches at other sizes, the vector check and the unit tests. The other
builds both levels through routing, runs the ECO stage and proves each routed netlist equal to its RTL.

The top of release 1.3 has a sign-off configuration of its own, `signoff/pfl_top_eco.toml`, with the top's
limits, the final top DEF of release 1.2 as its frozen start, and goals on what the ECO changes (no cell of
release 1.2 moves).

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.
The team's synthesis, place-and-route, simulation and equivalence tools are named in `tools/`, with their
versions and the steps they run (*Team tools*). The project also needs Verilator, OpenROAD (for pictures),
Yosys (for cell models in the scan simulation), SymbiYosys with the Yosys slang front end (for the proofs),
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`build/` may be a link to a folder outside the checkout, and every result rebuilds from the committed files.

## Open

- Release 1.2's global route of the top, under release 1.3, left 1 gcell edge over the adjusted capacity
  (`signoff/pending`; run records *Global-route overflow of pfl_top*, *Power and area recovery*).
- The own proof of the ECO top against the frozen RTL, which must fail, ends with no answer; a comparison
  with release 1.2's netlist stands in (`signoff/pending`; run record *Counter saturation ECO*).
- Only FRAMING_ERRORS is taken to saturation in simulation; the other counters rest on the counters proof.
- The tile's workload power, 4.022 mW against 4.010 mW, misses a target of release 1.2.
- Two mutants survive at the top: a bit that no input reaches, and the sort start held high (run record
  *Mutant runs and the tests they called for*).
- The top bench checks the drain's order in 8 of the 17 groups of `core_reset` and none of `apply`.
- The own equivalence proof holds `scan_en` low and does not look at glitches or clock-domain crossings.
- The router's cures against crosstalk are off, and no noise analysis is run (*Team tools*).
- The SRAM has no layout and no power view and a typical timing view only, so its figures are estimates.

## Documents

The specification (*PFL Partition Specification*), the ports and registers (*PFL Partition Interface*), the
design review (*PFL Design Review*), with the review of the counter saturation ECO, and the chip
integrator's guide to the hand-off views (*PFL Partition Integration Guide*) are in `doc/`. The runs table
(*Runs*) and the run records are in `runs/`, with the sign-off figures of the recorded runs in
`runs/signoff.csv`.
