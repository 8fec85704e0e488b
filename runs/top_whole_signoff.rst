Whole sign-off of pfl_top
=========================

First run
---------

``signoff run signoff/pfl_top.toml -j 4`` on the top routed from commit
7faebd0 (feeder stores with registered write ports, each chain's first flop
put between its scan_in port and its tile by the flow). Every check but the
DRC had ended after 53 minutes; the DRC of 194 windows took the rest.
Five checks failed:

.. code-block:: text

   FAIL  rebuilt      signoff/pfl_top.bumps.toml: differs from build/pfl_top/bumps.toml
   FAIL  structure    15 unread inputs not listed under [[allow]]: calo_data[127], calo_data[63], pwdata[21] ...
   FAIL  crossings    other/rst_n: matches no crossing that an earlier entry has not taken
   FAIL  equiv        16 of 5392 macro inputs differ from the synthesised netlist: ...u_tile/scan_in[0] ...
   FAIL  rtl          16 of 5392 macro inputs differ from the RTL; 3 registers undecided
   FAIL  ir           drop/VDD 3.861 % (at most 2.5), drop/VSS 3.4067 %, worst at SRAMs

Causes and fixes:

- The committed bump feed points were written when the die was 213.8 um high.
  The registered write ports grew the spine, the die is now 216.0 um, and
  ``make bumps`` copies the new points (4b8935f).
- Bit 63 of each element word is its parity, which the input ignores, and
  ``pwdata[31:21]`` lies above the widest register. They are listed under
  ``[[allow]]`` with that reason (4b8935f).
- The shift-mode reset entry matched nothing, because the sign-off searches
  no crossing in shift. It was removed (4b8935f).
- The flow had rewired each tile's ``scan_in[0]`` and ``scan_in[2]`` to a top
  flop, so the tile inputs no longer matched the synthesized netlist or the
  RTL. The RTL now registers each scan input ahead of its tile
  (``scan_entry_q``, c5a5a14), and the flow starts each chain at that register
  (01dbb84).
- The SRAMs drew 8 mW each (193 of the top's 211 mW), because the sign-off
  adds ``[power] macro_mw`` to the power in the SRAM's Liberty view. The
  specification gives 3 mW a macro for IR analysis. The sign-off now reads a
  copy of the view without its power tables (a9d7595), so each SRAM draws
  the 3 mW alone. The spine's standard cells read 2.2 to 2.4% of drop in this
  run, almost all of it from the SRAMs' current in the shared mesh.

Passed in the first run: lock, placement, size, design, grid, LVS, macros,
parasitics, electrical, slack, corners, bench, routing, power, coverage,
exceptions, clocks, constrained, SDC and gate simulation.

Second run
----------

``signoff run signoff/pfl_top.toml -j 4 --only`` every check but DRC and
record, on the top routed from commit 01dbb84 with the fixes above
(configuration of a9d7595). It took 50 minutes beside other runs. Every check
it made passed but one:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       pfl_tile: no run of its own has judged this GDS
   SIGNOFF FAIL pfl_top (not signed off): 28 passed; failed: levels; not run: frozen, drc, record

``levels`` needs the tile's own whole run, on the same tile GDS, to have
passed under ``build/signoff/pfl_tile``. The tile's layout was rebuilt by the
same flow, so its earlier run (9630b38) no longer counts; the tile is run
whole again before the top's final run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (7faebd0)
     - Second run (01dbb84)
   * - Setup, func, SS / TT / FF
     - +16.4 ps at SS
     - +7.0 / +130.0 / +179.5 ps
   * - Hold, func, FF / TT / SS
     - +1.6 ps at FF
     - +7.6 / +12.8 / +19.2 ps
   * - Setup in shift, SS
     - not read
     - +0.370 ns
   * - Clock latency, skew, port skew, clock-pin slew
     - not read
     - 316 ps, 25.8 ps, 12.2 ps, 31.5 ps
   * - Registers, placed cells of the top
     - 19,013
     - 19,029, 69,074
   * - Power on the workload (SRAMs)
     - 282.7 mW (193 mW, Liberty plus 3 mW each)
     - 89.9 mW (72.1 mW, 3 mW each)
   * - Static IR drop, worst rail
     - 3.86% (FAIL)
     - 1.08%
   * - Line and branch coverage
     - passed
     - 99.8%, 97.8%
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 16 of 20
   * - DRC
     - passed: 171,358 markers in 14 rules that stock blocks break too, on 194 of 968 windows
     - not run

The top's worst functional path in the second run is a track input to its
chunk parity register (``trk_data`` to ``u_input.trk_chunk_parity_q``, 7
levels), which has the 270 ps input budget of the specification.

Final run
---------

The tile was run whole again on the layout of 01dbb84 (SIGNOFF PASS, see
*Whole sign-off of pfl_tile*), and then ``signoff run signoff/pfl_top.toml
-j 6 --record`` on the top of the same build (configuration of 27472c7). It
took 73 minutes, most of it the DRC of 194 windows, and wrote the top's rows
of ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4346 s
           note: 170103 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   figures: bench_event_cycles=578 synth_cells=36800 power_mw=122.01 setup_slack_ns=0.007026
            hold_slack_ns=0.007556 timed_endpoints=84692 exceptions=13
   SIGNOFF PASS pfl_top: 30 passed; not applicable: frozen, antenna, faults, record

Its figures equal the second run's: setup +7.0 ps at SS, hold +7.6 ps at FF,
IR drop 1.09%, coverage 99.8% and 97.8%, mutants 27 of 30 and 16 of 20. The
power of 122.0 mW now counts each tile at its own run's 4.0 mW. The project's
own checks passed on the same build: flat timing, the target check, the scan
shift through all 21 chains, the four-state reset check and the equivalence
proof of both routed netlists.

Not run: ``make signoff`` as one command from a clean checkout. The levels were
built by the flow from 01dbb84 and judged one after the other, as it does.
