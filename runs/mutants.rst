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
   * - pfl_top, 913bcbd
     - 27 of 30
     - 16 of 20
     - 1,803 s beside other runs
   * - pfl_top, 0f2b470
     - 28 of 30
     - 20 of 20
     - 1,090 s beside other runs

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

Drain order between regions
---------------------------

The five drain mutants survived because no document gave the order in which the
drain sends beats of different regions, so the bench had nothing exact to check
them against. The interface now gives that order, the readers' cycles and the
bounds on the waits (*PFL Partition Interface*, section "Candidate stream"), and
the stream model holds a cycle model of the drain (commits 5cd68e5 to 0f2b470).

The rule was read from the drain RTL and the model was built from it. To compare
the model with the RTL, the bench was built once, in the build folder and not
committed, with a probe that printed each tile's ``record_valid`` pulses. Fed with
those pulses, the model gave every beat of ten of the eleven top runs in its cycle
(11,984 beats). It does not follow a core reset, so ``core_reset``, whose resets
cut records, differs.

The committed bench cannot take ``record_valid`` from inside the design. The
sign-off's design check refuses a bench that reaches inside ``dut``, and it
refused both a hierarchical reference and a ``bind`` into ``pfl_tile``::

   FAIL  design       13 of 14 items passed, 16 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/pfl_top_tb.sv:140 dut.gen_column

The completion times therefore come from the stream. A record completes a fixed
number of cycles after the last word of its region is written into the element
buffer, one cycle later in the two east columns, as long as its tile is idle when
the region is handed. The vector generator splits each run's regions into groups
that meet in the drain, times each group whose regions are handed at least 56
cycles apart in each tile and whose stream has no hold, reset or burst between its
starts, and writes the beats that the drain model sends for the group. The bench
checks every beat of a timed group against them, with its cycle counted from the
group's first beat, so the checks do not depend on the latency from the stream
inputs to the tiles. It also checks the wait bounds on the groups that keep the
input contract. The ``drain`` run gains rounds of eight short regions on
consecutive lines, one round every 56 lines, which keep the drain full so that
readers stall at record boundaries. Two such round sets, starting at tiles 3 and
4, were chosen with the model as the traffic that shows survivors 21 and 108.

.. list-table:: Beats checked by the drain order check (sign-off bench run of 274d031)
   :header-rows: 1

   * - Run
     - Timed groups
     - Beats checked
     - Beats outside timed groups
   * - workload, short_regions, link
     - 1 each
     - 2,520, 1,008, 1,344
     - 0
   * - short_core_reset, registers
     - 2, 3
     - 742, 637
     - 0
   * - framing, parity
     - 12, 6
     - 819, 602
     - 280, 112
   * - drain
     - 12
     - 756
     - 0
   * - apply, apb_reset, core_reset
     - 0
     - 0
     - all (1,960, 1,680, 2,271)

``apply`` mixes region sizes, so a tile can be handed a region before it is idle.
``apb_reset`` and ``core_reset`` hold or reset the stream between regions that
meet in the drain. The beats of these runs are not checked for order. The
longest waits in the timed groups that keep the contract were 17 cycles to a
first beat and 7 between beats, against bounds of 44 and 28.

The bench's added run time is small: the eleven runs took 4.5 s of CPU in all,
against 4.6 s before (a load difference), and the ``drain`` run grew from 6,957 to
8,236 cycles.

To see the check fail, the bench was built on a copy of the RTL in the build
folder where ``rtl/pfl_drain_entry.sv`` line 76 reads ``lower_select ^
~pick_lower`` in place of ``lower_select ^ pick_lower``, the change of survivor
21. The ``drain`` run failed and the other ten passed::

   ERROR [cycle 5760, line 5376] drain order: region 36 beat (first 0, last 0) at cycle 5760, expected region 33 beat (first 0, last 1) at cycle 5760
   BENCH FAIL: 1 errors in test drain

The same bench was built on the mutated design of the sign-off's mutant run of
913bcbd, and each survivor of that run was selected in turn.

.. list-table:: Survivors of the mutant run of 913bcbd against the bench of 274d031
   :header-rows: 1

   * - Mutant
     - Change
     - Runs that fail
   * - 21
     - ``pfl_drain_entry.sv:76``, ``pick_lower`` inverted in ``lower_select ^
       pick_lower``
     - drain
   * - 101
     - ``pfl_drain_stage.sv:133``, the age terms of ``pick_head`` stuck at 1,
       column 3
     - workload, short_core_reset, framing, parity, registers, drain
   * - 103
     - ``pfl_drain_reader.sv:288``, ``buffer_state[~send_buffer] ==
       STATE_READY`` stuck at 0 in ``ready_swap``, tile 2
     - framing, drain
   * - 106
     - ``pfl_drain_stage.sv:185``, ``lower_before_head`` inverted, column 2
     - workload, short_regions, short_core_reset, framing, parity, registers,
       link, drain
   * - 108
     - ``pfl_drain_reader.sv:287``, ``send_buffer`` stuck at 1 in
       ``ready_swap``, tile 5
     - drain
   * - 3, 20
     - ``data_q[188]`` of a drain stage, ``sort_start_q``
     - none

The sign-off's mutant check was run at the top before and after the change
(``signoff run signoff/pfl_top.toml --only mutants -j 4``). It drew the same
mutants both times, since the RTL did not change.

.. code-block:: text

   913bcbd  PASS  mutants  27 of 30 caught, 16 of 20 caught (control)
   0f2b470  PASS  mutants  28 of 30 caught, 20 of 20 caught (control)
            note: survivor 3 (all): rtl/pfl_drain_stage.sv:102: gen_column[1].gen_stage.u_drain_stage.gen_entry[0].data_q[188] stuck at 0
            note: survivor 20 (all): rtl/pfl_tile.sv:163: gen_column[3].gen_tile[0].u_tile.sort_start_q stuck at 1

The two survivors are those of 15d7aa2 that have no drain order in them.

The bound on the waits comes from a search with the model, not from a proof, and
the model does not follow core resets. The top benches at 6 and 13 tracks check
the timed groups of their ``workload``, ``short_regions`` and ``framing`` runs, and
all passed (``bash tb/run_sizes.sh``). The sign-off bench and design checks pass
at both levels on 0f2b470 (``--only design,bench``: pfl_top 14 and 15 items,
pfl_tile 14 and 13 items), and so do ``make vectors-check`` and the 82 unit tests.

Drain order in the reset and apply runs
---------------------------------------

The runs ``apb_reset`` and ``core_reset`` had no timed group, because holds and resets
fall between regions that meet in the drain: the length of a hold is set by the
bench's APB accesses, not by the stream, so the cycles after it are not known to the
generator. Such a hold is now a *drained hold* (bit 3 of a stream entry's control
field): the bench releases it only once every region before it that must come out
has come out and the candidate stream has then been idle for 8 cycles. The drain and
every tile are then empty when the stream goes on, whatever the hold's length. The
generator starts a new group after a drained hold when every region of the group
before it must come out, and after a core reset, which empties the drain. A region
that ends shortly before a core reset was counted as one that may lose its record to
the reset; with a drained hold between the two it must now come out.
``apb_reset`` drains its holds at markers 2 and 4, ``core_reset`` the hold at marker 2
and the hold before each of its eight resets. The holds sit where the bench already
stopped the stream for its APB accesses, so the accesses, resets and re-applies of
both runs happen as before, and the records that each reset cuts are those of the 12
regions sent after the hold, as before.

``apply`` keeps no timed group. Its regions have mixed sizes and come one every 8
lines, so 9 of its 280 regions reach their tile 54 lines after the tile's previous
region, less than the region interval of 56. Such a region waits for its tile by a
number of cycles that depends on the size of the region before it, which the stream
model does not carry, so the completion times and the order between regions are not
fixed by the stream alone (*PFL Partition Interface*, section "Order of beats"). The
bench checks each record of ``apply`` and the configuration it was made with, but not
the order between regions.

.. list-table:: Drain order check in the three runs (Verilator build of the top bench at 14 tracks, before and after drained holds)
   :header-rows: 1

   * - Run
     - Regions that must come out
     - Timed groups
     - Beats checked
     - Beats outside timed groups
   * - apb_reset, before
     - 240 of 240
     - 0 of 1
     - 0
     - 1,680
   * - apb_reset, after
     - 240 of 240
     - 3 of 3
     - 1,680
     - 0
   * - core_reset, before
     - 194 of 438
     - 0 of 1
     - 0
     - 2,271
   * - core_reset, after
     - 340 of 438
     - 8 of 17
     - 2,100
     - 280
   * - apply
     - 280 of 280
     - 0 of 1
     - 0
     - 1,960

The nine groups of ``core_reset`` that are not timed hold the regions sent after each
hold and cut by the reset that follows; their records may or may not come out, and
280 beats of them did. The longest waits in the new timed groups were 17 cycles to a
first beat and 7 between beats. Records checked in ``core_reset`` rose from 314 to 340;
in both builds none carried the reset configuration. The other eight runs passed with
the same figures as before.

To see the new checks fail, two bad inputs were run on the same build, each from a
copy of a run's vectors in the build folder. In ``apb_reset``, one beat in the third
group expected a cycle later::

   ERROR [cycle 3482, line 1450] drain order: region 161 beat (first 0, last 0) at cycle 3482, expected region 161 beat (first 0, last 0) at cycle 3483

In ``core_reset``, the drained bit cleared on all nine holds: the beats of the groups
that the generator timed after a hold did not come when expected, since the reset
after the hold had cut records that only a drained hold lets out::

   ERROR [cycle 1929, line 791] drain order: no beat at cycle 1929, expected region 78 beat (first 0, last 0) at cycle 1929

In ``apb_reset``, clearing the drained bit on the hold at marker 4 alone did not fail:
the apply of configuration 2 in that hold outlasts the drain.


Sort start held high
--------------------

Survivor 20 holds ``sort_start_q`` of one tile at 1. The sort's clock gate is
then always open, so its pair register and ranks follow the element registers
two cycles late in every cycle, where the design loads them only in the cycle
after the last element is written and the cycle after that. The track ranks are
read in three places: by the subtractor's fetch in its start cycle and its update
cycles, and by the record writer at the snapshot. Both designs therefore agree at
every read if the elements have not changed since the last sort start and that
start lies two or more cycles back. The subtractor's control and the record
writer's control do not depend on the ranks, so the two tiles then run the same
control and differ only in the sort's registers.

That property of the tile was proved with SymbiYosys (``make prove-sort-window``,
``tb/formal/pfl_sort_window.sby``). A checker bound into ``pfl_tile`` asserts that
in every cycle from the subtractor's start through its done pulse, and at every
snapshot, a sort has started since the last reset, two or more cycles back, and
the loader has captured no element since. The proof runs the tile at 14 tracks
from all zeros with ``rst_n`` low in the first cycle, holds ``scan_en`` at 0 as the
sign-off's mutant check does, and models each clock gate's latch (``multiclock
on``). ABC's PDR engine proved it in 56 s through ``make`` on 84580e1, and in
153 s in an earlier run of the same files beside other jobs. The same script with
``sort_start_q`` held at 0 (``make prove-sort-window-selftest``) fails in 42 s
with a trace of 59 steps, since the subtractor then starts with no sort behind it.

.. code-block:: text

   SBY 17:22:33 [build/checks/sort_window/proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:56 (56)
   SBY 17:22:33 [build/checks/sort_window/proof] DONE (PASS, rc=0)
   SBY 17:21:36 [build/checks/sort_window/stuck_low] summary:   failed assertion pfl_tile._witness_.check_7458 at pfl_sort_window.sv:51.7-51.65 step 59
   SBY 17:21:36 [build/checks/sort_window/stuck_low] DONE (FAIL, rc=2)
   prove-sort-window-selftest: PASS, the held sort start breaks the property

The step from that property to equal ranks inside ``pfl_sort`` is argued from its
RTL and was not proved. A start in cycle s clocks the sort at the edges that end
cycles s and s+1, so from cycle s+2 its ranks are those of the elements of cycle s.
The open gate gives in cycle t the ranks of the elements of cycle t-2, which are
the same elements when nothing was captured since s. Three formal attempts at
this step gave no answer, and their files were not kept: a harness that compares
a sort started every cycle with the tile's own sort inside the whole tile ran 24
minutes under PDR, one around the two sorts alone ran 15 minutes under PDR and
under k-induction with yices, and a miter of the whole tile against the mutated
tile ran 30 minutes under PDR. The mutant is therefore equivalent by this proof and argument,
and it stays a survivor of the sign-off's check, which cannot decide it within its
minute.

Mutants of the counter saturation ECO
-------------------------------------

From release 1.3 the top's mutants and coverage run on the ECO's configuration
(``signoff/pfl_top_eco.toml``), whose design is the patched RTL under the patched top
bench, in place of the frozen top's. Its whole sign-off before the release run (run 79
of *Runs*) and ``signoff run --release`` on release 1.3's build (commit 36c22e4) each caught
28 of 30 mutants over all modules and 20 of 20 in control. The two
survivors are those of the release 1.2 top: bit 188 of a drain entry's data stuck at 0,
and the sort start held high. One mutant of the draw fell in the counters unit, an
inverted bit of REGIONS_IN's low part, and the ``short_regions`` run caught it. None fell
in the saturation logic. A mutant there in a counter that no run fills (SLOT_DROPS,
TRUNCATIONS, PARITY_ELEMENT, PARITY_OUTPUT) could only survive the bench, and the proof of
the counters unit covers that logic (``make prove-counters``, run record *Counter
saturation ECO*); it is not counted as caught.

Mutants of the snapshot hold ECO
--------------------------------

From release 1.4 the top's mutants and coverage run on the configuration of the snapshot
hold ECO (``signoff/pfl_top_eco2.toml``), whose design is the RTL with both ECOs' patches
under the patched top bench. Its whole sign-off in the release run of e6bd9fb caught 28 of
30 mutants over all modules and 20 of 20 in control, with the same two survivors as
releases 1.2 and 1.3. No mutant of the draw fell in the snapshot's take, restore or
counter read check. The whole change was seen to fail the bench instead: release 1.3's
RTL, which is the patched design without the change, fails the new rounds of
``short_core_reset`` with 6 errors, and the patched unit without the restore fails the
four-state bench at power-up (run record *Snapshot hold ECO*).
