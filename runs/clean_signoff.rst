Clean make signoff run
======================

``make signoff THREADS=8`` in a fresh clone of commit 6b86625, with ``build/`` a link
to an empty folder. The run built both levels from the RTL to GDS, wrote and read back
the hand-off views, ran the whole sign-off of the tile and then of the top, each with
``--record``, and then the project's own checks and reports. It took 2 h 51 min: about
15 minutes for synthesis, layout and views, 18 minutes for the tile's sign-off, 2 h 8
min for the top's, most of it in the DRC of 194 windows at four jobs, and 12 minutes
for the own checks. A CI check run on reduced cores shared the machine for its first
40 minutes. The clone was made at bbb1ded; the bump feed points of 6b86625, the only
input that differs, were pulled before the top's sign-off started.

Sign-off of pfl_tile
--------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  equiv        5 of 5 items passed, 244 s
   PASS  electrical   13 of 13 items passed, 249 s
   PASS  parasitics   3 of 3 items passed, 249 s
   PASS  slack        30 of 30 items passed, 259 s
   PASS  corners      11 of 11 items passed, 261 s
   PASS  crossings    2 of 2 items passed, 314 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  routing      6 of 6 items passed, 435 s
   PASS  bench        13 of 13 items passed, 535 s
   PASS  exceptions   3 of 3 items passed, 715 s
   PASS  constrained  19 of 19 items passed, 716 s
   PASS  clocks       10 of 10 items passed, 716 s
   PASS  sdc          20 of 20 items passed, 717 s
   PASS  power        3 of 3 items passed, 756 s
   PASS  rtl          6 of 6 items passed, 895 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  gatesim      20 of 20 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 1090 s
   PASS  drc          3 of 3 items passed, 1093 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pfl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off of pfl_top
-------------------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  crossings    7 of 7 items passed, 399 s
   PASS  equiv        6 of 6 items passed, 620 s
   PASS  rtl          6 of 6 items passed, 1202 s
   PASS  lvs          7 of 7 items passed, 1390 s
   PASS  bench        15 of 15 items passed, 1433 s
   PASS  electrical   13 of 13 items passed, 1956 s
   PASS  parasitics   3 of 3 items passed, 1962 s
   PASS  slack        36 of 36 items passed, 1973 s
   PASS  corners      11 of 11 items passed, 1973 s
   PASS  coverage     3 of 3 items passed, 2078 s
   PASS  macros       11 of 11 items passed, 2334 s
   PASS  power        4 of 4 items passed, 2904 s
   PASS  routing      6 of 6 items passed, 3058 s
   PASS  ir           2 of 2 items passed, 3188 s
   PASS  exceptions   3 of 3 items passed, 3446 s
   PASS  constrained  19 of 19 items passed, 3450 s
   PASS  clocks       16 of 16 items passed, 3451 s
   PASS  sdc          21 of 21 items passed, 3453 s
   PASS  gatesim      22 of 22 items passed, 3764 s
   PASS  mutants      2 of 2 items passed, 6255 s
   PASS  drc          3 of 3 items passed, 7574 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pfl_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - pfl_tile
     - pfl_top
   * - Setup at SS / hold at FF, func
     - +26.8 / +8.5 ps
     - +8.9 / +8.1 ps
   * - Setup at SS, shift
     - +4.75 ns
     - +0.37 ns
   * - Clock skew, port skew, clock-pin slew
     - 14.1, 6.6, 28.1 ps
     - 29.6, 8.4, 26.3 ps
   * - Static IR drop
     - 0.264%
     - 1.20% (8.37 mV)
   * - Power on the workload
     - 4.01 mW
     - 122.5 mW (SRAMs 72.0, tiles 32.2)
   * - Line / branch coverage
     - 100% / 100%
     - 99.8% / 97.8%
   * - Mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Placed cells without taps and fill
     - 31,089
     - 70,485
   * - Die
     - 100.386 x 66.960 um (6,721.8 um2)
     - 438.912 x 218.160 um (95,753.0 um2)
   * - DRC, LVS
     - pass, pass
     - pass, pass

Against the last whole runs on the layout of 01dbb84, the top's setup rose from +7.0
to +8.9 ps, now on the scan entry registers behind the ``scan_in`` ports, since the
element streams land in registers at their pins (9174bdc). Its IR drop rose from 1.09
to 1.20%, and its power from 122.0 to 122.5 mW, with 274 more port registers and a
taller spine. The figures are in ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   equivalence: PASS pfl_tile: build/pfl_tile/6_final.v equals the RTL (17 s)
   equivalence: PASS pfl_top: build/pfl_top/6_final.v equals the RTL (22 s)
   scan_shift: SCAN SHIFT PASS: pfl_tile, pfl_top
   XCHECK PASS
   flat_timing: func at SS: func SS between registers setup WNS 19.7 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
   flat_timing: func at FF: func FF between registers setup WNS 229.6 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps
   flat_timing: FLAT TIMING PASS
   PASS skew.SS.sram: tile port registers within 28.9 ps of their SRAM's clock pin (at most 30)
   PASS overflow.pfl_tile: 0 gcell edges over capacity after global routing
   NOTE overflow.pfl_top: 26 gcell edges over capacity after global routing
   check_targets: TARGETS PASS

The top's overflow is a note because ``signoff/pending`` lists it (run record
*Global-route overflow of pfl_top*). The label loop, the cells by class and the
congestion pictures of this run are in the run records *Label loop of the routed tile*,
*Cells of the top by the step that added them* and *Global-route overflow of pfl_top*.

Release runs
------------

``signoff run signoff/pfl_tile.toml --release -j 8 --out build/signoff_release/pfl_tile``
on the same build, after the clean run, took 17 minutes and applied the release
bars, which add the record check against ``runs/signoff.csv``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 32 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 216 s
   PASS  slack        30 of 30 items passed, 219 s
   PASS  corners      11 of 11 items passed, 223 s
   PASS  equiv        5 of 5 items passed, 225 s
   PASS  crossings    2 of 2 items passed, 277 s
   PASS  lvs          7 of 7 items passed, 312 s
   PASS  routing      6 of 6 items passed, 477 s
   PASS  exceptions   3 of 3 items passed, 584 s
   PASS  constrained  19 of 19 items passed, 584 s
   PASS  clocks       10 of 10 items passed, 584 s
   PASS  sdc          20 of 20 items passed, 584 s
   PASS  bench        13 of 13 items passed, 591 s
   PASS  rtl          6 of 6 items passed, 809 s
   PASS  power        3 of 3 items passed, 822 s
   PASS  gatesim      20 of 20 items passed, 881 s
   PASS  ir           2 of 2 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 942 s
   PASS  drc          3 of 3 items passed, 954 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pfl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/pfl_top.toml --release -j 8 --out build/signoff_release/pfl_top``
on the same build took 63.5 minutes (21:45 to 22:49 on 2026-12-20, the DRC windows
last) and applied the same bars; the record check compares the top's 14 recorded
figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  crossings    7 of 7 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 541 s
   PASS  parasitics   3 of 3 items passed, 573 s
   PASS  electrical   13 of 13 items passed, 573 s
   PASS  bench        15 of 15 items passed, 596 s
   PASS  corners      11 of 11 items passed, 598 s
   PASS  slack        36 of 36 items passed, 600 s
   PASS  coverage     3 of 3 items passed, 670 s
   PASS  macros       11 of 11 items passed, 874 s
   PASS  lvs          7 of 7 items passed, 930 s
   PASS  routing      6 of 6 items passed, 1263 s
   PASS  rtl          6 of 6 items passed, 1264 s
   PASS  gatesim      22 of 22 items passed, 1435 s
   PASS  power        4 of 4 items passed, 1984 s
   PASS  ir           2 of 2 items passed, 2307 s
   PASS  exceptions   3 of 3 items passed, 2359 s
   PASS  clocks       16 of 16 items passed, 2362 s
   PASS  constrained  19 of 19 items passed, 2362 s
   PASS  sdc          21 of 21 items passed, 2363 s
   PASS  mutants      2 of 2 items passed, 3199 s
   PASS  drc          3 of 3 items passed, 3804 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_event_cycles=578 synth_cells=37345 die_area_um2=95753 core_area_um2=32075 cell_area_um2=11690 wire_length_um=7.5668e+05 power_mw=122.46 period_ns=0.68 setup_slack_ns=0.00892 hold_slack_ns=0.008058 timed_endpoints=85792 exceptions=13 excepted_endpoints=457 max_delays_ns=10.68
   SIGNOFF PASS pfl_top: 31 passed; not applicable: frozen, antenna, faults

Its 91 figures equal those of the clean run's top sign-off but for the RTL simulation's
run time (4.45 s against 4.61 s). The release runs of both levels leave the
project's own pending row (the top's global-route overflow) open, as it is no item of
the sign-off's own checks.

Not run
-------

The CI of the release commit was not run from a clean clone with an empty HOME; a CI
check run of 7fdfa1d on reduced cores (three sign-off jobs, four layout threads) passed
in 41 min 36 s, and CI from a clean clone of 5f93ca4 (the same layout inputs) with an
empty HOME passed in 33 min 1 s.
