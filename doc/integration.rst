=================================
PFL Partition Integration Guide
=================================

The PFL partition is handed to the chip as one hardened block, ``pfl_top``, which
places eight copies of the hardened linking tile ``pfl_tile`` and 24
``fakeregfile_128x64`` SRAM macros. You receive the views of both levels, because the
top's netlist and GDS refer to the tile as a block of its own. This guide tells you what
the views contain, where the pins and supplies are, how the block is clocked, reset and
tested, and which figures are still estimates. The ports and registers are specified in
*PFL Partition Interface*, and the design in *PFL Partition Specification*.

Release 1.4 is release 1.3 with the snapshot hold ECO. In release 1.4 the seven
counter snapshot registers of the top keep their values through a core reset. They
change only in step 3 of a snapshot handshake, or of the apply that restores the
configuration after a core reset (an apply whose step 3 finds ``cfg_lost`` set), while
the APB block refuses counter reads. The APB block also refuses counter reads while any
apply is busy (*PFL Partition Interface*, sections "Register map" and "Clock-domain
handshakes"). Release 1.3 makes the five error counters saturate at 0xFFFF instead of
wrapping, as an ECO on the routed top of release 1.2, and release 1.4 keeps that change.

The snapshot hold ECO is made on the routed top of release 1.3
(``build/pfl_top_eco/6_final.odb``) by ``flow/eco_snapshot.tcl`` (``make eco-snapshot``),
which writes the top of release 1.4 under ``build/pfl_top_eco2/``. It adds 120 cells, of
which 118 are logic cells of the edit (an AND2 on the data of each of the 112 snapshot
registers, the take, restore and enable gates of the snapshot clock gate, and an AND3 in
the APB block) and 2 are buffers. It removes 1 cell, the old enable gate of that clock
gate (``build/pfl_top_eco2/reports/6_final.figures.txt``). No earlier cell moves or
changes size, no flop is added, and no scan or clock pin is rewired. The new nets are
routed into the finished layout, which can move some neighbouring wires. The ports,
pins, outline, placement of earlier cells, power grid and clock tree are those of
release 1.3, which keeps them from release 1.2, and the sign-off of release 1.4
(``signoff/pfl_top_eco2.toml``) checks the outline, pins, placement and clock tree
against release 1.3's final top DEF. The tile and its views are those of release 1.2.
The LEF and Liberty views of release 1.4 keep the pins of release 1.2, so you connect
release 1.4 as you connect releases 1.2 and 1.3, but its netlist, parasitics and timing
arcs are its own.

Releases 1.2 and 1.3 clear the snapshot registers at the core reset itself, two to three
``pclk`` cycles before the APB block refuses counter reads, so in those releases a
counter read in that window can return bits that are being cleared.

Every figure below comes from the ``make signoff`` run of release 1.4, commit e6bd9fb
(run record *Snapshot hold ECO*, section "Release run"). The run started from a fresh
clone of commit e6bd9fb with an empty ``build/``. It built the tile, release 1.2's top
under ``build/pfl_top/``, release 1.3's top under ``build/pfl_top_eco/`` and release
1.4's top under ``build/pfl_top_eco2/``, wrote and read back the views of release 1.4,
signed off the tile and release 1.4's top, each whole with its record, and then ran the
project's own checks (see `Open items`_), all as one command.

Each figure names the report it was read from, so you can renew it from a later build by
reading the same files. The layout reports of the top are under ``build/pfl_top_eco2/``
in place of ``build/pfl_top/``, and its sign-off figures are read from
``build/signoff/pfl_top_eco2/report.json``. The ECO stages keep the floorplan, power
grid, clock tree and scan chains of release 1.2's top and write no report of them, so
those figures are read from ``build/pfl_top/`` of the same run. If you are still on
release 1.2 or 1.3, see `Releases 1.2 and 1.3`_.


Views
=====

``make views`` writes the views of release 1.4 under ``build/handoff/LEVEL/`` for both
levels, with the top's views taken from the layout of release 1.4 in
``build/pfl_top_eco2/``. ``make views VIEWS_RELEASE=1.3`` writes those of release 1.3
under ``build/handoff_1.3/LEVEL/``, from ``build/pfl_top_eco/``, and ``make views
VIEWS_RELEASE=1.2`` those of release 1.2 under ``build/handoff_1.2/LEVEL/``, from
``build/pfl_top/``. The tile's views are the same in all three. For releases 1.3 and 1.4
the step first compares the pins of the top's LEF and Liberty views with those of
release 1.2 (``make view-pins``) and fails on any difference. It then reads each view
back in the tool that takes it (``scripts/check_views.py``) and fails if a view is
missing or does not read. Its report is ``check_views.log`` in the hand-off folder, and
this guide is copied beside it. In the release run of 1.4 the pin comparison passed,
with 669 LEF pins (the supplies included) and 680 Liberty pins and buses at each corner,
the same count as release 1.2's top.

.. list-table:: Hand-off views of each level
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``LEVEL.gds``
     - The finished layout. The top's GDS holds the tile's own GDS under the cell
       ``pfl_tile``. The SRAM cell ``fakeregfile_128x64`` is an empty cell, because the
       PDK has no layout for it.
     - ``flow/gds.py`` from the final DEF
   * - ``LEVEL.lef``
     - The abstract: size, signal pins, supply pins and obstructions by layer.
     - ``flow/abstract.tcl``
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views at the three corners, each written in a session with only its own
       corner loaded.
     - ``flow/abstract.tcl``
   * - ``LEVEL.v``
     - The gate-level netlist of the routed level, with taps, fill and decap cells. The
       top refers to ``pfl_tile`` and ``fakeregfile_128x64`` as modules without defining
       them.
     - the finishing stage, or the ECO stage for the top of releases 1.3 and 1.4
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Extracted wires of the level, without the tile's inner wires at the top.
     - the finishing stage, or the ECO stage for the top of releases 1.3 and 1.4
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode, with every port delay written out against a
       register clock pin near the mean clock arrival.
     - ``flow/mode_sdc.tcl``

The GDS is streamed with ``macro_resolution_mode`` 2, in which a macro takes its layout
from a GDS only. Because none exists for the SRAM, its cell is empty, not an abstract.
The read-back reports this for the top (``fakeregfile_128x64 is an empty cell``). You
must put the SRAM's own layout into that cell before DRC and LVS of the chip.

The timing views are written from ``constraints/LEVEL.sdc`` in mode ``func``, with
``PFL_VIEWS=1`` set. That leaves the clock ports (``clk``, and ``pclk`` at the top)
without a driving cell, so that no arc counts a driver's delay. Every other input has
the ``BUFx4_ASAP7_75t_L`` driver and every output a 5 fF load, as in the sign-off. The
views are written after the extracted wires are read. The timer leaves exceptions with
``-through`` or ``-to`` out of a view, and warns so in
``build/pfl_top/logs/abstract_eco2_SS.log`` for the top of release 1.4. At the top these
are the bounds and hold exclusions between ``clk`` and ``pclk``, so an arc of the top's
view that crosses the two clocks can be tighter than the level's constraints.

The flow extracts each level once, with the platform's only set of rules
(``rcx_patterns.rules``), so the three SPEF files of a level are the same file. The
corners differ in the cell views alone (SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
FF at 0.77 V and 0 C). The sign-off extracts the layout again itself, and its figures
are the ones that count.

The top's SDC files are those of the top alone. They set the ``BUFx4_ASAP7_75t_L``
driver on every input, the clocks included, as the sign-off does. When you time the top
inside the chip, you replace the port delays and drivers with your own.

Estimates
---------

These figures rest on views that are not the real ones:

* The SRAM has a typical view only. Every timing figure of the top counts it with a 10%
  derate (``set_timing_derate`` on ``*/fakeregfile_128x64``), at all three corners.
* The SRAM has no layout, so the top's DRC and LVS cover its pins and obstructions
  only.
* The top's power and IR drop count each SRAM at the 3 mW that the specification gives,
  and each tile at the power of the top's workload, because neither view carries power
  of its own at the top. The top of release 1.4 reads 122.2 mW, of which 104.3 mW are
  the SRAMs and tiles (72.1 and 32.2 mW), and a static drop of 1.71% (12.0 mV)
  (``build/signoff/pfl_top_eco2/report.json``). The tile alone reads 4.02 mW and a drop
  of 0.28% (``build/signoff/pfl_tile/report.json``).

Read-back
---------

The read-back opens each GDS in KLayout and checks its top cell and its bounding box
against the DIEAREA of ``build/LEVEL/6_final.def``. It links each LEF and Liberty view
under a wrapper module in the router's timer, at each corner, and compares their pins.
It links each netlist with the cell, SRAM and tile views of the corner, reads the SPEF
and fails on any net with loads and no parasitics, and reads the SDC of each mode. The
``make signoff`` run of release 1.4 (e6bd9fb) gave:

.. list-table:: Read-back of the make signoff run of release 1.4, commit e6bd9fb (``build/handoff/check_views.log``)
   :header-rows: 1

   * - Figure
     - ``pfl_tile``
     - ``pfl_top``
   * - GDS top cell, bounding box (um)
     - ``pfl_tile``, 100.386 x 66.960
     - ``pfl_top``, 438.912 x 218.160
   * - Signal pins in the LEF and the Liberty
     - 340, 340
     - 667, 667
   * - Clock to output at SS / TT / FF (ps)
     - 127.0 to 219.6 / 82.2 to 157.4 / 58.3 to 122.0
     - 122.6 to 263.8 / 86.2 to 172.8 / 64.6 to 121.1
   * - Netlist instances, unlinked modules, nets without parasitics
     - 51,158, 0, 0
     - 138,030, 0, 0
   * - Setup at SS / hold at FF under the func SDC (ps)
     - +18.1 / +10.0
     - +40.6 / +8.1

The tile's column is the same as in releases 1.2 and 1.3. The slack is that of the
handed-off SDC in the router's timer, not the sign-off's. The check was seen to fail on a
tile GDS whose top cell was renamed and on a SPEF with one net taken out.

The top's LEF read back with 11 supply pins of each net on M9 and one obstruction on
each of M1 to M8 (see `Power`_ and `Blockages`_), and the tile's with 12 supply pins of
each net on M6, one obstruction on each of M1 to M5 and 25 on M6.


Pins
====

The tables give each port group's edge, layers and span along the edge, from
``scripts/pin_map.py build/handoff/LEVEL/LEVEL.lef LEVEL`` on the ``make signoff`` run
of release 1.4 (e6bd9fb). Positions are in um from the lower-left corner of the block in
R0, along x for the north and south edges and along y for the west and east edges. In
that run the top's LEF is the same file as release 1.2's
(``build/pfl_top/views/pfl_top.lef``), and the tile's LEF is that of release 1.2, so the
pins are those of release 1.2.

Tile
----

All 340 signal pins of ``pfl_tile`` are on its south edge on M5, at a pitch of
0.192 um. The top places the upper tiles in R0 and the lower tiles mirrored (MX), so
that the port edge faces the SRAM spine.

.. list-table:: Pins of ``pfl_tile`` (south edge, M5)
   :header-rows: 1

   * - Ports
     - Pins
     - From (um)
     - To (um)
   * - ``region_*`` (handshake with the feeder)
     - 23
     - 3.996
     - 8.652
   * - ``trk_rd_en``, ``trk_rd_addr``, ``trk_rd_data``
     - 72
     - 9.612
     - 24.444
   * - ``calo_rd_en``, ``calo_rd_addr``, ``calo_rd_data``
     - 72
     - 32.556
     - 47.388
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 12
     - 48.732
     - 51.276
   * - ``cfg_*``
     - 79
     - 53.964
     - 70.140
   * - ``out_wr_*``, ``record_*``, ``event_parity_error``
     - 82
     - 74.988
     - 91.740

Top
---

``pfl_top`` has 667 signal pins at a pitch of 0.096 um, alternating between the two
layers of their edge.

.. list-table:: Pins of ``pfl_top``
   :header-rows: 1

   * - Edge
     - Layers
     - Ports
     - Pins
     - From (um)
     - To (um)
   * - West
     - M4, M6
     - ``clk``, ``rst_n``, ``trk_*``
     - 141
     - 95.760
     - 109.200
   * - West
     - M4, M6
     - ``calo_*``
     - 139
     - 109.212
     - 122.460
   * - North
     - M5, M7
     - ``pclk``, ``presetn`` and the APB ports
     - 83
     - 215.580
     - 223.452
   * - East
     - M4, M6
     - ``cand_*``
     - 268
     - 96.336
     - 121.884
   * - South
     - M5, M7
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 8
     - 2.316
     - 2.896
   * - South
     - M5, M7
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 8
     - 109.740
     - 110.352
   * - South
     - M5, M7
     - ``scan_in[11:8]``, ``scan_out[11:8]``, ``scan_in[16]``, ``scan_out[16]``,
       ``scan_en``, ``test_mode``
     - 12
     - 219.024
     - 219.996
   * - South
     - M5, M7
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 8
     - 328.764
     - 329.360

The west and east groups face the spine, which is 73.44 um high and lies between
y = 73.44 and 146.88 um (``build/pfl_top/logs/1_floorplan.log``, kept by both ECOs).
The north group comes down the channel between tile columns 1 and 2, and each south
group lies in the gap west of the tile column whose chains it carries.


Power
=====

Both levels have one supply, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at SS and
0.77 V at FF).

The tile's supply pins are its M6 straps, 12 for each net, 0.288 um wide, running the
length of the tile at a pitch of 5.4 um. The top joins them from its M7 straps through
V6 vias at a cut pitch of 0.078 um (``flow/pdn/pfl_top.tcl``).

The top's mesh covers the whole die (``flow/pdn/pfl_top.tcl``, sizes in
``flow/settings/pfl_top.tcl``). The first strap of each net below is read from the
final DEF's special wires, which are the same in ``build/pfl_top_eco2/6_final.def`` as in
release 1.2's top (``build/pfl_top/6_final.def``).

.. list-table:: Supply straps of ``pfl_top``
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - First VSS strap (um)
     - First VDD strap (um)
   * - M7
     - vertical
     - 0.544
     - 10.8
     - x = 2.808
     - x = 3.832
   * - M8
     - horizontal
     - 1.6
     - 10.0
     - y = 2.28
     - y = 7.28
   * - M9
     - vertical
     - 4.0
     - 40.0
     - x = 9.08
     - x = 29.08

You must feed the top from bumps on its M9 straps. The sign-off's drop analysis uses
110 bumps at a pitch of 40 um with 16 um pads (``build/pfl_top/logs/2_pdn.log``): VDD on
the straps centred at x = 31.08 + 40k um in rows at y = 19.08, 59.08, 99.08, 139.08 and
179.08 um, and VSS on the straps centred at x = 11.08 + 40k um in the rows halfway
between. The feed points are listed in ``signoff/pfl_top.bumps.toml``, which is rebuilt
from the power grid stage and equals the release run's ``build/pfl_top/bumps.toml``. The
sign-off of release 1.4's top uses the same feed points. The pitch must stay at 40 um or
less, which the specification derives from the top's 2.5% share of the drop.

The top's LEF gives as ``VDD`` and ``VSS`` pin shapes the whole M9 straps, 11 of each
net, 4.0 um wide and running the height of the die (``flow/abstract.tcl``). You land the
bump vias on them at the positions above.


Blockages
=========

The tile's LEF obstructs M1 to M4 over the whole tile and M5 except a 1.0 um band
along the port edge, where the pins are. M6 is obstructed between its supply straps.
The tile's routing uses M1 to M6, so the top crosses the tiles on M7 alone.

The top's LEF closes each of M1 to M8 with one rectangle over the whole die, except a
1.0 um band along each edge where that layer has ports: M4 and M6 are open along the west
and east edges, M5 and M7 along the north and south edges. M9 carries only the supply
straps, which are the supply pins. Its signals use M2 to M7, and M8 and M9 carry only the
supply mesh.


Clocks
======

``clk`` (680 ps) enters on the west edge and ``pclk`` (10 ns) on the north edge. Each
drives its own tree, built from the port. The tile's tree starts at its own ``clk`` pin,
and the top balances the tile pins by the insertion delay of the tile's view. The SRAM
clock pins are taken off the tree while it is built. Each SRAM then gets a buffer of its
own, hung on the leaf net nearest it or on one of the three nets above that leaf, and
sized and placed to arrive at the mean arrival of the top's registers, shifted by its own
tile's clock-pin lead or lag and led by 16 ps, so that it is clocked with the port
registers of the tile that reads and writes it (*PFL Partition Specification*, section
"Clocks"). Both ECOs keep this tree. With the estimated wires of the clock tree stage,
the 24 SRAMs arrive between 8.2 ps before and 10.5 ps after their aims
(``build/pfl_top/reports/4_cts.macro_clocks.txt`` of the release run). The targets check
measures the routed result, which must keep at most 30 ps between a tile's port
registers and its SRAMs' clock pins.

The insertion delay that the port budgets count from is the mean clock arrival at the
level's own registers. The whole sign-off of each level in the release run gives it,
for the tile in ``build/signoff/pfl_tile/report.json`` and for the top of release 1.4 in
``build/signoff/pfl_top_eco2/report.json``:

.. list-table:: Clock arrival and skew of release 1.4, commit e6bd9fb (sign-off)
   :header-rows: 1

   * - Level
     - Clock
     - Mean arrival at SS / TT / FF (ps)
     - Skew over all registers (ps)
     - Skew at the ports (ps)
     - Clock slew (ps)
   * - ``pfl_tile``
     - ``clk``
     - 147.3 / 111.3 / 92.0
     - 14.4
     - 7.8
     - 27.7
   * - ``pfl_top``
     - ``clk``
     - 355.7 / 267.5 / 218.3
     - 30.0 (both clocks)
     - 16.5 (both clocks)
     - 25.9 (both clocks)
   * - ``pfl_top``
     - ``pclk``
     - 172.7 / 126.7 / 101.1
     -
     -
     -

The skew at the ports is the largest distance of a port register's arrival from the
mean. The flow's own report (``build/LEVEL/reports/6_final.skew.txt``) gives the spread
of the rising edge from the port. In the tile it is 128.5 to 169.7 ps at SS and 78.1 to
106.3 ps at FF, and for ``pclk`` at the top 155.2 to 188.5 ps and 90.1 to 110.2 ps. The
top's ``clk`` reaches the tile clock pins from 184.2 ps at SS, ahead of its own
registers, because the tile's insertion delay follows behind the pin. The ECO stages
write no such report, so the top's figures are those of release 1.2's top in the
release run, whose clock tree both ECOs keep. The top's trees are built of LVT buffers
and the tile's of SLVT ones.

The timing views hold the insertion delay in their clock-to-output and setup arcs, so
you time the block from its clock pin with an ideal clock there.


Port budgets
============

A budget is the time outside the level, from the mean clock arrival at the level's
registers, on top of the 20 ps setup uncertainty. Every port has a minimum delay of
0 ps, so your logic must hold each input for the hold time that the view gives.

.. list-table:: Port budgets of ``pfl_top`` (``constraints/pfl_top.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``trk_*``, ``calo_*`` (input)
     - ``clk``
     - 270 ps
     - 5 ns
   * - ``cand_*`` (output)
     - ``clk``
     - 310 ps
     - 5 ns
   * - APB inputs and outputs
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 340 ps
     - 5 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``presetn``
     - none in ``func``
     - at most 680 ps, no hold
     - 5 ns on ``clk`` and ``pclk``

.. list-table:: Port budgets of ``pfl_tile`` in ``func`` (``constraints/pfl_tile.sdc``)
   :header-rows: 1

   * - Ports
     - Budget
   * - ``trk_rd_data``, ``calo_rd_data`` (input)
     - 300 ps
   * - ``*_rd_en``, ``*_rd_addr``, ``out_wr_*`` (output)
     - 200 ps
   * - ``region_*``, ``record_*``, ``event_parity_error``, ``cfg_*``, ``rst_n``
     - 250 ps
   * - scan and test ports
     - 340 ps

In ``shift`` every port of the tile has 5 ns. Crossings between ``clk`` and ``pclk``
inside the top are bounded at 680 ps with no hold check, in both modes.


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain, both active low. Each
passes a two-stage synchronizer on its own clock, so that clock must run while the pin is
low. A ``rst_n`` pulse must last at least two ``clk`` periods and a ``presetn`` pulse at
least three ``pclk`` periods.

A reset of ``rst_n`` alone clears the region state, the sequence number, the counters and
the core's configuration, which returns to its reset values with the
reset-configuration flag set. The APB block then applies its applied copy again by
itself, so the core returns to the last configuration that software applied. A reset
of ``presetn`` alone returns the shadow registers, the applied copy and the APB side of
every handshake to their reset values, while the core keeps its configuration. Counter
reads fail with ``pslverr`` while the core is in reset or runs with the reset
configuration, and while a snapshot or an apply is busy.

After power-up you start both clocks and hold both resets low, ``presetn`` for at least
three ``pclk`` periods and ``rst_n`` for at least two ``clk`` periods. They may rise in
either order. The core holds its request synchronizers clear until it has seen the end
of ``presetn`` through its own synchronizer, so it never acts on APB flops that have not
been reset. Once both domains are out of reset, the APB block applies the reset
configuration by itself, and STATUS then shows generation 1 with the reset flag clear.
An APPLY written before then fails with ``pslverr``, because the automatic apply is
busy. A beat at the stream pins is always taken from the third ``clk`` edge after
``rst_n`` rises, and the APB domain leaves its reset at the third ``pclk`` edge after
``presetn`` rises (*PFL Partition Interface*, sections "Framing rules" and "APB port").
The other rules are those of *PFL Partition Specification*, section "Resets". The tiles
take the core reset from the top, already synchronized, through two pipeline stages, so
you never drive a tile's reset yourself.

In ``shift`` (``test_mode`` high) both synchronized resets come straight from their pins,
which the tester holds steady while it shifts.


Scan
====

The top has 17 chains, 16 on ``clk`` and one on ``pclk``. Chains 2t and 2t+1 start at a
scan entry register in the top, pass through two of tile t's four chains and end with a
segment of the top's own flops, so that a flop drives each ``scan_out``. Chain 16 holds
the ``pclk`` flops. The kit's scan flop has only an inverting output, so each flop
inverts the data shifted through it. Once the clock tree is built, the flow stitches
each top segment and each tile chain again so that the flops on one leaf of the tree
follow each other, and the order of the flops within a chain changes with each layout. The
counts come from ``build/LEVEL/reports/scan_chains.txt`` of the ``make signoff`` run of
release 1.4 (e6bd9fb). Neither ECO adds a flop or rewires a scan pin, so the chains of
release 1.4's top are those of release 1.2's top in ``build/pfl_top/``.

.. list-table:: Scan chains of ``pfl_top``
   :header-rows: 1

   * - Chain
     - Clock
     - Path
     - Flops
   * - 2t (t = 0 to 7)
     - ``clk``
     - entry register, tile t chains 0 and 1 (1,385 each), top segment of 1,192
     - 3,963
   * - 2t+1, except 3, 7, 11 and 15
     - ``clk``
     - entry register, tile t chains 2 and 3 (1,385 and 1,386), top segment of 1,192
     - 3,964
   * - 3, 7, 11, 15
     - ``clk``
     - as above, top segment of 1,193
     - 3,965
   * - 16
     - ``pclk``
     - APB domain
     - 211

The entry and exit pins of chain n are ``scan_in[n]`` and ``scan_out[n]`` on the south
edge (see `Pins`_). Inside the tile, chain k runs from the tile's ``scan_in[k]`` to its
``scan_out[k]``, with 1,385 flops in chains 0 to 2 and 1,386 in chain 3.

You shift at 100 MHz (10 ns) on both clocks, with ``scan_en`` and ``test_mode`` high.
Both are buffered straight to every scan flop and clock gate, without a register. The
constraints of both modes hold them constant by case analysis, so no timing path from
them is checked. At SS, ``scan_en`` reaches the farthest pin of the top 703.1 ps after
its port, and the farthest pin inside a tile 690.4 ps after the tile's own pin, so the
whole tree settles within 1.5 ns. ``test_mode`` reaches its farthest pin after 884.6 ps,
and nothing inside the tile (``build/handoff/check_views.log``). You must therefore set
both at least one shift period before the first clock edge that uses them.


Open items
==========

* ``signoff/pending``: the global route of release 1.2's top, done again in full after
  repair and after the rail feed relief, leaves 1 gcell edge over the adjusted capacity,
  by one track, in the lower logic band at the west end of column 2
  (``build/pfl_top/reports/5_1_grt.congestion.rpt``; 26 in release 1.0, 1 in releases 1.1
  and 1.2). Releases 1.3 and 1.4 keep the detailed wires of that layout, which have no
  violation and no unrouted net. The snapshot hold ECO routed 243 nets again on the
  gcells around its edits and left no edge over capacity
  (``build/pfl_top_eco2/logs/eco_snapshot_grt.log`` and
  ``build/pfl_top_eco2/reports/7_2_eco_grt.congestion.rpt``), and its detailed routing
  has no violation and no unrouted net
  (``build/pfl_top_eco2/reports/7_3_eco_route.route.txt``). The cause and the changes
  tried are in *Global-route overflow of pfl_top* and *Power and area recovery*.
* ``signoff/pending``: the proof of release 1.3's top against the frozen RTL, which must
  find the changed counters, ends with no answer (``make equivalence-eco-unpatched``,
  524 s in the release run). In its place that netlist is compared register by register
  with release 1.2's routed netlist (``make equivalence-eco-selftest``). With the data
  of the 25 changed registers cut to free inputs the two are proved equal, and uncut
  they differ at those registers alone. Release 1.4's top carries that change, and its
  own proof against its patched RTL passes (see below).
* The SRAM's layout, power and corner timing are missing (see `Estimates`_).
* The ``make signoff`` run of release 1.4 (e6bd9fb) ended with exit status 0. It gave
  SIGNOFF PASS for the tile (27 checks passed) and for release 1.4's top (31 passed, the
  frozen check among them), in ``build/signoff/pfl_tile/report.json`` and
  ``build/signoff/pfl_top_eco2/report.json``. Of the project's own checks that follow,
  these passed: the equivalence of the tile and of release 1.2's top with the RTL, of
  release 1.3's top with its patched RTL and of release 1.4's top with its own, the
  comparisons of release 1.3's top with release 1.2's and of release 1.4's top with
  release 1.3's, the proof that release 1.4's top differs from release 1.3's patched
  RTL (at ``pslverr``), scan shift, four-state reset, flat timing and the targets check.
  The proof against the frozen RTL gave no answer, as above. The targets check keeps the
  tile port registers within 19.4 ps of their SRAM's clock pin at SS and 19.7 ps at FF.


Releases 1.2 and 1.3
====================

If you still integrate release 1.2 or 1.3, ``make views VIEWS_RELEASE=1.2`` or ``make
views VIEWS_RELEASE=1.3`` writes its views (see `Views`_). Their tile, pins, supplies,
clock tree, scan chains and budgets are those given above. The error counters of release
1.2 wrap, and those of release 1.3 saturate as in release 1.4. Both releases have the
counter-read defect given at the start of this guide.

Release 1.2 was signed off by the clean ``make signoff`` run of commit c4dd4d2 and by
``signoff run --release`` on that build (run record *Release 1.2 clean make signoff
run*), and release 1.3 by the ``make signoff`` run of commit 36c22e4 and by ``signoff run
--release`` on that build (run record *Counter saturation ECO*, section "Release run"),
all with SIGNOFF PASS. ``make signoff-earlier`` signs off both tops again, each whole
with its record, and was not part of the release run of 1.4. The table gives the top
figures in which release 1.2 or 1.3 differs from release 1.4, each read from a report of
its own release run.

.. list-table:: Top figures of the release 1.2 run (c4dd4d2) and the release 1.3 runs (36c22e4)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Report of that run
   * - Clock to output of the top's views at SS / TT (ps)
     - 122.4 to 263.7 / 86.1 to 172.8
     - 122.5 to 263.8 / 86.2 to 172.8
     - ``build/handoff/check_views.log``
   * - Netlist instances of the top
     - 137,843
     - 137,932
     - ``build/handoff/check_views.log``
   * - ``test_mode`` to its farthest pin at SS (ps)
     - 880.5
     - 882.3
     - ``build/handoff/check_views.log``
   * - Gcell edges over capacity at the last global route of the top
     - 1
     - 0
     - ``build/pfl_top/reports/5_1_grt.congestion.rpt``,
       ``build/pfl_top_eco/reports/7_2_eco_grt.congestion.rpt``
   * - Mean arrival of ``clk`` at SS / FF (ps)
     - 355.6 / 218.2
     - 355.7 / 218.3
     - ``build/signoff/pfl_top/report.json``,
       ``build/signoff_release/pfl_top_eco/report.json``
   * - Mean arrival of ``pclk`` at SS / TT / FF (ps)
     - 172.4 / 126.6 / 101.0
     - 172.4 / 126.6 / 101.0
     - the same
   * - Skew at the ports (ps)
     - 16.2
     - 16.5
     - the same
