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

What was not tried: a designed scan_en distribution (13 of the traced nets on
the remaining edges still belong to its buffer tree), and APB pins over the
upper tile row.
