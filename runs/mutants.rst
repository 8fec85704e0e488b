Mutant runs and the tests they called for
=========================================

The sign-off command's mutant check was run on both benches once they passed
(``signoff run signoff/LEVEL.toml --only mutants``, 4 to 6 jobs). It draws 30
mutants over all modules, of which 26 must be caught, and 20 more in control
logic, of which 14 must be caught.

.. list-table::
   :header-rows: 1

   * - Level and commit
     - All (at least 26)
     - Control (at least 14)
     - Time
   * - pfl_tile, 9c18714
     - 28 of 30
     - 20 of 20
     - 365 s
   * - pfl_top, 9c18714
     - 23 of 30 (FAIL)
     - 16 of 20
     - 1,487 s
   * - pfl_tile, 15d7aa2
     - 30 of 30
     - 20 of 20
     - 150 s
   * - pfl_top, 15d7aa2
     - 27 of 30
     - 16 of 20
     - 19 min
   * - pfl_top, 7faebd0 (whole sign-off 1)
     - 27 of 30
     - 18 of 20
     - 103 min beside DRC
   * - pfl_top, 01dbb84 (sign-off 2)
     - 27 of 30
     - 16 of 20
     - 50 min beside other runs
   * - pfl_tile, 01dbb84 (tile sign-off at 27472c7)
     - 30 of 30
     - 20 of 20
     - 17 min beside other runs

Survivors at 9c18714 and the tests that now catch them (commit 15d7aa2):

- A lane register bit (``eta_high_q[3]``) stuck at 0 in one lane of one tile.
  The top workload had no track-calo pair whose eta difference sits just above
  a power of two with a small phi difference. The new ``link`` run sends twelve
  chosen difference pairs through every lane of every tile, with eta and phi
  swapped on a second pass.
- An output-injection ring stop (``u_token.hit``) stuck at 0. The ``parity``
  run now injects sixteen times, each with one region in flight, so every tile
  takes two injections.
- A store occupancy bit in the framing unit. The ``framing`` run now sends a
  full track region, seven one-beat regions and the same tile again while its
  store still holds words, which must be a slot drop.
- Stage 1 of the core's APB reset synchronizer stuck at 1. The ``apb_reset`` run
  now drops presetn in the first access cycle of an APPLY, which the core must
  ignore.
- Two comparators of the tile's label minimum trees. The tile's new ``labels``
  run links a hub element to spokes whose labels lie one to sixteen apart at
  every pair of tree positions.

Survivors left at 15d7aa2, with the reason no test is added:

- ``data_q[188]`` of a drain stage, bit 60 of word 2 of a beat. At 14 tracks
  the words at position 2 of a beat are candidate words (bits 62 to 51 are
  zero) and label word 0 (labels fill bits 59 to 0), and injection flips bit 63
  only, so no input reaches it.
- ``sort_start_q`` stuck at 1. The ranks are read about 11 cycles after the
  last load and settle 3 cycles after it either way, while the element
  registers do not change. It is taken as equivalent; no proof was run.
- Five drain-ordering mutants (``pick_lower``, ``pick_head``,
  ``lower_before_head``, ``ready_swap``). They change how beats of different
  regions interleave at record boundaries, which the specification leaves
  free, and one of them changes ``event_cycles``. The stream has no
  backpressure, so no stalled-output test can be written. The bench checks
  that the lower tile of a column wins a tie and that first beats leave in
  acceptance order in the ``link`` run, and neither catches them. This is a
  weakness of the bench.
