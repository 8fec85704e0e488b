Releases
========

Release 1.0
-----------

The README gave the status of release 1.0 in these words, from commit 6b86625 to
the start of release 1.1 (file names given as run record titles):

Both levels give SIGNOFF PASS in the clean ``make signoff`` run of commit 6b86625, made
from a fresh clone with an empty ``build/``: the tile's whole sign-off and then the top's, each with
``--record``, and the project's own checks (equivalence, scan shift, four-state reset, flat timing, targets)
pass in the same run (run record *Clean make signoff run*). ``signoff run --release`` on that build also gives SIGNOFF
PASS at both levels. One target of the specification is not met, so the partition is not signed off
against all of its targets: zero global-routing overflow at the top. The clean run leaves 26 gcell edges
over capacity (24 by one track, 2 by two). The best layout tried since, with fewer rail feeds in the bands,
left 10 with the drop, SRAM skew and flat timing within their limits, and was not signed off whole or
released (run record *Global-route overflow of pfl_top*, run 11). Detailed routing of the clean run is clean. The cause
measured last is the spine's power grid: the via stacks that feed every rail from the M5 straps land on M4
and take horizontal tracks in the straps' gcell columns, which every bus along the logic bands beside the
SRAM row must pass, and the SRAMs' pin edges in columns 1 and 2 crowd the rest. The tile has no overflow.

Release 1.0 is the layout of commit 6b86625, as built and signed off by the clean run, with the hand-off
views that ``make views`` writes from it. The commits after 6b86625 change documents, run records, the own
reports (cell classes, congestion pictures), a CI prerequisite, the way the top's LEF is written (its
supply pins are now the whole M9 straps, and each layer under M9 has one obstruction) and two power grid
settings that neither level sets (``rail_feed_every``, ``rail_feed_min_length``), and nothing that changes the layout.
``signoff run --release`` gave SIGNOFF PASS on the release build at both levels: the tile with 28 checks in 17
minutes, the top with 31 checks in 63.5 minutes at 8 cores (run record *Clean make signoff run*).

Open at release 1.0:

- ``signoff/pending``: the top's global-route overflow, 26 gcell edges, in the logic bands beside the SRAM
  row where the SRAM buses of the feeders of columns 2 and 3 and of the readers of columns 0 and 1 cross
  the middle of the spine. Regions for the feeders, a held feed stage and held drain stages each left more
  overflow or less slack; even placement density left 17, 16 of them in the gcell columns of the spine's
  M5 straps, whose rail via stacks take M4 tracks. Deleting those stacks from that database (no usable
  grid) left 1. Keeping them in every third strap column (``rail_feed_every``, not set) left 6, but the
  drop rose to 4.14% at the SRAM clock buffers in the channels and the SRAM skew to 34.2 ps; keeping
  all of them in the channels as well (``rail_feed_min_length``, not set) left 10 with the drop at 1.57%
  and the SRAM skew at 29.3 ps. That layout's whole sign-off and release runs were not run. Detailed
  routing is clean.
- Two mutants survive at the top, both over all modules: one bit that no input reaches, and the sort start
  held high, which is equivalent by a proof of the tile's rank reads (``make prove-sort-window``) and an
  argument about the sort itself that was not proved (run record *Mutant runs and the tests they called for*).
- The top bench checks the drain's order only in timed groups of regions. The ``apply``, ``apb_reset`` and
  ``core_reset`` runs have none, and the wait bounds come from a search with the model, not a proof.
- The own equivalence proof holds ``scan_en`` low, leaves out the scan outputs and, at the top, does not look
  at glitches or clock-domain crossings; the scan shift simulation covers the chains.
- The tile's own scan chains are not stitched again along its clock leaves; 1,048 of its 1,366 hold buffers
  reach only scan inputs (run record *Cells of the top by the step that added them*).

Release 1.1
-----------

Release 1.1 is the layout of commit 606f9c4, as built and signed off by one ``make
signoff`` from a fresh clone of that commit with an empty ``build/`` (run record *Release
1.1 clean make signoff run*), with the hand-off views that the same run wrote. Both levels
give SIGNOFF PASS there, the project's own checks pass, and ``signoff run --release`` on
that build gives SIGNOFF PASS at both levels.

Its layout changes the top alone; the tile and the RTL are those of release 1.0
(9174bdc). The units start over the SRAM pairs they read and write, the configuration
registers in the upper band; the band rails are fed in every fourth M5 strap column;
scan_en and test_mode reach their loads through a trunk with a branch buffer at each end
of each SRAM channel; and each SRAM's clock buffer is aimed at its own tile's port
registers (run record *Global-route overflow of pfl_top*, section "Release 1.1 layout").

The one target that release 1.0 missed is still open, though closer: the top's global
route leaves 1 gcell edge over the adjusted capacity, by one track, against 26 in
release 1.0. Every other figure stays within its limit. Against release 1.0, setup at SS
rose from +8.9 to +41.7 ps, hold at FF fell from +8.1 to +6.8 ps, the drop rose from
1.20 to 1.87% (at most 2.5%), the SRAM skew fell from 28.9 to 26.7 ps at SS (at most
30), and the top lost 3,136 cells. The overflow stands in ``signoff/pending`` with the
cause measured last: the lower logic band carries both buses that the architecture runs
along the spine and runs within a few tracks of its adjusted capacity in the middle of
the spine, so that the count moved between 1 and 24 with each change of placement, and
the wires that the band carries run between pins in the band, so that they do not move
over the SRAM row (runs 41 to 58).

Also in release 1.1: the top bench checks the drain's order in the ``apb_reset`` and
``core_reset`` runs (run record *Mutant runs and the tests they called for*, section
"Drain order in the reset and apply runs"), and the targets check fails on a missing
congestion report and counts an edge by the router's own overflow figure.

Release 1.2
-----------

Release 1.2 is the layout of commit c4dd4d2, as built and signed off by one ``make
signoff`` from a fresh clone of that commit with an empty ``build/`` (run record *Release
1.2 clean make signoff run*), with the hand-off views that the same run wrote. Both levels
give SIGNOFF PASS there, the project's own checks pass, and ``signoff run --release`` on
that build gives SIGNOFF PASS at both levels.

It takes back power and area that release 1.1 spent beyond the logic, with the RTL,
benches, outlines, channels and routing adjustments unchanged (run record *Power and area
recovery*). The router's cures against crosstalk, which no limit asks for, are off; the
timing-driven placer keeps none of its own repairs; the top's clock trees are built of
LVT buffers; the tile's scan chains are stitched again along its clock leaves; and after
the global route the top's rail feed stacks under crowded gcell edges move one strap
column aside. Against release 1.1 the top's own cells fell from 67,349 to 49,949 (repair
buffers from 22,785 to 4,182), their workload power from 19.8 to 17.9 mW and their
leakage at TT from 119.8 to 28.1 uW; the tile's hold buffers on scan paths alone fell from
1,048 to 203 and its cells from 31,089 to 30,264. Setup at SS rose to +45.9 ps at the top
and fell to +24.5 ps in the tile, hold is +8.1 and +9.9 ps, and the top's drop fell from
1.87 to 1.71%.

Two figures do not improve. The tile's workload power is 4.022 mW against 4.010 mW, a
target of this release that was missed. The top's global route still leaves 1 gcell edge
over the adjusted capacity, by one track, which stays in ``signoff/pending``: the edges
stood in the strap columns that keep rail feed stacks, and moving the stacks took the
count from 6 to 1, with the edge left where four moved stacks now stand.

Release 1.3
-----------

Release 1.3 is release 1.2 with the counter saturation ECO: the five error counters
stop at 0xFFFF instead of wrapping (*PFL Partition Interface*, section "Register map").
It is the layout of commit 36c22e4, as built and signed off by one ``make signoff``
from a fresh clone of that commit with an empty ``build/`` (run record *Counter
saturation ECO*, section "Release run"), with the hand-off views that the same run wrote.
That run gives SIGNOFF PASS for ``pfl_tile``, ``pfl_top`` (release 1.2's top, rebuilt) and
``pfl_top_eco`` (release 1.3's top), the project's own checks pass on the ECO top, and
``signoff run --release`` on that build gives SIGNOFF PASS for ``pfl_tile`` (28 checks) and
``pfl_top_eco`` (32 checks). The ``make signoff`` command itself ended with an error in a
power report, after an operator error had emptied two sign-off folders; the run record
gives the details.

The frozen sources of release 1.2 are unchanged, and that run built release 1.2's tile
and top again with DEFs equal to release 1.2's, line for line, before the ECO stage took
the patched counters' cones into the routed top. The tile, its views, the SRAMs, the
ports, the outline, the placement of every release 1.2 cell and the clock tree are those
of release 1.2. The top gains 179 cells and loses 55, and 427 nets are routed again.

Against release 1.2 the top's sign-off figures barely move: setup at SS +45.85 ps, hold
at FF +8.08 ps, shift setup +0.375 ns, port skew 16.5 ps against 16.2, drop 1.71%,
workload power 122.2 mW, and 28 of 30 mutants caught with the same two survivors. The
own checks pass on the ECO top, and flat timing, SRAM skew (19.4 ps at SS, 19.7 ps at FF)
and the SLVT share (4.4%) are those of release 1.2. The ECO's route of its changed nets
leaves no gcell edge over capacity.

Open at release 1.3, besides what stays open from release 1.2 (the edge of its global
route, the tile's power target, the two mutants and the rest of the README's list): the
own equivalence proof of the ECO top against the frozen RTL, which must fail, ends with
no answer and stands in ``signoff/pending``, with a comparison against release 1.2's
netlist in its place; and only FRAMING_ERRORS is taken to saturation in simulation, so
the other counters' saturation rests on the proof of the counters unit.

Release 1.4
-----------

Release 1.4 is release 1.3 with the snapshot hold ECO: the seven counter snapshot registers
keep their values through a core reset, and change only in step 3 of a snapshot or of the
apply that restores the configuration after a core reset, while the APB block refuses
counter reads (*PFL Partition Interface*, section "Clock-domain handshakes"). Releases 1.2
and 1.3 clear them at the core reset itself, two to three ``pclk`` cycles before the APB
block refuses counter reads, so there a read in that window can return bits that are being
cleared. It is the layout of commit e6bd9fb, as built and signed off by one ``make
signoff`` from a fresh clone of that commit with an empty ``build/`` (run record *Snapshot
hold ECO*, section "Release run"), with the hand-off views that the same run wrote.

That run gives SIGNOFF PASS for ``pfl_tile`` (27 checks) and ``pfl_top_eco2`` (release
1.4's top, 31 checks), and the project's own checks pass on release 1.4's top.
``signoff run --release`` on that build gives SIGNOFF PASS for ``pfl_top_eco2`` (32
checks) and ``pfl_tile`` (28 checks). The run built the tile, release 1.2's top and release 1.3's top again with
final DEFs equal to those of the working build, byte for byte, before the ECO stage edited
release 1.3's routed top. The tile, its views, the SRAMs, the ports, the outline, the
placement of every earlier cell, the power grid and the clock tree are those of release
1.3. The top gains 120 cells and loses 1, and 259 nets are routed again.

The top's sign-off figures equal release 1.3's: setup at SS +45.85 ps, hold at FF
+8.08 ps, shift setup +0.375 ns, port skew 16.5 ps, drop 1.71%, workload power 122.2 mW,
and 28 of 30 mutants caught with the same two survivors. ``make signoff`` now signs off
the current release only; ``make signoff-earlier`` signs off release 1.2's and release
1.3's tops, and the release run of 1.4 did not run it.

Open at release 1.4, besides what stays open from releases 1.2 and 1.3: the bench takes
the snapshot's clear through the automatic re-apply only, and the proof of the counters
unit covers release 1.3's unit, not release 1.4's.

RTL freeze
----------

The RTL was frozen at commit c5a5a14 and changed once after that, at 9174bdc, because the top's
worst sign-off path ran from ``trk_data`` through the chunk parity trees at +7.0 ps (design review F1). Every
element-stream pin now goes straight into a register and the chunk parity is computed a stage later, so the
streams take one more cycle to reach the feeders. The RTL has been frozen at 9174bdc since. Releases 1.3 and 1.4 change the function of the
counters unit, the core configuration and the APB block as ECOs: their RTL changes stand as
patches in ``eco/``, which make applies to copies, so the frozen RTL is still that of 9174bdc.
