# Stolzite-PFL

Stolzite-PFL is the particle-flow linker partition of a Level-1 trigger correlator ASIC, on ASAP7 at
1.47 GHz (680 ps). Each detector region brings its tracks, calorimeter clusters and muons on two 128-bit
streams. Eight hardened linking tiles (`pfl_tile`) test every track against every calorimeter element,
find connected blocks by eight rounds of minimum-label propagation, subtract track momentum from the linked
clusters and write a record of charged and neutral candidates, links and block labels. The top level
(`pfl_top`) holds the feeders, the 24 SRAM macros, the drain that sends the records on a 256-bit candidate
stream, and an APB3 register block on its own clock. `NUM_TRACKS` is 14.

![pfl_top of release 1.4, from the release run (scripts/layout_image.tcl at 1,200 pixels): four tiles above the SRAM spine and four mirrored below](runs/images/pfl_top_route.png)

## Status

Release 1.4, the layout of commit e6bd9fb, is signed off. It is release 1.3 with the snapshot hold ECO:
the counter snapshot registers keep their values through a core reset, and change only in a handshake
during which the APB block refuses counter reads (*PFL Partition Interface*, sections "Register map" and
"Clock-domain handshakes"). Releases 1.2 and 1.3 clear them at the core reset itself, before the APB block
knows of it, so there a counter read in the first three `pclk` cycles of a core reset can return bits that
are being cleared. The change is an ECO on the routed top of release 1.3, with the frozen sources and
release 1.3's patches left as they are. One `make signoff` from a fresh clone of that commit with an empty
`build/` (the release run) gives SIGNOFF PASS for `pfl_tile` and `pfl_top_eco2` (release 1.4's top), the
project's own checks pass, and `signoff run --release` on that build gives SIGNOFF PASS for both (run
record *Snapshot hold ECO*, section "Release run"). Releases 1.2 (c4dd4d2) and 1.3 (36c22e4) are described
in *Releases*; `make signoff-earlier` signs off their tops again. The partition is not signed off against
every target of the specification (see [Open](#open)).

## Targets and measured results

The figures are those of release 1.4. Every figure comes from the release run of commit e6bd9fb unless the
last column names another run. The top is `pfl_top_eco2`, release 1.4's top. The tile is release 1.2's,
rebuilt unchanged.

| Target | Limit | pfl_tile | pfl_top (release 1.4) | Run |
|---|---|---|---|---|
| Setup at SS, 680 ps, func (sign-off) | >= 0 | +24.5 ps | +45.9 ps | release run |
| Hold at FF (sign-off) | >= 0 | +9.9 ps | +8.1 ps | release run |
| Setup in shift at SS, 10 ns (sign-off) | >= 0 | +4.73 ns | +0.37 ns | release run |
| Clock skew, port skew, clock-pin slew (sign-off) | 5% or 30 ps at ports, 60 ps slew | 14.4 ps, 7.8 ps, 27.7 ps | 30.1 ps, 16.5 ps, 25.9 ps | release run |
| Setup at SS / hold at FF after routing (flow) | >= 0 | +18.1 / +10.0 ps | +40.6 / +8.1 ps | release run |
| Flat timing across the levels, func SS / FF | >= 0 |  | setup +18.1 ps between registers, hold +8.1 ps | release run |
| Router markers, unrouted nets | 0 | 0, 0 | 0, 0 | release run |
| Global-route overflow at the starting utilization | 0 | 0 | 0 in each ECO's route of its changed nets; **1 edge, by one track, in release 1.2's global route (open)** | release run (targets check, flow log) |
| Region interval | <= 64 cycles | 56 |  | release run (tile bench workload) |
| Region latency | <= 88 cycles | 83 |  | release run (tile bench workload) |
| Event cycles at one region every 8 cycles | <= 661 |  | 578 | release run (top bench workload) |
| Cells after routing, without taps and fill | about 310,000 in all | 30,264 | 50,192 own; 292,304 with 8 tiles | release run |
| ECO of release 1.4: start cells moved, resized | 0, 0 |  | 0, 0 | release run (frozen check) |
| ECO of release 1.4: cells added, removed, nets rerouted | <= 144, <= 1, <= 311 |  | 120, 1, 259 | release run (frozen check) |
| ECO of release 1.4: outline, ports, pins, pin order, placement, clock tree of release 1.3 | kept |  | kept (the removed enable gate listed) | release run (frozen check) |
| Counter reads as a core reset begins | every read without `pslverr` returns the snapshot from before the reset |  | met in run `short_core_reset` (eight `rst_n` phases); the same rounds fail on release 1.3's RTL | release run (top bench), run record *Snapshot hold ECO* |
| Saturation of the five error counters (release 1.3) | proved, and refuted on the unpatched unit |  | proved in 121 s (`make prove-counters`); refuted in 4 s (`make prove-counters-selftest`) | CI of the release commit |
| Tile outline | 3:2 at 64% start, goal 6,730 um2 | 100.4 x 67.0 um (1.499), 6,721.8 um2, 74.2% after routing |  | release run |
| Top outline | goal 95,800 um2 |  | 438.9 x 218.2 um, 95,753.0 um2 | release run |
| Channels between tiles | <= 10 um |  | 9.07 um | release run (floorplan log) |
| SLVT share of cells | <= 28% | 11.5% | 4.4% | release run (targets check) |
| Skew, tile port register to its SRAM clock pin | <= 30 ps |  | 19.4 ps at SS, 19.7 ps at FF | release run (targets check) |
| Scan chains shifted | every chain | 4 of 4 | 17 of 17 | release run (scan shift) |
| Equivalence of the routed netlist with the RTL | proved | proved | proved against the patched RTL; different from release 1.3's RTL at `pslverr`; equal to release 1.3's netlist with the 135 changed instances cut | release run |
| Mutants caught (all / control) | >= 26 of 30 / 14 of 20 | 30 / 20 | 28 / 20 | release run |
| Line and branch coverage | >= 90% | 100% / 100% | 99.8% / 97.8% | release run |
| Static IR drop | <= 0.5% tile, 2.5% top | 0.281% | 1.71% | release run |
| DRC, LVS | clean | pass, pass | pass, pass | release run |
| Power on the workload | release 1.2: below release 1.1 (4.010 mW tile, 19.8 mW top's own) | **4.022 mW (not met)** | 122.2 mW: 17.9 mW own cells, 104.3 mW in the SRAMs and tiles | release run |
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
| `make eco-sources`, `make synth-eco` | a copy of the frozen sources under `build/pfl_top_eco/src` with the counter saturation patches of `eco/` applied, and its synthesis |
| `make eco-counters` | the counter saturation ECO stage on the routed top of release 1.2, which writes the top of release 1.3 under `build/pfl_top_eco/` |
| `make eco2-sources`, `make synth-eco2` | a copy of release 1.3's patched sources under `build/pfl_top_eco2/src` with the snapshot hold patches applied, and its synthesis |
| `make eco-snapshot` | the snapshot hold ECO stage on the routed top of release 1.3, which writes the top of release 1.4 under `build/pfl_top_eco2/` |
| `make prove-counters`, `make prove-counters-selftest` | proof of the patched counters unit of release 1.3 against a saturating reference, and the same proof on the unpatched unit, which must fail |
| `make views` | hand-off views of release 1.4 under `build/handoff/`, each read back, with the integration guide; `VIEWS_RELEASE=1.3` or `1.2` writes those of an earlier release under `build/handoff_1.3/` or `build/handoff_1.2/` |
| `make bench`, `make bench-sizes` | the benches through the sign-off command, and at 6, 12 and 13 tracks |
| `make scan-shift`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks |
| `make prove-sort-window`, `make equivalence`, `make equivalence-eco`, `make equivalence-eco2` | proof of the tile's rank reads, and proof that each routed netlist equals its RTL, each with a `-selftest` or `-unpatched` run that must fail |
| `make loops-tile`, `make cell-classes`, `make cell-power`, `make congestion-images` | reports on the label loop, the cells by the step that added them, their power and the congested edges |
| `make signoff` | the hand-off views, the whole sign-off of `pfl_tile` and `pfl_top_eco2` with `--record`, then the project's own checks on release 1.4's top and the reports (`SIGNOFF_TOP_CORES=8` for the top's jobs on a 48 GB machine) |
| `make signoff-earlier` | the whole sign-off of release 1.2's top (`pfl_top`) and release 1.3's (`pfl_top_eco`) with `--record` |

The test command is `make ci`, which `.ci/run` calls after it installs pytest. One side of it runs the
benches through the sign-off command (mutants and coverage on the tile and release 1.4's top), the counters
proof and its must-fail run, the benches at other sizes, the vector check and the unit tests. The other
builds both levels through routing, runs both ECO stages and proves each routed netlist equal to its RTL.

Each ECO top has a sign-off configuration of its own with the top's limits, the final top DEF of the
release before it as its frozen start, and goals on what the ECO changes (no earlier cell moves):
`signoff/pfl_top_eco.toml` for release 1.3 and `signoff/pfl_top_eco2.toml` for release 1.4.

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.
The team's synthesis, place-and-route, simulation and equivalence tools are named in `tools/`, with their
versions and the steps they run (*Team tools*). The project also needs Verilator, OpenROAD (for pictures),
Yosys (for cell models in the scan simulation), SymbiYosys with the Yosys slang front end (for the proofs),
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`build/` may be a link to a folder outside the checkout, and every result rebuilds from the committed files.

## Open

- Release 1.2's global route of the top, under releases 1.3 and 1.4, left 1 gcell edge over the adjusted
  capacity (`signoff/pending`; run records *Global-route overflow of pfl_top*, *Power and area recovery*).
  The routes of both ECOs' changed nets leave none.
- The own proof of release 1.3's top against the frozen RTL, which must fail, ends with no answer; a
  comparison with release 1.2's netlist stands in (`signoff/pending`; run record *Counter saturation ECO*).
- Only FRAMING_ERRORS is taken to saturation in simulation; the other counters rest on the counters proof,
  which covers release 1.3's counters unit and not the snapshot's change in release 1.4.
- The bench takes the snapshot's clear through the automatic re-apply only. An apply of software in flight
  as a short core reset ends also clears it, and that case rests on the equivalence proof of the ECO top
  with its patched RTL (run record *Snapshot hold ECO*).
- CI (`.ci/run`) aims at 30 minutes and took 1,886 s (31.4 minutes) on commit 35352e2 with nothing beside
  it, since release 1.4 added the bench of `pfl_top_eco2` with mutants, the second ECO stage and its
  equivalence runs (run record *Snapshot hold ECO*, section "Release run").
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
