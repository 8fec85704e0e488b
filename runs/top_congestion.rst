Global-route overflow of pfl_top
================================

The top's global route left gcell edges over their adjusted capacity by one
to three tracks, while detailed routing was clean. This record follows the
overflow from the layout of 913bcbd to the clean ``make signoff`` run. The
overflow figures are the router's own: the edges still over at the end of
the first full route, and the edges over in the congestion report that
``scripts/check_targets.py`` counts, which is written after the repairs at
global route. Every run used 8 threads and the routing adjustments of the
settings (15% of the tracks held back on M2 to M7).

Cause
-----

On 913bcbd every overflowing edge was horizontal and lay in the logic bands
above and below the SRAM row, at the middle of the spine (x from 204 to 225
um) and in the lower band of column 2. The report's line of the tightest area
and the congestion picture show it:

.. code-block:: text

   [INFO GRT-9011] Tightest area (204.1, 143.6) (206.3, 145.9) um: 114% of what detailed routing can fill; 0.5% of the die is above 100%.

.. image:: images/pfl_top_congestion_913bcbd.png
   :alt: Gcell edges over capacity on 913bcbd, drawn over the tiles and SRAMs

Over the SRAM row only M6 runs east and west, because the SRAMs block M1 to
M4 and the flow blocks M5 over them, so every bus that crosses the middle of
the spine has the two bands and M6 over the SRAMs. The nets on the
overflowing edges were traced back through buffers to their drivers. Of
about 800, the largest groups were the SRAM write buses of the feeders of
columns 2 and 3 (about 240 nets), which the placer had put west of the middle
(median x 176 um), the SRAM read buses of the readers of columns 0 and 1
(about 230 nets), which it had put east of it (median x 290 um) next to the
first drain stage, and the stream bus into the feed stage of columns 2 and 3.
The scan_en buffer tree had 48 nets there. A feeder takes the 290-bit stream
bus in and writes two 72-bit SRAM ports, and
a reader writes 512 bits of beats into its drain stage, so the placer keeps
each unit next to its wide side.

The APB pins come down the middle channel on M5 and M7. No vertical edge in
the channel was over capacity, so they were left there. The floorplan check
now confirms that the tile's abstract has nothing above M6, so that the top
can route over the tiles on M7 (``macros.tile_layers``).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over, first route
     - Edges over, after repair
     - Setup at SS after global route
   * - 913bcbd
     - none
     - 43
     - 64
     - +2.7 ps
   * - 1
     - each tile's feeder held in a region over its track and calo pairs,
       and the feed stage beside them
     - 179
     - not counted
     - -12.2 ps
   * - 2
     - the feed stage alone held below the calo pair of column 2, chains
       restitched along the clock leaves
     - 78
     - 103
     - +32.5 ps
   * - 3
     - input registers of 9174bdc (spine 73.44 um), chains restitched
     - 54
     - 82
     - +21.2 ps
   * - 4
     - as run 3 with a second, full global route after the repairs
     - 19
     - 15
     - +30.3 ps
   * - 5
     - as run 4 with each drain stage held below its column's output pair
     - 26
     - 20
     - +19.5 ps
   * - clean run, 6b86625
     - as run 4 with the SRAM clock pins aimed at the registers' mean
     - 30
     - 26
     - +12.6 ps
   * - 6
     - as the clean run, with the placement's target density at the
       utilization (density margin 0 in place of 0.10)
     - 20
     - 17
     - +24.6 ps
   * - 7
     - as run 6, with the spine's M5 straps of VDD and VSS half a pitch
       apart (2.7 um in place of 0.192 um)
     - 26
     - 27
     - +7.2 ps
   * - 8
     - as run 6, with the rails fed from M3 straps (0.09 um wide, 5.4 um
       pitch) that join M6 where they cross it, in place of the M5 straps'
       via stacks
     - 75
     - 10 (the router's own count: 74)
     - +20.6 ps
   * - 9
     - as run 6, with the rail via stacks kept in every third M5 strap
       column only (``rail_feed_every`` 3)
     - 12
     - 6
     - +17.8 ps
   * - 10
     - as run 9, with the placer kept out of a 4 x 5 um corner of the band
       at each end of the 24 SRAM channels (soft blockages)
     - 38
     - 22
     - +31.0 ps
   * - 11
     - as run 9, with rail pieces shorter than 100 um (those in the SRAM
       channels) keeping all of their stacks (``rail_feed_min_length`` 100)
     - 22
     - 10
     - +31.0 ps

Regions shut out every other cell, repair buffers included, so the feeder
regions of run 1 packed the rows next to the SRAM pins and overflowed more.
Held alone, the feed stage drew the feeders east as intended, but the stream
bus then crossed the middle instead. A placement that also swells cells where
its trial routes are crowded gave the same routes as run 3. Run 5 kept the
drain in its columns and lost 11 ps of setup on the drain's stage-to-stage
paths for no gain in overflow.

Two changes stay. The port registers of 9174bdc grew the top's cells, so the
spine is one macro grid step taller (73.44 um, die 438.9 x 218.2 um, within
the outline goal of 95,800 um2), which adds two rows of horizontal tracks to
the bands. The flow now routes every net again after the repairs at global
route (a0b892d), since the incremental update keeps the overflow of the first
routes on nets that repair did not touch.

Result
------

The clean ``make signoff`` run (6b86625) leaves 26 gcell edges over capacity,
24 by one track and 2 by two, against 64 by one to three tracks before. Run 4 left 15,
but its SRAMs were clocked up to 33.6 ps from their tiles' port registers, over
the 30 ps target, and the SRAM clock change that fixed that (0b359a7) moved
the routes again. The item stays in ``signoff/pending``. Detailed routing of
the clean run has no violation and no unrouted net. The worst area and the
picture:

.. code-block:: text

   [INFO GRT-9038] Overflow: 30 tracks on 30 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (283.9, 90.1) (286.1, 92.3) um: 114% of what detailed routing can fill; 0.9% of the die is above 100%.

.. image:: images/pfl_top_congestion_6b86625.png
   :alt: Gcell edges over capacity in the clean run, drawn over the tiles and SRAMs

The remaining edges lie in both bands between x = 145 and 355 um, most of them
in the upper band, on the read buses of the readers of columns 0 and 1, the
first drain stage, the SRAM write buses of the feeders of column 3, the feed
stage's stream bus and the scan_en tree.

The tile has no overflow at its 64% starting utilization (picture
``images/pfl_tile_congestion_6b86625.png``, empty but for its outline). Its
report has no entry, and the last lines of its first route read:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total           842070        263671           31.31%             0 /  0 /  0

Runs 6 to 11 came after the clean run. Each took the clean run's netlist and
floorplan (6b86625) with the settings named, through the power grid, placement, the
clock tree and global route at 4 or 8 threads. The first column is the router's count
at the end of the first full route; the second counts, as ``scripts/check_targets.py``
does, the entries of the final congestion report whose usage exceeds their capacity.
In the clean run the router ends its extra rounds with the edges left over only the
adjusted capacity ("all have free tracks"), and giving it 100 rounds
(``-congestion_iterations``) on the clean run's routes left 22 such entries after the
same 12 rounds.

Of the clean run's 26 edges, 19 lie in gcell columns that hold the spine's M5 straps,
and 16 of run 6's 17, while a gcell column taken at random holds them about one time in
six (a 0.57 um gcell against a strap pair 0.31 um wide at a 5.4 um pitch). Each strap
drops a via stack to every rail of its net, and the stacks' M4 landings take horizontal
tracks; with the straps of VDD and VSS 0.192 um apart, one gcell column holds the
stacks of both, one every 0.27 um. Every bus that runs along a band must pass each of
these columns.

To test that, the via stacks between M2 and M5 were deleted from run 6's database after
its repairs, and every net was routed again on the same placement. These runs only
measure the router's demand; the grids they leave are not usable.

.. list-table:: Run 6's routes with the spine's rail via stacks thinned
   :header-rows: 1

   * - Via stacks kept
     - Edges over
   * - all (run 6)
     - 17
   * - every second strap column
     - 5
   * - every third strap column
     - 7
   * - none
     - 1

Of the seven edges left with every third column kept, two lie in kept columns, four at
the pin edges of SRAMs (x near 208 and 228 um, the SRAMs of columns 1 and 2), where the
SRAMs' M4 pins leave horizontally beside their lowest pins, and one at x = 310.7 um.

Run 7 set the two nets' straps half a pitch apart, to halve the stacks in each column;
the overflow rose to 27, since twice as many columns then lose tracks, and some edges
moved to the SRAM pin edges of column 1. Run 8 fed the rails from M3 straps instead,
joined to M6 where they cross it; its stacks all land on M4 in the rows of the M6
straps, which have lost M6 tracks already, and 72 of the 74 entries of its report lie
in those rows.

Run 9 built a grid with fewer feeds in the power grid stage (``flow/2_pdn.tcl``,
setting ``rail_feed_every``): the stacks from the rails to the M5 straps stay in every
third strap column, 16.2 um apart, and a rail piece that no kept column reaches keeps
all of its stacks; both nets stay connected. It left 6 edges: three in kept strap
columns and three at the lower end of the channel between the output SRAMs of column
1, at x = 208.0 to 209.2 um, y = 88 to 93 um, beside the pin edge of tile 1's output
SRAM. Run 10 kept the placer out of the band corners at both ends of every channel, to
give those pins' wires room; the cells it moved crowded the bands elsewhere, and 22
edges were left.

Run 9 was then built in full from a clean clone, with ``make signoff`` at 8 sign-off
cores for the top. The tile came out equal to the clean run's (DEF and netlist), and the
top's finishing stage read +25.8 ps setup and +9.0 ps hold with no router marker. The
tile's whole sign-off passed. The own targets check failed: a tile port register and its
SRAM's clock pin stood 34.2 ps apart at SS (at most 30; 22.2 ps at FF). The top's sign-off
passed the 23 checks that ended before the drop check (slack, clocks, LVS and
equivalence among them) and failed the drop: 4.14% on
VDD and 3.89% on VSS (at most 2.5%), at the SRAM clock buffers in the channels, whose
short rail pieces kept a single feed. The run was stopped there, before its mutants and
DRC.

Run 11 keeps every stack of the rail pieces in the channels. Built in full with the
same command and checked in part, it gave 10 edges over, no router marker, +23.7 ps
setup and +7.2 ps hold at the finishing stage, a drop of 1.57% on VDD and 1.54% on VSS
at the SRAM clock buffers (``signoff run --only ir``; 1.20% in the clean run), flat
timing passing at +19.7 ps setup and +7.2 ps hold between registers, and the targets
check passing, with SRAM skew of 29.3 ps at SS and 16.3 ps at FF. Its whole sign-off and
release runs were not run: with the tile's and the top's whole sign-offs, the own checks
and the release run, it needed about three hours that the session did not have left.

.. image:: images/pfl_top_congestion_run11.png
   :alt: Gcell edges at or over capacity in run 11, drawn over the tiles and SRAMs

The picture is drawn by ``scripts/congestion_image.py`` from run 11's global-route DEF
and congestion report: 13 edges at or over capacity, 10 of them over (red), 3 full (orange).

The layout keeps the clean run's settings: ``rail_feed_every`` and
``rail_feed_min_length`` stay in the flow but are not set, and the other changes were
settings of the runs alone. None of the runs reaches zero. Run 11 is the best start for
further work: 10 edges, more setup slack, and the drop, skew and flat timing within
their limits.

The designed scan_en distribution and the APB pins over the upper tile row were
tried for release 1.1, below.

Release 1.1 layout
------------------

The nets on run 11's edges were traced to the registers that drive them, and each
unit's cells were located (``flow/crossing.tcl`` counts the nets across each tile
column boundary by driving unit). The placer had moved whole units away from the SRAM
pairs that they write or read. The readers of columns 0 and 1 stood at x = 295 um, in
column 2, beside the drain stage of column 1 (x = 305 um), and the feeders of columns
2 and 3 stood at x = 196 to 203 um, in column 1, beside the stream bus. Each reader
writes two 256-bit beats into its drain stage and each feeder takes the 290-bit stream,
so the placer kept them by their widest bus, and their SRAM read and write buses
crossed the middle of the spine instead. Across the middle boundary (x = 219.5 um) the
clean run of release 1.0 carried 1,253 nets, 531 of them from the feeders of columns 2
and 3 and 142 from the feed stage's outputs, where the architecture needs the stream
into the feed stage (289 bits) and the drain's beats from column 1 to column 2 (281
bits).

The layout of release 1.1 changes the placement and the power grid, and adds a test
trunk:

- The registers of each feeder, reader and drain stage start over the SRAM pairs that
  they write or read (``unit_seeds``, ``flow/guides.tcl``): a feeder over its track and
  calo pairs in its tile's band, a reader over its calo and output pairs in its tile's
  band, the drain stages over their column's calo and output pairs and the feed stage
  over the track pair of column 2, both in the lower band, and the configuration
  registers in the upper band over the middle of the spine (run 48). The placer starts
  from there and is not held. Regions were tried first; the placer closes a region's rows to every
  other cell, so that they failed at 518% utilization outside them.
- The placer aims at the utilization itself and runs routability-driven, aiming at 90%
  of the routing capacity.
- The band rails are fed in every fourth M5 strap column, 21.6 um apart, with the VDD
  and VSS columns two straps apart, so that a gcell column loses the M4 tracks of one
  net's stacks only. Rail pieces in the SRAM channels keep every stack. The grid
  generator cannot keep a stripe's vias to the rails in one part of the core and drop
  them in another, so the power grid stage deletes them as a named step of the top's
  grid script (``edit_grid`` in ``flow/pdn/pfl_top.tcl``).
- scan_en and test_mode reach their loads through a trunk (``build_test_trunk`` in
  ``flow/scan.tcl``): a root buffer over the port and a branch buffer at each end of
  each SRAM channel, each driving the flops and tile pins nearest it in its band. The
  trunk net is kept on M6 and M7, and repair buffers it as it buffers the branches,
  keeping the root and branch buffers (run 41).

Runs 12 to 41 took the netlist of release 1.0 through the power grid, placement, the
clock tree and global routing at 4 threads (run 41 also at 8, with the same result, DEF
for DEF). The counts are those of the first table.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over, first route
     - Edges over, after repair
     - Setup at SS after global route
   * - 12
     - run 11's grid (every third column), placement density at the utilization,
       units started over their pairs, the drain stages in both bands
     - 14
     - 10
     - +16.9 ps
   * - 13
     - as 12, readers and drain stages started over the output pair alone
     - 150
     - 159
     - +4.8 ps
   * - 14
     - as 12, drain stages and feed stage in the lower band
     - 4
     - 5
     - +28.7 ps
   * - 15
     - as 14, band rails fed in every fourth column
     - 4
     - 2
     - +22.1 ps
   * - 16
     - as 15, feed stage in the upper band
     - 21
     - 8
     - +16.6 ps
   * - 17
     - as 15, feed stage in both bands
     - 16
     - 8
     - +15.8 ps
   * - 18
     - as 15, feeds at the centre of each SRAM channel and at each pair boundary (25
       columns)
     - 19
     - 7
     - +23.6 ps
   * - 19
     - as 15, feeds at the channel centres alone (14 columns)
     - 4
     - 3
     - +1.2 ps
   * - 20
     - as 15, every fifth column
     - 5
     - 7
     - +14.9 ps
   * - 21
     - as 15, every sixth column
     - 2
     - 2
     - +13.0 ps
   * - 22
     - as 15, a test_mode trunk (the scan_en trunk was skipped, since its net was
       already buffered at that step)
     - 6
     - 9
     - +34.4 ps
   * - 23
     - as 15, the track halves of the stream registers in the upper band and the
       calo halves in the lower band
     - 14
     - 10
     - +23.0 ps
   * - 24
     - as 15, routability-driven placement
     - 6
     - 1
     - +8.8 ps
   * - 25
     - as 15, scan_en and test_mode trunks
     - 9
     - 6
     - +29.7 ps
   * - 26
     - as 25, VDD and VSS feed columns two straps apart
     - 18
     - 3
     - +32.9 ps
   * - 27
     - as 25, routability-driven placement
     - 8
     - 15
     - +13.7 ps
   * - 28
     - as 26, routability-driven placement
     - 3
     - 2
     - +24.0 ps
   * - 29
     - as 25, every sixth column
     - 11
     - 5
     - +22.5 ps
   * - 30
     - as 26, SRAM row one grid step (2.16 um) higher, for a taller lower band
     - 7
     - 5
     - +20.7 ps
   * - 31
     - as 28, SRAM row 2.16 um higher
     - 10
     - 10
     - +33.7 ps
   * - 32
     - as 26, SRAM row 4.32 um higher
     - 2
     - 4
     - +20.1 ps
   * - 33
     - as 25, SRAM row 2.16 um higher
     - 9
     - 11
     - +26.4 ps
   * - 34
     - as 28, M6 straps 0.16 um wide in place of 0.288 um
     - 2
     - 5
     - +12.1 ps
   * - 35
     - as 26, M6 straps 0.16 um wide
     - 6
     - 11
     - +23.5 ps
   * - 36
     - as 28, the drain stages of columns 1 and 3 in the upper band
     - 3
     - 2
     - +15.9 ps
   * - 37
     - as 28, the drain stage of column 2 in the upper band
     - 1
     - 3
     - +21.2 ps
   * - 38
     - as 28, routability target 85% of the capacity
     - 7
     - 11
     - +15.3 ps
   * - 39
     - as 28, routability target 80%
     - 3
     - 6
     - +29.5 ps
   * - 40
     - as 28, rails on M1 alone (no M2 followpins), fed from M1 to M5
     - 11
     - 9
     - +25.2 ps
   * - 41
     - as 28, the test trunk nets buffered by repair and each SRAM clock aimed at
       its tile's port registers
     - 3
     - 3
     - +26.2 ps
   * - 42
     - as 41, the 270 signal nets whose pins all lie in the lower band and span
       60 um or more kept on M6 and M7 (a trial, not committed)
     - 8
     - 6
     - +28.6 ps
   * - 43
     - as 42, with a span of 40 um or more (1,887 nets)
     - 10
     - 13
     - +29.0 ps
   * - 44
     - as 41, the drain stages started over the output pair alone
     - 5
     - 6
     - +28.4 ps
   * - 45
     - as 41, the readers started over the output pair alone
     - 3
     - 9
     - +23.6 ps
   * - 46
     - as 41, the feed stage in the upper band
     - 3
     - 10
     - +28.6 ps
   * - 47
     - as 41, the feed stage's cells drawn at random into both bands
     - 5
     - 24
     - +25.9 ps
   * - 48
     - as 41, the configuration registers started in the upper band between column 1's output pair and column 2's track pair (release 1.1)
     - 2
     - 1
     - +34.4 ps
   * - 49
     - as 48, the feed stage in both bands as in run 47
     - 2
     - 4
     - +25.1 ps
   * - 50
     - as 48, the drain stage of column 2 in the upper band
     - 7
     - 10
     - +24.8 ps
   * - 51
     - as 48, the drain stages of columns 2 and 3 in the upper band
     - 4
     - 2
     - +31.5 ps
   * - 52
     - as 48, the feed stage started in the channel of column 2's track pair (a trial seeding mode, not committed)
     - 6
     - 2
     - +23.6 ps
   * - 53
     - as 51 and 52 together
     - 2
     - 7
     - +27.5 ps
   * - 54
     - as 52, the 1,087 nets of 20 um or more into the feed stage, back through buffers, kept on M6 and M7 (from run 52's clock tree)
     - 5
     - 3
     - +26.7 ps
   * - 55
     - as 42, M6 in both bands between x = 100 and 340 um held back by a further 50% (from run 41's clock tree)
     - 1,094
     - 2,355
     - +17.3 ps
   * - 56
     - run 48's settings (commit 606f9c4) built at 6 threads in place of 8
     - 3
     - 9
     - +28.6 ps
   * - 57
     - as 56, M6 closed by an obstruction over the lower band between x = 140 and 350 um,
       up to 2.16 um under the SRAM row (from run 56's clock tree, a trial, not committed)
     - 27
     - 71
     - +20.0 ps
   * - 58
     - as 57, the obstruction up to 4.32 um under the SRAM row
     - 21
     - 52
     - +20.3 ps
   * - 59
     - 606f9c4 at 8 threads, the SRAM row one grid step (2.16 um) higher, so that the lower
       band is 21.60 um high and the upper 18.24 um (a trial, not committed)
     - 15
     - 34
     - +8.0 ps
   * - 60
     - as 59, the SRAM row one grid step lower instead (lower band 17.28 um, upper 22.56 um)
     - 1
     - 4
     - +16.4 ps

Run 28 was built in full by a clean ``make signoff`` of fadf04a, which failed two
checks. The trunk nets were kept as built, so nothing buffered their 440 um, and the
top's sign-off read 1.7 ns of slew at the branch buffers' inputs (at most 0.32 ns); the
flow's own report at global route had listed them. And the targets check read 34.5 ps
between a tile's port registers and its output SRAM's clock pin at SS (at most 30),
since the SRAMs were aimed at the top registers' mean, which the tiles' port registers
lead by 16 ps on average once routed. Run 41 lets repair buffer the trunk nets, keeping
the root and branch buffers, and aims each SRAM at its own tile's clock pin less 16 ps,
with up to four tree levels above its nearest leaf to choose from. Built in full at 8
threads, it has no slew or load violation, SRAM skew of 17.0 ps at SS and 12.5 ps at FF,
flat timing of +19.7 ps setup and +8.5 ps hold, and +27.9 / +8.5 ps at the finishing
stage. It was the release candidate until run 48; a fresh build of 18726cb on a new
machine gave the same figures and the same 3 edges.

Run 15 was built in full at 4 threads: +20.2 ps setup and +6.5 ps hold at the finishing
stage, no router marker, and a drop of 1.63% on VDD and 1.44% on VSS (``signoff run
--only ir``). A run with partial placement blockages (50% density, 8 um deep) at the
ends of the output channels stopped in placement, since the tap cells under them failed
the placement check; it was not measured.

The seeds moved the units back to their pairs, and the overflow fell from run 11's 10
to 5 once the drain and the feed stage shared the lower band. From there on the
remaining edges stayed in the lower band between x = 150 and 335 um, each in a gcell
column that keeps rail via stacks, and they moved from column to column with each
change. Neighbouring settings differed by up to 13 edges, so that single runs do not
rank settings closer than that. The profile of horizontal use over the runs 15, 25, 26
and 28 shows why: the lower band's middle runs at 85 to 93% of its horizontal
capacity, the upper band's at 65 to 78%, since the lower band carries both buses that
the architecture runs along the spine. Putting the feed stage in the upper band (runs
16 and 17) or a taller lower band (runs 30 to 33) moved the overflow but did not remove
it, and so did drain stages in alternate bands (runs 36 and 37) and a lower
routability target (runs 38 and 39), and rails on M1 alone, which free an M2 track in
each row but land every stack on M2 as well (run 40).

Runs 42 and 43 started from run 41's clock tree database. The DEF of run 41 (the
routed layout of 18726cb) carries, across x = 152.4, 219.5 and 325.0 um, 16 to 112
horizontal wires on M6 over the SRAM row, where the row leaves some 380 tracks, and
182 to 209 on M6 in the lower band, where the band's M6 has about 220 once the
straps and the adjustment are taken off. Keeping the lower band's long nets on M6
and M7 was meant to move them over the SRAM row; the router kept them on the band's
own M6 (223 to 242 wires across the same lines in run 43, routed in detail), and
the band's edges overflowed on M6. The router ends its rounds once each edge left
over the adjusted capacity has free tracks under the full capacity, and more
rounds do not change that (*Team tools*, section "Global routing"), so edges over by
one track remain wherever a band runs within a few tracks of its adjusted capacity,
as the middle of the lower band does.

Runs 44 to 55 started from the power grid database of 18726cb (run 41's layout),
each through placement, the clock tree, the scan chains' hold and global routing, at 7
threads, two side by side (14 threads in one session for runs 54 and 55, which started
from a clock tree database). Each run was also measured by the horizontal guides that
global routing leaves: the wires on M2, M4 and M6 that cross each vertical line x =
150, 160, ..., 340 um, counted in each band and on M6 over the SRAM row, and averaged
over those lines (``gcell`` guides shorter than 0.6 um left out).

.. list-table:: Horizontal load of the spine's middle after global routing
   :header-rows: 1

   * - Run
     - Lower band, mean (largest)
     - M6 over the SRAM row, mean
     - Upper band, mean (largest)
     - Edges over
   * - 41
     - 678 (768)
     - 52
     - 495 (599)
     - 3
   * - 44
     - 679 (768)
     - 47
     - 486 (551)
     - 6
   * - 45
     - 669 (754)
     - 45
     - 503 (595)
     - 9
   * - 46
     - 496 (590)
     - 44
     - 657 (739)
     - 10
   * - 47
     - 566 (640)
     - 43
     - 602 (727)
     - 24
   * - 48
     - 652 (727)
     - 49
     - 519 (615)
     - 1
   * - 49
     - 556 (697)
     - 42
     - 601 (729)
     - 4
   * - 50
     - 621 (723)
     - 46
     - 504 (592)
     - 10
   * - 51
     - 617 (689)
     - 48
     - 522 (617)
     - 2
   * - 52
     - 572 (725)
     - 46
     - 607 (726)
     - 2
   * - 53
     - 541 (668)
     - 48
     - 636 (738)
     - 7
   * - 54
     - 569 (719)
     - 46
     - 602 (695)
     - 3
   * - 55
     - 670 (731)
     - 61
     - 494 (607)
     - 2,355

At x = 200 and 325 um the lower band of run 41 carried, by the unit that drives each
net (``flow/crossing.tcl``'s tracing through buffers and gates): the readers of the
column, 397 and 487 crossings; the stream registers or the feed stage, 282 and 258;
the configuration registers, 101 and 79; the drain stage, 85 and 58. Where the feed
stage stands decides some 180 crossings: in the lower band (run 41) or the upper band
(run 46) it loads that band to 650 to 680 on average, drawn into both bands (runs 47
and 49) the means even out but the largest loads do not. The configuration registers
(84 cells, which feed all eight tiles) stood in the lower band's middle; started in the
upper band (run 48), they took 26 crossings off the lower band's mean. The drain
stages and readers moved little of the load (runs 44, 45, 50, 51). No run put more
than 61 wires on M6 over the SRAM row, which leaves some 380 tracks there: the router
keeps a net in the band that holds its pins, and holding back M6 in the bands (run 55)
only raised the overflow that it reports, since it still stops once the full capacity
has room.

Run 48 was built in full from its global route (scan hold, detailed routing and the
finishing stage): setup +37.3 ps and hold +6.8 ps at the finishing stage, no router
marker, flat timing +19.7 ps setup and +6.8 ps hold, SRAM skew 26.7 ps at SS and
23.7 ps at FF (at most 30), and ``signoff run --only slack,electrical,clocks,ir``
passed (setup +41.7 ps, hold +6.8 ps). Run 51, built the same way, gave +36.8 / +7.7
ps and SRAM skew 17.6 ps with 2 edges. Run 48's setting, committed as c96994e, is the layout
of release 1.1 (commit 606f9c4, whose clean ``make signoff`` reproduced run 48's figures;
run record *Release 1.1 clean make signoff run*), with its one edge open in the pending
list. The counts of runs 41 to 55
spread from 1 to 24 with each change of placement, so that one edge is the best count
seen, not a margin: the load in the middle of the more loaded band stays within a few
percent of its adjusted capacity in every run.

Of the release 1.0 clean run's 26 edges, 13 nets belonged to the scan_en buffer tree and
21 to the APB block and its ports. On the 2 edges of run 28 and the 3 of run 41 no net
belongs to scan_en, test_mode or the APB, so the APB pins were left in the middle channel. None of the
edges of runs 14 to 41 lies beside an SRAM's pin edge, where three of run 11's lay, so
the pairs keep their orientation and spacing. Across the middle
boundary run 28 carries 968 nets: 278 from the stream registers, 334 of the drain
(stage of column 1 and reader), and the rest from the configuration, the APB block and
the counters, which stand at the centre, and the clock and test trunks.

Runs 56 to 58 came after the release 1.1 setting was chosen. Run 56 built that setting
from commit 606f9c4 with both levels at 6 threads, side by side with the release run at
8: its global route left 9 edges where the same commit at 8 threads leaves 1. Run 41 came
out the same, DEF for DEF, at 4 and 8 threads, but 6 threads gave another result, so the
thread count can be one more of the changes that move the count; the flow pins it at 8
(``THREADS``). Runs 57 and 58
closed M6 over the middle of the lower band with an obstruction, which lowers the full
capacity as well as the adjusted one, so that the router could no longer stop on free
tracks there and had to move the band's M6 wires, over the SRAM row if anywhere. It did
not: the first routes overflowed on some 21,000 edges, and after repair 71 and 52
horizontal edges remained, every one of them inside the closed part of the band
(y = 73 to 92 um) on its M2 and M4. The wires that the band's M6 carried are the band's
own, between pins in the band, and go back onto its lower layers rather than over the
SRAMs. The lower band's load is therefore set by the units that stand in it, which
confirms the reading above.

Run 59 took the measured loads of run 48 at their word: the lower band, 19.44 um high,
carried 652 guide crossings on average against the upper band's 519 on 20.40 um, so
the SRAM row was raised by one grid step to give the lower band 11% more tracks. The
lower band then overflowed on 32 edges between x = 141 and 325 um and the stream pins'
edge at the west end on 2, with setup at +8.0 ps. The placer fills the bands to about the same density: between x =
140 and 340 um the placed lower band held 12,338 cells against 10,851 in the release
run, and the upper band 11,533 against 13,025 (cells other than taps, fill and blocks,
counted in the placement DEFs). The taller band took more cells and their wires with
its tracks, as runs 30 to 33 had shown on earlier settings. It was not kept. Run 60
lowered the row by one step instead: the lower band's middle held 10,153 cells and the
upper band's 14,128, and 4 edges remained, all in the lower band between x = 162 and
185 um, each over by one track, with setup at +16.4 ps. It was not kept either.

