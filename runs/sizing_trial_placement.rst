Trial placement and the choice of NUM_TRACKS
============================================

The partition is sized to come nearest 310,000 cells as placed. The tile was
synthesized and placed at 12, 13 and 14 tracks with the flow at commit 3ee9fa5
(4 threads each), and the top at 12 tracks from the working tree of the same
day. Cells are counted as the placement report gives them, with scan flops,
taps and repair buffers, before the clock tree and hold repair.

.. list-table::
   :header-rows: 1

   * - NUM_TRACKS
     - Tile cells
     - Tile utilization
     - Tile WNS at placement
     - Partition (8 tiles and the top)
   * - 12
     - 26,951
     - 72.7%
     - +12.8 ps
     - 270,853
   * - 13
     - 28,406
     - 72.6%
     - -35.7 ps
     - 282,493
   * - 14
     - 30,133
     - 72.4%
     - +0.5 ps
     - 296,309

The top's own logic placed at 55,245 cells (50,801 without taps). Hold repair
and the clock trees come later and add to every column alike, so 14 tracks
comes nearest the target and was chosen. The row at 13 tracks misses by 36 ps
on the path from a link column register into the label network's middle
register; at 14 tracks the worst path is in the subtractor (17 levels, 632 ps
of cell delay and 2 ps of wire), and every path meets. The latency at 14 tracks
is 83 cycles against 88 (tile bench, workload run).

The utilization starts at 64% when the outline is sized from the synthesized
area, and reads 72% after the scan-flop swap and repair, which the
specification's starting figure does not include.

Not run: the top was not placed at 13 or 14 tracks in this comparison; its
logic does not depend on the track count apart from the record length.
