Whole sign-off of pfl_tile
==========================

``signoff run signoff/pfl_tile.toml -j 10`` on the routed tile of the first
routed pass (layout as rebuilt in the CI run of ab1200f, configuration at
1101fb1) took 11 minutes and passed 26 checks. Two failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pfl_tile: run once with --record, and commit it
   SIGNOFF FAIL pfl_tile (not signed off): 26 passed; failed: structure, record

The tile takes its reset already synchronized from the top and its clock gates
take ``scan_en`` alone, so ``test_mode`` reaches no logic inside it. The port
stays, as the plan's port list gives it, and is listed under ``[[allow]]``
with that reason. The run was then repeated with ``--record`` to write
``runs/signoff.csv`` (commit 9630b38), and gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   SIGNOFF PASS pfl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures of the first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / TT / FF
     - +27.3 / +180.4 / +224.0 ps
   * - Hold, func, FF
     - +8.9 ps
   * - Setup, shift, SS
     - +4.75 ns
   * - Clock latency, skew, port skew, clock-pin slew
     - 147 ps, 14.7 ps, 7.5 ps, 28.1 ps
   * - Synthesized cells, registers
     - 27,938, 5,541
   * - Placed cells, utilization
     - 31,089, 74.9%
   * - Wire length, vias
     - 151,056 um, 309,520
   * - Power on the workload, leakage
     - 4.01 mW, 0.06 mW
   * - Static IR drop
     - 0.264% (1.85 mV) against 0.5%
   * - DRC
     - 0 markers beyond the 16,465 in 11 rules that stock blocks break too
   * - Coverage, mutants
     - 100% lines and branches, 30 of 30 and 20 of 20
   * - Router violations
     - 0

Notes that the run printed: the ``rtl`` check proved all but 2 of 16,723
compare points and took those two (``u_loader.event_q`` and
``u_record_writer.out_wr_data_q[63]``) from 20,000 random cycles; the DRC deck
ran on 36 of the die's 77 windows; IR drop is static with ideal supplies at the
tile's M6 pins.

Repeated on the layout of 01dbb84
---------------------------------

The top's ``levels`` check needs the tile's own whole run on the GDS that the
top places, so ``signoff run signoff/pfl_tile.toml -j 6 --record`` was run
again on the tile rebuilt from 01dbb84 (configuration of 27472c7). It took 17
minutes beside other runs and gave the same figures as the first run, to the
last digit, and an unchanged ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS pfl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_region_interval_cycles=56 bench_region_latency_cycles=83 synth_cells=27938
            power_mw=4.0094 setup_slack_ns=0.027305 hold_slack_ns=0.008944
