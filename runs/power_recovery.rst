Power and area recovery
=======================

Release 1.1 signed off at both levels, but the layout spent cells and power
beyond the logic: 1,048 of the tile's 1,366 hold buffers reached only scan
inputs, 22,785 of the top's 67,349 own cells were repair buffers, and SLVT
clock buffers held 47.3 of the top's 119.8 uW of leakage. This record takes
each of these to its cause, gives the change that the flow now makes, and
lists what was tried and not kept. Runs 61 to 76 were made for it; the runs
table (*Runs*) has a row for each. Every run used 8 threads. Trial figures
at global routing come from the flow's reports of the run; cells, area and
leakage by class from ``scripts/cell_classes.py`` on the run's DEF (area from
the cell LEFs, leakage at TT as the mean over each cell's leakage states);
workload power from the sign-off command's power check, which plays the top
bench's workload run on the netlist and splits the figure into internal,
switching and leakage power at TT.

Causes and changes
------------------

Repair against crosstalk at the top (tools commit 6ce1e11, flow commit
f79554d). The router's ``repair_design`` cures, without any sign-off aim,
nets into hardened blocks and wires over them that switching neighbours could
throw. At release 1.1's global routing step it found 12,699 such nets among
the tiles and SRAMs and inserted 12,236 buffers; the routed top kept 10,982
slew, load and length repair buffers. No limit of the specification and no
check of the sign-off asks for these cures, so the flow turns them off in
every stage (*Team tools*, section "Router hooks"). From release 1.1's clock
tree database the same step then inserted 11 buffers, and the class held 203
cells (run 61). Setup at global routing was +24.4 ps.

Repairs inside timing-driven placement at the top (commit bade296). The placer repairs slew and timing at two
points of its own, the first at 30% density overflow, before the cells stand.
In release 1.1 that added 1,434 um2 of cells (15.9% of the cell area), and
setup repair after the tree held on to most of them: 11,978 setup repair
buffers in run 61. The placer now keeps none of its own repairs; the
placement stage repairs slew and load once the cells stand, and the clock
tree stage repairs setup. From release 1.1's power grid database, with the
cures off as well, setup repair fell to 2,069 buffers and slew, load and
length repair rose to 2,404, with 49,203 cells at global routing against
55,931, and setup at global routing was +24.6 ps (run 62).

The tile's scan chains (commit 78950e0). The tile's chains were stitched by
place before the clock tree existed, and were never stitched again along its
leaves, because the walk back from each scan-out port stopped at an inverter
pair that placement repair had put on every chain. The walk now passes such
pairs (an odd count between two flops stops it), each chain visits its flops
leaf by leaf, and a restitched chain's scan-out port gets a buffer back (without it
the tile's sign-off failed its electrical check on three scan-out ports, run 66). In
run 64 the chains changed leaf 398 times instead of 2,968, and 131 hold
buffers reached only scan inputs. Visiting the leaves in the order that the
old chain first reached them lengthened the tile's wire from 150,985 to
157,139 um (run 69); every scan net also carries its flop's functional output,
so the walk now goes on each time to the nearest flop, which gave 153,856 um
(run 71).

Clock tree buffers (commit 3fbd9cb). The SLVT buffers of release 1.1 leak ten times as much as
LVT ones of the same size. At the top the tree now uses LVT buffers: its
leakage fell from 47.3 to 4.9 uW at TT, its clock power on the workload from
6.28 to 6.03 mW, and the SRAM to tile port register skew was 19.7 ps at SS and
20.5 ps at FF in flat timing (run 73; at most 30). In the tile the LVT tree
(run 65) needed 436 buffers against 360, its clock power on the workload rose
from 1.14 to 1.22 mW and the tile's workload power to 4.089 mW (run 66), and
the tile's port registers launched about 45 ps later, which the top's SRAM
write paths missed by 7.5 ps at global routing (run 66). The tile keeps its
SLVT tree.

Global-route overflow after the changes. The changes above moved every cell
of the top, and the overflow came out at 6 to 13 edges at global routing
(runs 62, 63, 66 and 73), each by one track. In runs 66 and 73 every such edge
stood in an M5 strap column that keeps rail feed stacks (strap columns 18, 32,
38 and 40 of run 66, each a multiple of two). The edges there had a capacity
of 16 to 19 tracks, against 24 to 27 between the columns, since the pads of
the stacks take tracks from the routes across the column.

After the full route the routing step now relieves those columns, for up to 12
rounds, and keeps the round with the fewest edges together with its routes
(``relieve_rail_feeds`` in ``flow/5_route.tcl``, commit c4dd4d2); each full
route spreads the band's last tracks anew, so the count does not fall in every
round. The relief first took the stacks under each edge out, where the rail
piece was long and the stacks left on each side stood at most 43.2 um apart
(runs 73 to 75). A rail then stood up to 21.6 um further from its next feed,
and the drop rose to 2.10% on VDD at such a rail with a margin of 0.9 um (run
73, whole sign-off) and to 2.71% on VSS with a margin of 1.5 um (run 75, with
the tiles at their Liberty power alone), over the limit of 2.5%. The relief now
moves each stack within 0.9 um of an edge one strap column aside, away from
the edge, onto its net's strap on the same long rail piece, so that the rail
stands 27 um from one feed and 16.2 um from the next. In run 76 and in the
release run the route began with 6 edges and, after rounds of 3, 5 and 1
edges, with 39 stacks moved, 1 edge remained; the drop was 1.56% on VDD and
1.70% on VSS in run 76 with the tiles at their Liberty power, and 1.71% with
the tiles at their own runs' power in the release run. The edge left stands in
the strap column to which four VDD stacks of column 40 were moved, so the
target of zero edges is still missed, and the release 1.1 figure of one edge
holds as the ceiling that this release keeps.

Trials that were not kept
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Trial
     - Result
   * - 65, 66
     - LVT clock tree in the tile
     - tree leakage 8.8 to 1.1 uW, but 76 more buffers, clock power 1.22 mW, tile
       power 4.089 mW, and the top's SRAM write paths 7.5 ps short at global routing
   * - 67
     - band rails fed in every eighth strap column, VDD and VSS four apart
     - 7 edges over, setup -18.5 ps at global routing
   * - 68
     - on run 63's global route: cells within 0.6 um of each edge padded by one
       site and placed again, three rounds of full routes
     - 12, 6, 9 and 5 edges; setup at global routing from +24.9 to +14.5 ps
   * - 68
     - on run 66's global route: a 20% adjustment over the lower band, then the
       band measured at 15%
     - 932 edges over at 20%; with the region set back to 15% the same routes read
       36,153 edges, so the measure could not be read
   * - 68
     - on run 66's global route: feed stacks under each edge moved one strap column
       aside, six rounds, the last round kept
     - 13, 20, 3, 13, 18 and 6 edges; kept in the flow later with the best round kept
   * - 70
     - scan flops padded by 2 or 4 sites on their right in placement
     - 6 and 12 edges before the relief
   * - 72
     - power recovery of the tile's setup repair at global routing
     - every move taken back; the tile's worst slack there is 13 ps
   * - 74
     - feed relief with a margin of 1.5 um, with each stack judged only by the
       nearest stacks of its net at the same height
     - 1 edge with 108 stacks out, but the drop check found VDD and VSS each in more
       than one piece: a stack was judged by stacks of any rail piece at the same
       height, so a piece could lose its last stack. Run 75 kept to long pieces and
       to 43.2 um between the stacks left

Release 1.2 against release 1.1
-------------------------------

Both columns come from the clean ``make signoff`` runs of the releases (run records
*Release 1.1 clean make signoff run* and *Release 1.2 clean make signoff run*):
the class tables from ``build/LEVEL/reports/6_final.classes.txt``, workload power from
``build/signoff/LEVEL/report.json``. The tables were copied from those reports by a
one-off script and checked against them.

.. list-table:: Cells of pfl_tile by class, release 1.1 (606f9c4) and release 1.2 (c4dd4d2)
   :header-rows: 1

   * - Class
     - Cells, release 1.1
     - Cells, release 1.2
     - Area (um2), 1.1
     - Area (um2), 1.2
     - Leakage (nW), 1.1
     - Leakage (nW), 1.2
   * - synthesis and scan
     - 27,670
     - 27,667
     - 4,464.9
     - 4,465.3
     - 25,883.4
     - 27,787.5
   * - tie cells
     - 84
     - 84
     - 3.7
     - 3.7
     - 0.1
     - 0.1
   * - port buffers
     - 408
     - 410
     - 30.8
     - 31.1
     - 28.0
     - 27.8
   * - clock tree
     - 360
     - 360
     - 61.1
     - 61.1
     - 8,822.7
     - 8,822.7
   * - slew, load and length repair
     - 2
     - 2
     - 0.2
     - 0.2
     - 0.2
     - 0.2
   * - setup repair
     - 1,199
     - 1,186
     - 98.7
     - 96.3
     - 3,997.9
     - 4,082.9
   * - hold, functional
     - 318
     - 352
     - 24.3
     - 26.2
     - 7.0
     - 7.9
   * - hold, shift
     - 1,048
     - 203
     - 61.3
     - 11.9
     - 26.8
     - 5.2
   * - all but taps and fill
     - 31,089
     - 30,264
     - 4,744.9
     - 4,695.7
     - 38,766.0
     - 40,734.3

.. list-table:: Cells of pfl_top by class, release 1.1 (606f9c4) and release 1.2 (c4dd4d2)
   :header-rows: 1

   * - Class
     - Cells, release 1.1
     - Cells, release 1.2
     - Area (um2), 1.1
     - Area (um2), 1.2
     - Leakage (nW), 1.1
     - Leakage (nW), 1.2
   * - synthesis and scan
     - 37,173
     - 37,271
     - 8,921.3
     - 8,959.9
     - 12,974.8
     - 16,647.2
   * - tie cells
     - 1,577
     - 1,577
     - 69.0
     - 69.0
     - 0.9
     - 0.9
   * - port buffers
     - 552
     - 676
     - 41.1
     - 49.3
     - 288.9
     - 151.3
   * - clock tree
     - 1,974
     - 2,064
     - 329.7
     - 350.9
     - 47,255.5
     - 4,945.9
   * - slew, load and length repair
     - 10,982
     - 2,147
     - 909.7
     - 237.7
     - 14,326.1
     - 3,397.8
   * - setup repair
     - 11,803
     - 2,035
     - 1,029.2
     - 140.5
     - 44,889.5
     - 2,893.3
   * - hold, functional
     - 2,657
     - 3,107
     - 167.0
     - 198.9
     - 69.3
     - 79.1
   * - hold, shift
     - 631
     - 1,072
     - 37.5
     - 63.3
     - 16.1
     - 27.4
   * - all but taps and fill
     - 67,349
     - 49,949
     - 11,504.6
     - 10,069.4
     - 119,821.1
     - 28,142.8

.. list-table:: Workload power at TT (sign-off), mW
   :header-rows: 1

   * - Level
     - Total, 1.1
     - Total, 1.2
     - Internal, 1.1 / 1.2
     - Switching, 1.1 / 1.2
     - Leakage, 1.1 / 1.2
     - Clock, 1.1 / 1.2
   * - ``pfl_tile``
     - 4.010
     - 4.022
     - 2.663 / 2.670
     - 1.286 / 1.286
     - 0.062 / 0.066
     - 1.139 / 1.137
   * - ``pfl_top``, own cells
     - 19.83
     - 17.91
     - 11.40 / 9.94
     - 8.36 / 8.06
     - 0.203 / 0.047
     - 6.28 / 6.03

The top's own cells are the top's total less its blocks (104.22 and 104.30 mW: the
SRAMs at 3 mW each and the tiles at their own runs' power).

By class, from ``make cell-power`` (``scripts/cell_classes.py --power``, which sums the
sign-off's table of instance power, ``build/signoff/LEVEL/power/instances.tsv``, over the
classes of the DEF), run after the release runs on the release 1.2 build and on the
release 1.1 build (606f9c4) kept from that release's run:

.. list-table:: Workload power of pfl_tile by class at TT, uW
   :header-rows: 1

   * - Class
     - Total, 1.1
     - Total, 1.2
     - Internal, 1.1 / 1.2
     - Switching, 1.1 / 1.2
     - Leakage, 1.1 / 1.2
   * - synthesis and scan
     - 2,771.9
     - 2,794.5
     - 2,131.1 / 2,144.0
     - 600.9 / 606.9
     - 39.94 / 43.66
   * - port buffers
     - 40.0
     - 39.5
     - 16.6 / 16.3
     - 23.4 / 23.2
     - 0.04 / 0.04
   * - clock tree
     - 1,093.7
     - 1,091.8
     - 489.7 / 489.7
     - 588.7 / 586.8
     - 15.26 / 15.26
   * - slew, load and length repair
     - 0.0
     - 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.00 / 0.00
   * - setup repair
     - 88.1
     - 87.1
     - 16.4 / 15.6
     - 65.2 / 64.8
     - 6.49 / 6.62
   * - hold, functional
     - 6.4
     - 6.7
     - 3.3 / 3.5
     - 3.0 / 3.2
     - 0.01 / 0.01
   * - hold, shift
     - 10.4
     - 2.0
     - 6.0 / 1.1
     - 4.4 / 0.8
     - 0.04 / 0.01
   * - all but taps and fill
     - 4,010.4
     - 4,021.6
     - 2,663.0 / 2,670.2
     - 1,285.7 / 1,285.8
     - 61.79 / 65.60

.. list-table:: Workload power of pfl_top's own cells by class at TT, uW
   :header-rows: 1

   * - Class
     - Total, 1.1
     - Total, 1.2
     - Internal, 1.1 / 1.2
     - Switching, 1.1 / 1.2
     - Leakage, 1.1 / 1.2
   * - synthesis and scan
     - 8,178.4
     - 9,378.0
     - 7,280.5 / 7,284.1
     - 873.9 / 2,065.8
     - 23.92 / 28.04
   * - port buffers
     - 177.3
     - 238.2
     - 57.4 / 55.9
     - 119.4 / 182.1
     - 0.47 / 0.23
   * - clock tree
     - 6,092.4
     - 5,850.1
     - 2,383.0 / 2,196.0
     - 3,626.5 / 3,645.6
     - 82.97 / 8.49
   * - slew, load and length repair
     - 2,188.6
     - 1,456.5
     - 698.8 / 246.6
     - 1,467.5 / 1,204.4
     - 22.39 / 5.49
   * - setup repair
     - 3,087.5
     - 745.9
     - 922.1 / 77.1
     - 2,092.7 / 664.3
     - 72.74 / 4.55
   * - hold, functional
     - 96.7
     - 230.1
     - 57.7 / 70.1
     - 38.9 / 159.9
     - 0.09 / 0.11
   * - hold, shift
     - 7.4
     - 11.4
     - 4.4 / 6.9
     - 3.0 / 4.5
     - 0.02 / 0.04
   * - all but taps and fill
     - 19,828.5
     - 17,910.3
     - 11,403.9 / 9,936.7
     - 8,221.9 / 7,926.6
     - 202.60 / 46.95

At the top the repair classes lost 3,074 uW, and the cells that drive long nets without
their buffers now (synthesis and scan, switching) took back 1,192 uW of it. In the tile the
hold buffers on shift paths fell from 10.4 to 2.0 uW, and the synthesis and scan class
rose by 22.6 uW (internal +12.9, switching +6.0, leakage +3.7).

Against the targets of this release:

* Tile hold buffers that reach only scan inputs: 203, against at most 260 (1,048 in
  release 1.1). Met.
* Top repair buffers in the two repair classes: 2,147 + 2,035 = 4,182, against at most
  15,950 (22,785). Met. Setup and hold are met after routing (+45.9 and +8.1 ps at
  sign-off).
* Clock tree leakage: 47.3 to 4.9 uW at the top. The tile's tree keeps 8.8 uW, for the
  reasons above.
* Workload power: the top's own cells 19.83 to 17.91 mW (-9.7%). Met. The tile reads
  4.022 mW against 4.010 mW (+0.3%). Missed. By class, the 845 hold buffers that left
  the scan paths saved 8.4 uW, and the synthesis and scan class, the flops and logic
  whose outputs now drive the restitched scan wires (the tile's wire grew from 150,985
  to 153,856 um) and which setup repair left in faster flavours more often (SLVT 11.5% of
  cells against 10.4%), took 22.6 uW more. The LVT tree (run 66) and power recovery at
  global routing (run 72) did not lower it. The tile is smaller (30,264 cells and 4,695.7 um2 against 31,089 and
  4,744.9).
* Lower band between x = 140 and 340 um, placed cells other than taps, fill and blocks,
  counted in the placement DEFs as the overflow record counts them: 8,422 against 10,851
  in release 1.1; the upper band 10,039 against 13,025.
* Global-route overflow at the top: 1 edge, at the ceiling of release 1.1.
* Every other figure within its limit: drop 0.281% in the tile and 1.71% at the top,
  SLVT 11.5% and 4.4%, SRAM skew 19.4 ps at SS and 19.7 ps at FF, outlines, channels and
  routing adjustments unchanged.
