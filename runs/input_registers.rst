Input registers at the stream pins
==================================

The top's worst functional path in its sign-off runs on the layout of 01dbb84
ran from the port ``trk_data`` through 7 levels into
``u_input.trk_chunk_parity_q`` at +7.0 ps against the 270 ps input budget
(run record *Whole sign-off of pfl_top*). The input stage computed the parity
of each 16-bit chunk straight from the pins, so the XOR trees and the buffers
that placement added sat between the west edge and the first register.

Commit 9174bdc splits the input into two stages. The port stage registers
every stream pin with no logic ahead of it, and its payload registers sit
behind a clock gate whose enable is the stream's valid pin. The second stage
registers the beat again and adds the chunk parity from the registered words.
The feeders are unchanged and see every beat one cycle later. A core reset
therefore ends one line earlier as seen at the pins, and the top model's
release readings and the core_reset test's offsets moved with it (0fe8694).
With the new vectors the RTL of 913bcbd fails the core_reset run ("region 40
... never came out"), so the test does follow the input latency.

Synthesis
---------

Both netlists come from ``make synth-top THREADS=4`` with the tile as a black
box, on 913bcbd and 9174bdc. The input paths were timed on each synthesized
netlist as written, with ideal clocks and the tiles left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - 913bcbd
     - 9174bdc
   * - Cells
     - 36,873
     - 37,419 (+546)
   * - Registers, without clock gates
     - 19,029
     - 19,303 (+274)
   * - Clock gates
     - 225
     - 227
   * - Cell area
     - 13,989.2 µm²
     - 14,081.9 µm²
   * - Worst slack of the estimate
     - +1.5 ps
     - +5.0 ps
   * - Worst input path from a stream pin
     - 4 levels, +116.3 ps, ``trk_data[119]`` to ``trk_chunk_parity_q[7]``
     - no logic, +345.5 ps, ``trk_valid`` to the port stage's clock gate
   * - Worst input path to a register's data pin
     - as above
     - no logic, +371.2 ps, ``trk_valid`` to ``trk_port_valid_q``

The 274 registers are the port stage: valid, first, last, the 8-bit tag and the
126 payload bits of each stream. The incoming parity bits 63 and 127 stay
unread, as before. All 274 stream pins drive a register or a clock gate with
no cell between them.

.. code-block:: text

   Endpoint u_input.u_trk_port_gate.u_icg/ENA, slack 345.5409
   Startpoint trk_valid, rising edge of clk
     270.0000   270.0000   input delay and latency
       2.6601   272.6601 ^      2     1.6307    14.0401  trk_valid (port) trk_valid

Checks on the new RTL
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run signoff/pfl_top.toml --only design,bench``
     - 0fe8694
     - 15 of 15 runs passed, ``bench_event_cycles=578``
   * - ``signoff run signoff/pfl_tile.toml --only design,bench``
     - 0fe8694
     - 13 of 13 runs passed, interval 56, latency 83
   * - ``signoff run signoff/pfl_top.toml --only mutants -j 4``
     - 0fe8694
     - 27 of 30 and 16 of 20 caught, 1,705 s
   * - ``make equivalence-top`` on the synthesized netlist
     - 9174bdc
     - equivalent, proof 33 s, 19,533 and 19,530 stores with clock gates
   * - ``bash tb/run_sizes.sh``, ``make vectors-check``, unit tests, ``make xcheck``
     - 0fe8694
     - all passed, event_cycles 576 at 6 and 13 tracks, 74 unit tests

The mutant survivors are the same kinds as before: a data bit of a drain
entry, the tile's sort start, and five in the drain's order of words.

Not run: the layout, the sign-off's timing on a rebuilt layout, the
equivalence proof of a routed netlist, the scan shift and the gate-level
simulation. Design review F1 stays open until the layout is rebuilt from
9174bdc and its timing is signed off.
