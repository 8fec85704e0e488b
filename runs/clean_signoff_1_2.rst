Release 1.2 clean make signoff run
==================================

``make signoff SIGNOFF_TOP_CORES=8`` in a fresh clone of commit c4dd4d2, with ``build/``
a link to an empty folder and no file changed or pulled in during the run. The run
built both levels from the RTL to GDS at the flow's 8 threads, wrote and read back the
hand-off views, ran the whole sign-off of the tile and then of the top, each with
``--record``, and then the project's own checks and reports. It took 43 min 35 s on
2026-12-21 (17:24 to 18:08): 3 min 23 s for synthesis, layout and views of both levels,
6 min 41 s for the tile's sign-off, 28 min 28 s for the top's at 8 jobs, and 5 min 3 s
for the own checks (times from the files that each part wrote last). A scan shift
simulation of an earlier build ended in the run's first minutes; no other flow or
sign-off job ran beside it. The run reproduced the global route and
finishing stage of run 76 of the run record *Power and area recovery* (6 edges, then 1
after the rail feed relief with 39 stacks moved; +40.6 / +8.1 ps at the finishing
stage).

Sign-off of pfl_tile
--------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  equiv        5 of 5 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 92 s
   PASS  electrical   13 of 13 items passed, 93 s
   PASS  slack        30 of 30 items passed, 93 s
   PASS  corners      11 of 11 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  bench        13 of 13 items passed, 148 s
   PASS  routing      6 of 6 items passed, 239 s
   PASS  crossings    2 of 2 items passed, 261 s
   PASS  exceptions   3 of 3 items passed, 297 s
   PASS  constrained  19 of 19 items passed, 297 s
   PASS  clocks       10 of 10 items passed, 297 s
   PASS  sdc          20 of 20 items passed, 297 s
   PASS  gatesim      20 of 20 items passed, 350 s
   PASS  power        3 of 3 items passed, 374 s
   PASS  rtl          6 of 6 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 393 s
   PASS  ir           2 of 2 items passed, 396 s
   PASS  drc          3 of 3 items passed, 400 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off of pfl_top
-------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  crossings    7 of 7 items passed, 96 s
   PASS  bench        15 of 15 items passed, 150 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   13 of 13 items passed, 200 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  corners      11 of 11 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  macros       11 of 11 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  power        4 of 4 items passed, 519 s
   PASS  exceptions   3 of 3 items passed, 730 s
   PASS  gatesim      22 of 22 items passed, 730 s
   PASS  constrained  19 of 19 items passed, 730 s
   PASS  clocks       16 of 16 items passed, 730 s
   PASS  sdc          21 of 21 items passed, 731 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  mutants      2 of 2 items passed, 1527 s
   PASS  drc          3 of 3 items passed, 1705 s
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
     - pfl_top in release 1.1
   * - Setup at SS / hold at FF, func
     - +24.5 / +9.9 ps
     - +45.9 / +8.1 ps
     - +41.7 / +6.8 ps
   * - Setup at SS, shift
     - +4.73 ns
     - +0.38 ns
     - +0.37 ns
   * - Clock skew, port skew, clock-pin slew
     - 14.4, 7.8, 27.7 ps
     - 30.0, 16.2, 25.9 ps
     - 25.7, 13.4, 26.4 ps
   * - Static IR drop
     - 0.281% (1.97 mV)
     - 1.71% (12.0 mV)
     - 1.87% (13.1 mV)
   * - Power on the workload
     - 4.022 mW
     - 122.2 mW (SRAMs and tiles 104.3)
     - 124.0 mW (104.2)
   * - Line / branch coverage
     - 100% / 100%
     - 99.8% / 97.8%
     - 99.8% / 97.8%
   * - Mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Placed cells without taps and fill
     - 30,264
     - 49,949
     - 67,349
   * - Wire length
     - 153,856 um
     - 782,948 um
     - 797,300 um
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
     - 1 edge, by one track

The tile of release 1.1 read +26.8 / +8.5 ps, 4.010 mW, 0.264% and 150,985 um of wire,
with 31,089 cells. The figures are in ``runs/signoff.csv``. The clock skew over all of
the top's registers is a figure that the sign-off reports and does not bound; the skew at
the ports, which it bounds at 34 ps, is 16.2 ps.

Own checks
----------

.. code-block:: text

   equivalence: PASS pfl_tile: build/pfl_tile/6_final.v equals the RTL (9 s)
   equivalence: PASS pfl_top: build/pfl_top/6_final.v equals the RTL (9 s)
   scan_shift: SCAN SHIFT PASS: pfl_tile, pfl_top
   XCHECK PASS
   flat_timing: func   SS           18.1         0.0       21.2        0.0            0       18.1       21.2
   flat_timing: func   FF          289.5         0.0        8.1        0.0            0      176.1        8.1
   flat_timing: shift  SS          371.5         0.0       21.2        0.0            0      371.5       21.2
   flat_timing: shift  FF          533.5         0.0        8.1        0.0            0      533.5        8.1
   flat_timing: FLAT TIMING PASS
   PASS vt.pfl_tile: SLVT 11.5% of 30264 cells (at most 28%), LVT 20.5%, RVT 68.1%
   PASS vt.pfl_top: SLVT 4.4% of 49949 cells (at most 28%), LVT 12.7%, RVT 82.8%
   NOTE cells.total: 292061 cells in eight tiles and the top
   PASS skew.SS.sram: tile port registers within 19.4 ps of their SRAM's clock pin (at most 30)
   PASS skew.SS.handshake: tile handshake registers within 18.6 ps of the top's mean arrival (at most 30)
   PASS skew.FF.sram: tile port registers within 19.7 ps of their SRAM's clock pin (at most 30)
   PASS skew.FF.handshake: tile handshake registers within 10.6 ps of the top's mean arrival (at most 30)
   PASS overflow.pfl_tile: 0 gcell edges over capacity after global routing
   NOTE overflow.pfl_top: 1 gcell edges over capacity after global routing, open as pfl_top_grt_overflow in signoff/pending
   check_targets: TARGETS PASS

The flat timing columns are setup WNS and TNS and hold WNS and TNS between registers,
unannotated nets, and setup and hold over all paths with the top's ports, in ps. The
lines of the targets check are cut after the limit; the worst pins are in the log. The
top's overflow is a note because ``signoff/pending`` lists it. The label loop's worst
paths are +25.1 ps (577.1 ps of cells, 4.0 ps of wire) and +43.5 ps (558.1 and 1.8 ps),
against +39.3 and +42.2 ps in release 1.1. The congestion picture of this run:

.. image:: images/pfl_top_congestion_c4dd4d2.png
   :alt: The one gcell edge over capacity in the release 1.2 run, in the lower band at the west end of column 2

Release runs
------------

``signoff run signoff/pfl_tile.toml --release -j 8 --out build/signoff_release/pfl_tile``
on the same build, after the clean run, took 7 min 44 s (18:10 to 18:18) and applied
the release bars, which add the record check against ``runs/signoff.csv`` as the
clean run's ``--record`` left it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  lvs          7 of 7 items passed, 91 s
   PASS  electrical   13 of 13 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  corners      11 of 11 items passed, 102 s
   PASS  slack        30 of 30 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  equiv        5 of 5 items passed, 106 s
   PASS  bench        13 of 13 items passed, 215 s
   PASS  crossings    2 of 2 items passed, 216 s
   PASS  exceptions   3 of 3 items passed, 291 s
   PASS  constrained  19 of 19 items passed, 291 s
   PASS  clocks       10 of 10 items passed, 291 s
   PASS  sdc          20 of 20 items passed, 291 s
   PASS  rtl          6 of 6 items passed, 366 s
   PASS  power        3 of 3 items passed, 415 s
   PASS  routing      6 of 6 items passed, 417 s
   PASS  gatesim      20 of 20 items passed, 433 s
   PASS  ir           2 of 2 items passed, 443 s
   PASS  drc          3 of 3 items passed, 455 s
   PASS  mutants      2 of 2 items passed, 460 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pfl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/pfl_top.toml --release -j 8 --out build/signoff_release/pfl_top``
on the same build then took 29 min 25 s (18:18 to 18:47), the mutants and the DRC
windows last, and applied the same bars; the record check compares the top's 14
recorded figures with ``runs/signoff.csv``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  crossings    7 of 7 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 129 s
   PASS  bench        15 of 15 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 254 s
   PASS  electrical   13 of 13 items passed, 254 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  corners      11 of 11 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 363 s
   PASS  macros       11 of 11 items passed, 368 s
   PASS  power        4 of 4 items passed, 495 s
   PASS  routing      6 of 6 items passed, 617 s
   PASS  ir           2 of 2 items passed, 801 s
   PASS  exceptions   3 of 3 items passed, 806 s
   PASS  constrained  19 of 19 items passed, 807 s
   PASS  clocks       16 of 16 items passed, 807 s
   PASS  sdc          21 of 21 items passed, 807 s
   PASS  gatesim      22 of 22 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 1760 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_event_cycles=578 synth_cells=37352 die_area_um2=95753 core_area_um2=32075 cell_area_um2=10069 wire_length_um=7.8295e+05 power_mw=122.21 period_ns=0.68 setup_slack_ns=0.04585 hold_slack_ns=0.008083 timed_endpoints=85792 exceptions=13 excepted_endpoints=457 max_delays_ns=10.68
   SIGNOFF PASS pfl_top: 31 passed; not applicable: frozen, antenna, faults

The release runs of both levels leave the project's own pending row (the top's
global-route overflow) open, as it is no item of the sign-off's own checks. The clone's
``runs/signoff.csv``, as the clean run's ``--record`` wrote it, is the committed one.

Not run
-------

No CI run and no flow job shared the machine with the release runs; the layout picture,
the pin maps and the band count of the run records were made while the tile's release run
ran. The commits after
c4dd4d2 change run records, documents, pictures, ``runs/signoff.csv`` (as this run
recorded it) and the wording of the pending row, and add ``make cell-power``, a report
that ``make signoff`` now runs after the cell classes and that this run did not run; it
was run on this build afterwards (run record *Power and area recovery*). Commit 4bca536
then made the power grid stage and the routing step read the rail feed shapes through one
procedure and the scan restitch search for the nearest flop through one: from this run's
databases, the tile's clock tree stage with its scan hold, the top's power grid stage and
the top's global routing step wrote DEFs equal to this run's, line for line, and the same
rail feed report; commit f7249eb wrote the relief's report in one pass, and the global
routing step again gave the same DEF and report. The other stages were not run again. Nothing else that the layout or a
check of this run reads changed apart from ``runs/signoff.csv`` and the pending row. Nothing in this record was run on another machine.
