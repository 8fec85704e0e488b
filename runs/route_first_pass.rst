First routed pass of both levels
================================

The clock tree, routing and finishing stages were written and run on the
14-track design (flow at commit f87d1e2, 8 threads, seed 1). Both levels route
with no router violation and no unrouted net.

.. list-table::
   :header-rows: 1

   * - Figure
     - pfl_tile
     - pfl_top
   * - Cells, all and without taps and fill
     - 52,200 and 31,089
     - 143,490 and 67,696
   * - Die and utilization
     - 100.4 x 67.0 um, 74.9%
     - 438.9 x 213.8 um, 77.6% with SRAMs and tiles
   * - Setup at SS and hold at FF (flow)
     - +20.0 ps, +8.8 ps
     - +7.7 ps, +5.7 ps
   * - Global-route overflow
     - 0
     - 58 tracks over the adjusted capacity
   * - Router markers, unrouted nets
     - 0, 0
     - 0, 0
   * - Wire length
     - 151,056 um
     - 701,227 um

Problems met and their fixes
----------------------------

- SRAM clocks. Hanging the SRAM clock pins on a leaf net clocked them about
  100 ps late, and the nearest leaves were behind clock gates or on ``pclk``.
  Each SRAM now gets its own buffer from the ungated ``clk`` tree, sized and
  fed to match the nearby registers within about 7 ps.
- SRAM pin access. The first top route left 5,339 markers at the SRAM pin
  edges, where vias onto the small M4 pins shorted the SRAM's own shapes. M5 is
  blocked over each SRAM, which brought them to 0.
- Spine density. At 60% the spine rows were 80% full and setup fell from -83
  to -149 ps between the tree and global routing. At 45% the top came to about
  0 ps.
- Scan-chain hold. Padding the chains under the 10 ns shift constraints took
  slack that the functional mode needs (the top went to -225 ps). That pass now
  runs in a session of its own and repairs only to just under zero.
- Port buffers removed by setup repair are put back after each repair.
- Rounding pushed the first SRAM pair out of the core once the tile grew to 14
  tracks; the floorplan keeps the pairs half a grid step inside.

Sign-off timing on these layouts
--------------------------------

``signoff run --only slack,electrical,clocks`` on the routed tile passed:

.. code-block:: text

   setup/func/SS   0.027305 ns, u_subtract.carry_bits_q[72] to u_subtract.residual[68]
   hold/func/FF    0.008944 ns
   clock_latency_ns 0.147  clock_skew_ns 0.015  port_skew_ns 0.007  clock_slew_ps 28.1

``--only slack,electrical`` on the routed top failed in shift mode only:

.. code-block:: text

   setup/shift/SS  -4.9536 ns, presetn to u_core_inject.gen_class[2].u_req_sync.stage1_reg/D;
                   11 of 39674 endpoints miss
   functional mode: setup +5.2 ps at SS, hold +5.8 ps at FF; electrical passes

presetn, since commit 0f32a67, also holds the core's request synchronizers
clear, and its 5 ns ``pclk`` budget in shift met the 680 ps bound on
``pclk``-to-``clk`` crossings. Commit a87e3da bounds it into ``clk`` by one
shift period. ``--only slack,electrical,clocks`` on the same routed top with
that constraint then passed every item:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   setup/func/SS   0.005249 ns, scan_in[8] to gen_column[2].gen_tile[0].u_tile/scan_in[0]
   setup/shift/SS  0.35785 ns, u_core_counters.snapshot[31] to u_apb.prdata[15]
   hold/func/FF    0.005805 ns
   clock_latency_ns 0.323  clock_skew_ns 0.036  port_skew_ns 0.019  clock_slew_ps 27.3

The worst functional path runs from a top scan input into a tile's scan input,
where the top's 50% budget and the tile's own leave little for the top's wire;
it passes by 5.2 ps and is the first path to watch.

Not run: DRC and LVS of either GDS, power and IR drop, the ECO stage's result
(it exists and routed clean once per level, but is not used by default).
