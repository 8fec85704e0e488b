Release 1.1 clean make signoff run
==================================

``make signoff SIGNOFF_TOP_CORES=8`` in a fresh clone of commit 606f9c4, with ``build/``
a link to an empty folder and no file changed or pulled in during the run. The run
built both levels from the RTL to GDS at the flow's 8 threads, wrote and read back the
hand-off views, ran the whole sign-off of the tile and then of the top, each with
``--record``, and then the project's own checks and reports. It took 52 min 50 s on
2026-12-21 (11:08 to 12:01): 4 min 42 s for synthesis, layout and views of both
levels, 9 minutes for the tile's sign-off, 33 minutes for the top's at 8 jobs, and 6
minutes for the own checks. A CI run of the same commit, and runs 56 to 58 of the
run record *Global-route overflow of pfl_top*, shared the machine for its first 40
minutes. Commit 606f9c4 has the layout settings of run 48 (run record
*Global-route overflow of pfl_top*); the run reproduced that run's global route (1 edge,
+34.4 ps at SS) and finishing stage (+37.3 / +6.8 ps).

Sign-off of pfl_tile
--------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        5 of 5 items passed, 116 s
   PASS  crossings    2 of 2 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   13 of 13 items passed, 127 s
   PASS  corners      11 of 11 items passed, 127 s
   PASS  slack        30 of 30 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 136 s
   PASS  bench        13 of 13 items passed, 185 s
   PASS  routing      6 of 6 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  power        3 of 3 items passed, 398 s
   PASS  rtl          6 of 6 items passed, 427 s
   PASS  exceptions   3 of 3 items passed, 439 s
   PASS  constrained  19 of 19 items passed, 439 s
   PASS  clocks       10 of 10 items passed, 439 s
   PASS  sdc          20 of 20 items passed, 440 s
   PASS  ir           2 of 2 items passed, 456 s
   PASS  gatesim      20 of 20 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  drc          3 of 3 items passed, 543 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off of pfl_top
-------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  crossings    7 of 7 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 288 s
   PASS  rtl          6 of 6 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 289 s
   PASS  slack        36 of 36 items passed, 293 s
   PASS  corners      11 of 11 items passed, 293 s
   PASS  macros       11 of 11 items passed, 294 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  bench        15 of 15 items passed, 348 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  power        4 of 4 items passed, 607 s
   PASS  routing      6 of 6 items passed, 643 s
   PASS  ir           2 of 2 items passed, 822 s
   PASS  exceptions   3 of 3 items passed, 872 s
   PASS  constrained  19 of 19 items passed, 874 s
   PASS  clocks       16 of 16 items passed, 874 s
   PASS  gatesim      22 of 22 items passed, 875 s
   PASS  sdc          21 of 21 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 1979 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfl_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - pfl_tile
     - pfl_top
     - pfl_top in release 1.0
   * - Setup at SS / hold at FF, func
     - +26.8 / +8.5 ps
     - +41.7 / +6.8 ps
     - +8.9 / +8.1 ps
   * - Setup at SS, shift
     - +4.75 ns
     - +0.37 ns
     - +0.37 ns
   * - Clock skew, port skew, clock-pin slew
     - 14.1, 6.6, 28.1 ps
     - 25.7, 13.4, 26.4 ps
     - 29.6, 8.4, 26.3 ps
   * - Static IR drop
     - 0.264%
     - 1.87% (13.1 mV)
     - 1.20% (8.37 mV)
   * - Power on the workload
     - 4.01 mW
     - 124.0 mW (SRAMs and tiles 104.2)
     - 122.5 mW
   * - Line / branch coverage
     - 100% / 100%
     - 99.8% / 97.8%
     - 99.8% / 97.8%
   * - Mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Placed cells without taps and fill
     - 31,089
     - 67,349
     - 70,485
   * - Wire length
     - 150,985 um
     - 797,300 um
     - 756,683 um
   * - Die
     - 100.386 x 66.960 um (6,721.8 um2)
     - 438.912 x 218.160 um (95,753.0 um2)
     - the same
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass
   * - Global-route overflow (targets check)
     - 0
     - 1 edge, by one track
     - 26 edges

The tile's RTL and layout settings are those of release 1.0, and none of its 14
recorded figures in ``runs/signoff.csv`` changed, nor any figure of this table; its DEF
was not compared with release 1.0's. At the top, setup rose from +8.9 to +41.7 ps, hold fell from +8.1 to +6.8 ps,
and the drop rose from 1.20 to 1.87% (at most 2.5%), since the band rails are now fed
in every fourth strap column. The seeded placement lengthened the wires by 5% and took
3,136 cells off the top. The figures are in ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   equivalence: PASS pfl_tile: build/pfl_tile/6_final.v equals the RTL (9 s)
   equivalence: PASS pfl_top: build/pfl_top/6_final.v equals the RTL (9 s)
   scan_shift: SCAN SHIFT PASS: pfl_tile, pfl_top
   XCHECK PASS
   flat_timing: func   SS           19.7         0.0       18.2        0.0            0       19.7       18.2
   flat_timing: func   FF          293.1         0.0        6.8        0.0            0      181.2        6.8
   flat_timing: shift  SS          363.6         0.0       18.2        0.0            0      363.6       18.2
   flat_timing: shift  FF          531.6         0.0        6.8        0.0            0      531.6        6.8
   flat_timing: FLAT TIMING PASS
   PASS vt.pfl_tile: SLVT 10.4% of 31089 cells (at most 28%), LVT 20.6%, RVT 69.0%
   PASS vt.pfl_top: SLVT 12.8% of 67349 cells (at most 28%), LVT 10.3%, RVT 76.9%
   NOTE cells.total: 316061 cells in eight tiles and the top
   PASS skew.SS.sram: tile port registers within 26.7 ps of their SRAM's clock pin (at most 30)
   PASS skew.SS.handshake: tile handshake registers within 10.0 ps of the top's mean arrival (at most 30)
   PASS skew.FF.sram: tile port registers within 23.7 ps of their SRAM's clock pin (at most 30)
   PASS skew.FF.handshake: tile handshake registers within 8.4 ps of the top's mean arrival (at most 30)
   PASS overflow.pfl_tile: 0 gcell edges over capacity after global routing
   NOTE overflow.pfl_top: 1 gcell edges over capacity after global routing, open as pfl_top_grt_overflow in signoff/pending
   check_targets: TARGETS PASS

The flat timing columns are setup WNS and TNS and hold WNS and TNS between registers,
unannotated nets, and setup and hold over all paths with the top's ports, in ps. The
lines of the targets check are cut after the limit; the worst pins are in the log. The
top's overflow is a note because ``signoff/pending`` lists it. The label loop's worst
paths are +39.3 ps (552.9 ps of cells, 13.2 ps of wire) and +42.2 ps, as in release
1.0. The congestion picture of this run:

.. image:: images/pfl_top_congestion_606f9c4.png
   :alt: The one gcell edge over capacity in the release 1.1 run, in the lower band east of column 2's output pair

Release runs
------------

``signoff run signoff/pfl_tile.toml --release -j 8 --out build/signoff_release/pfl_tile``
on the same build, after the clean run, took 8 min 49 s (12:01 to 12:10) and applied
the release bars, which add the record check against ``runs/signoff.csv`` as the
clean run's ``--record`` left it:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        30 of 30 items passed, 102 s
   PASS  corners      11 of 11 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 128 s
   PASS  crossings    2 of 2 items passed, 136 s
   PASS  routing      6 of 6 items passed, 208 s
   PASS  equiv        5 of 5 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  exceptions   3 of 3 items passed, 306 s
   PASS  constrained  19 of 19 items passed, 306 s
   PASS  clocks       10 of 10 items passed, 307 s
   PASS  bench        13 of 13 items passed, 307 s
   PASS  sdc          20 of 20 items passed, 307 s
   PASS  rtl          6 of 6 items passed, 327 s
   PASS  gatesim      20 of 20 items passed, 384 s
   PASS  power        3 of 3 items passed, 389 s
   PASS  ir           2 of 2 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  drc          3 of 3 items passed, 523 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pfl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/pfl_top.toml --release -j 8 --out build/signoff_release/pfl_top``
on the same build then took 37 min 37 s (12:10 to 12:48), the mutants and the DRC
windows last, and applied the same bars; the record check compares the top's 14
recorded figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  crossings    7 of 7 items passed, 214 s
   PASS  parasitics   3 of 3 items passed, 335 s
   PASS  electrical   13 of 13 items passed, 335 s
   PASS  corners      11 of 11 items passed, 341 s
   PASS  slack        36 of 36 items passed, 344 s
   PASS  macros       11 of 11 items passed, 381 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  bench        15 of 15 items passed, 507 s
   PASS  rtl          6 of 6 items passed, 508 s
   PASS  lvs          7 of 7 items passed, 676 s
   PASS  gatesim      22 of 22 items passed, 760 s
   PASS  coverage     3 of 3 items passed, 772 s
   PASS  power        4 of 4 items passed, 867 s
   PASS  routing      6 of 6 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  exceptions   3 of 3 items passed, 1107 s
   PASS  constrained  19 of 19 items passed, 1109 s
   PASS  clocks       16 of 16 items passed, 1110 s
   PASS  sdc          21 of 21 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 2017 s
   PASS  drc          3 of 3 items passed, 2250 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_event_cycles=578 synth_cells=37345 die_area_um2=95753 core_area_um2=32075 cell_area_um2=11505 wire_length_um=7.973e+05 power_mw=124.05 period_ns=0.68 setup_slack_ns=0.041718 hold_slack_ns=0.006849 timed_endpoints=85792 exceptions=13 excepted_endpoints=457 max_delays_ns=10.68
   SIGNOFF PASS pfl_top: 31 passed; not applicable: frozen, antenna, faults

The release runs of both levels leave the project's own pending row (the top's
global-route overflow) open, as it is no item of the sign-off's own checks. The clone's
``runs/signoff.csv``, as the clean run's ``--record`` wrote it, is the committed one.

Not run
-------

CI of the release commit ran from a clean checkout with an empty HOME on the same
machine while the release run built (``.ci/run``, all checks passed in 18 minutes). The
commits after 606f9c4 change run records, documents, pictures, ``runs/signoff.csv`` (as
this run recorded it) and the wording of the pending row, and nothing that the layout or
a check reads apart from those two files. Nothing in this record was run on another
machine.
