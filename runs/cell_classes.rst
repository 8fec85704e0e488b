Cells of the top by the step that added them
============================================

The top's own cells grew from about 37,000 after synthesis and the scan swap to
about 70,000 after routing up to release 1.1, and to about 50,000 in release 1.2
(section "Release 1.2"). ``make cell-classes`` (``scripts/cell_classes.py``)
splits a level's placed cells by the step that added them, from the instance
names that each step gives and, for hold buffers, from what they drive: a hold
buffer whose chain of hold buffers reaches only scan inputs is counted as
shift hold, any other as functional hold. Area is from the cell LEFs and
leakage from the TT Liberty, as the mean over each cell's leakage states.

Before and after
----------------

"Before" is the global-routed top of commit 913bcbd (flow of 01dbb84), "after"
the routed top of the clean ``make signoff`` run (6b86625), whose global-routed
and final counts are the same. Taps and fill are left out. The counts come from
the script as corrected after that run: at 6b86625 it read the routing points of
a routed DEF as pins, so the run's own report
(``build/pfl_top/reports/6_final.classes.txt``) counts all 5,509 hold buffers as
functional.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
     - Leakage before (nW)
     - Leakage after (nW)
   * - synthesis and scan
     - 36,414
     - 37,342
     - 8,764.9
     - 8,935.0
     - 11,763.2
     - 15,486.5
   * - tie cells
     - 1,577
     - 1,577
     - 69.0
     - 69.0
     - 0.9
     - 0.9
   * - port buffers
     - 492
     - 611
     - 36.3
     - 45.3
     - 168.3
     - 270.0
   * - clock tree
     - 2,221
     - 2,113
     - 361.6
     - 349.1
     - 51,535.8
     - 49,888.4
   * - slew, load and length repair
     - 8,769
     - 10,792
     - 726.9
     - 878.4
     - 9,061.9
     - 11,564.0
   * - setup repair
     - 11,693
     - 12,541
     - 1,011.1
     - 1,060.1
     - 33,967.2
     - 33,401.1
   * - hold, functional
     - 3,697
     - 4,736
     - 251.9
     - 307.2
     - 103.0
     - 126.4
   * - hold, shift
     - 4,211
     - 773
     - 249.3
     - 45.7
     - 107.7
     - 19.7
   * - all
     - 69,074
     - 70,485
     - 11,471.0
     - 11,689.7
     - 106,708.0
     - 110,757.0

Causes and changes
------------------

Hold on the shift paths. The chains were stitched by place before the clock
tree existed, so they changed leaf at three hops in four (14,455 leaf changes
in all in the clean run), and each hop between leaves that arrive apart needed padding: 4,211
buffers reached only scan inputs. The flow now stitches each chain again once
the tree is built, leaf by leaf (f90e000), and the chains change leaf 2,226
times. Shift hold fell to 773 buffers. Some of the padding moved to functional
hold, since the repairs of the two modes share paths, and all hold together
fell from 7,908 to 5,509 buffers.

Repeaters on the feeder-to-SRAM wires. The SRAM write buses of the feeders of
columns 2 and 3, and the read buses of the readers of columns 0 and 1, cross
the middle of the spine, and most of the slew, load and length repair sits on
them. Holding the feeders beside their SRAM pairs added more repair buffers
(76,035 cells in all at global route, run 1 of *Global-route overflow of
pfl_top*), since a region shuts out the buffers of its own nets. That class
grew by 2,023 buffers, with the taller spine and the longer scan hops between
leaves.

Synthesis and scan grew by 928 cells with the port registers of the element
streams (9174bdc), port buffers by 119 with them.

The workload power of the top is taken from the sign-off runs: 122.0 mW on the
layout of 01dbb84 (72.1 mW in the SRAMs, 32.1 mW in the tiles), and the figure
of the clean run in runs/signoff.csv.

Not done: the tile's own chains were not stitched again (1,048 of its 1,366
hold buffers reach only scan inputs), and no lockup element was tried.

Release 1.2
-----------

The clean ``make signoff`` run of release 1.2 (c4dd4d2) counts the top's own cells at
49,949 after routing, against 67,349 in release 1.1 (606f9c4), from the run's
``build/pfl_top/reports/6_final.classes.txt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, release 1.1
     - Cells, release 1.2
     - Leakage (nW), 1.1
     - Leakage (nW), 1.2
   * - synthesis and scan
     - 37,173
     - 37,271
     - 12,974.8
     - 16,647.2
   * - tie cells
     - 1,577
     - 1,577
     - 0.9
     - 0.9
   * - port buffers
     - 552
     - 676
     - 288.9
     - 151.3
   * - clock tree
     - 1,974
     - 2,064
     - 47,255.5
     - 4,945.9
   * - slew, load and length repair
     - 10,982
     - 2,147
     - 14,326.1
     - 3,397.8
   * - setup repair
     - 11,803
     - 2,035
     - 44,889.5
     - 2,893.3
   * - hold, functional
     - 2,657
     - 3,107
     - 69.3
     - 79.1
   * - hold, shift
     - 631
     - 1,072
     - 16.1
     - 27.4
   * - all but taps and fill
     - 67,349
     - 49,949
     - 119,821.1
     - 28,142.8

Most of release 1.1's slew, load and length repair buffers were cures against crosstalk
on nets into and over the tiles and SRAMs, which the router makes without any sign-off
aim and which no limit asks for; most of its setup repair buffers were put in by the
timing-driven placer's own repair at 30% density overflow. The flow now makes neither,
and the clock tree is built of LVT buffers. The tile's own chains are now stitched again
along its clock leaves, and 203 of its 555 hold buffers reach only scan inputs. The
causes, the changes and the power on the workload are in the run record *Power and area
recovery*.
