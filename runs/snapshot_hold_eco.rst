Snapshot hold ECO
=================

Release 1.4 mends a crossing of releases 1.2 and 1.3 that no synchronized level qualified.
A core reset cleared the seven snapshot registers at the fourth ``clk`` edge after ``rst_n``
fell, but the APB block refused counter reads only once its synchronized core-reset or
reset-configuration level was 1, two to three ``pclk`` edges later. A counter read whose
access 1 ended in that window of 20 to 30 ns completed without ``pslverr`` and sampled the
snapshot bits while they were being cleared. The change is made as an ECO on the routed top
of release 1.3, in the same way as release 1.3 was made on release 1.2 (run record *Counter
saturation ECO*). Runs 80 to 82 were made for it; the runs table (*Runs*) has a row for
each.

The change
----------

The snapshot registers lose their reset and change only while the APB block refuses
counter reads:

* in step 3 of a snapshot (the take), where they load the counts, as before;
* in step 3 of an apply that finds ``cfg_lost`` set (the restore), where they load 0. This
  is the automatic re-apply after a core reset, or an apply that was in flight as the reset
  ended. A take and a restore at one edge give the take.

The APB block now refuses counter reads while any apply is busy, as it does while a
snapshot is busy, so each change falls inside a handshake during which reads fail with
``pslverr``. A read as a core reset begins returns the snapshot from before the reset, and
after the re-apply every counter reads 0 until the next SNAPSHOT, as before. At power-up
the registers are unknown until the first re-apply clears them, and reads are refused until
then.

``eco/snapshot.patch`` changes ``pfl_core_counters`` (clock gate enable ``take | restore``,
data ``take ? count : 0``), ``pfl_core_config`` (the ``restore`` output, ``load &
reset_values``), ``pfl_apb`` (``apply_busy`` in ``counters_hidden``) and ``pfl_top``. The
patches apply on top of release 1.3's in a copy under ``build/pfl_top_eco2/src``
(``make eco2-sources``).

The test
--------

Run ``short_core_reset`` of the patched top bench continues after its 6 ns pulse with eight
rounds. Each round sends four or five regions, snapshots the counters at a hold, and reads
REGIONS_IN and RECORDS_OUT back to back (setup, access 1, access 2, setup, ...) while
``rst_n`` falls 1.3, 5.0, 8.7 ... 27.2 ns after the edge that ends the setup cycle of the
second read, and stays low for 40 ``pclk`` cycles. Every read that completes without
``pslverr`` must return the value from before the reset, the last read must fail, and after
the re-apply both counters must read 0. A read just after an APPLY must fail. The rounds
went into ``short_core_reset`` because the sign-off takes at most 12 bench runs and release
1.3 already has 12. The four-state bench also reads the seven counters after the re-apply of
power-up and of the core reset alone, and expects 0 without ``pslverr``.

.. table:: The new rounds, simulated at 14 tracks

   ============  ==========================================  ===============
   RTL           Reads that failed the check                 Verdict
   ============  ==========================================  ===============
   Release 1.3   a read of 0 with ``rst_n`` low in rounds    6 errors, FAIL
                 0, 1, 5, 6 and 7, and the read just after
                 an APPLY without ``pslverr``
   Release 1.4   none                                        PASS
   ============  ==========================================  ===============

Round 4 (16.1 ns) completed no read without ``pslverr`` while ``rst_n`` was low, the
other seven one each. The four-state bench with the patched RTL passes; with the restore
taken out of the patched unit (the registers keep their value), it fails on seven counter
reads of ``0000xxxx`` at power-up.

The edit
--------

The cones of the 112 snapshot registers take in both 12-bit incrementers of every counter,
and the APB response's cone the whole read mux, so the ECO stage
(``make eco-snapshot``, ``flow/eco_snapshot.tcl``) edits release 1.3's final database
directly instead of copying cones. It finds every anchor from named registers: the QN
outputs of the snapshot request synchronizer, the snapshot acknowledge, the apply request
synchronizer and acknowledge, ``cfg_lost`` and ``core_rst_n_pipe``, the snapshot clock gate,
and, at the APB block, the one AND3 of the synchronized reset-configuration and core-reset
levels with the snapshot-busy AND (``_41949_``, whose output allowed counter reads). Then:

* take: NOR2 (request low or core reset) and AND2 with the acknowledge's QN;
* restore: NOR3 (apply request, core reset, ``cfg_lost`` inverted) and AND2 with the apply
  acknowledge's QN;
* the clock gate's enable: OR2 of take and restore; the old enable gate (OAI21 ``_42236_``)
  is swept;
* each snapshot register's data: AND2 of its old data, which is ``count & ~rst``, and the
  take, which holds ``~rst`` itself;
* counter reads: AND3 of the old allow level and the QNs of ``apply_req`` and
  ``apply_ack_sync``, on the old level's one load.

Placement, repair, global and detailed routing and the final comparison with the start
follow the counter saturation ECO, with the edited pins in place of the changed
registers' data pins. The equivalence proof of the ECO top against the patched RTL is the
check that the edit is right.

.. table:: Cells, from the stage's report (run 80)

   ==================================  ========  ==============================================
   Class                               Cells     Masters
   ==================================  ========  ==============================================
   Edit gates added                    118       AND2x2 (114, one sized to SLVT by repair),
                                                 NOR2x1, NOR3x1, OR2x2, AND3x1
   Repair buffers added                2         BUFx5 on the take's 113 loads
   Old enable gate removed             1         OAI21x1
   Start cells moved or resized        0
   ==================================  ========  ==============================================

No flop was added, and the scan, scan enable and clock pins of every register are
unchanged, so the 17 top chains are those of release 1.3. The new cells stand 1.4 um from
the nearest snapshot register on average (28.0 um at most, the APB block's AND3), and
legalization moved them 0.6 um on average from their estimates.

.. image:: images/snapshot_eco_area.png
   :width: 600

.. table:: Timing of release 1.3's top and of the ECO (ps; setup at SS, hold at FF)

   ==================================  ===================  ==================
   Where                               Release 1.3          ECO
   ==================================  ===================  ==================
   Snapshot registers, global routes   setup +125.1, hold   setup +61.6, hold
                                       +27.2                +40.2
   Design, global routes               -3.5 / +7.9          -3.5 / +7.9
   Snapshot registers, extracted       setup +127.9, hold   setup +71.2, hold
                                       +27.4                +40.7
   Design, extracted (flow)            +40.6 / +8.1         +40.6 / +8.1
   ==================================  ===================  ==================

The design's worst path at global routes is the port path from ``calo_tag[0]``, as in
release 1.3. The stage's global route took 244 nets again and left no gcell edge over
capacity. Detailed routing ended with no violation and no unrouted net; 138 start nets'
wires changed, 15 of them moved aside without a pin change.

Equivalence
-----------

``make equivalence-eco2`` proves the ECO netlist equal to the patched RTL in 15 s.
``make equivalence-eco2-unpatched`` proves it different from release 1.3's patched RTL at
``pslverr``, 436 clocks in (135 s), and fails, as it must, with release 1.3's netlist in its
place (proved equal, 20 s). That run stops at its first difference, so it takes
``--first-difference``.

``make equivalence-eco2-selftest`` compares the ECO netlist with release 1.3's routed
netlist, register by register. With the data of the 112 snapshot registers, their clock
gate's enable and the 22 APB response flops cut to free inputs in both netlists
(``--cut``), the two are proved equal in 6 s, so nothing else changed; with the clock gate
left uncut the proof fails there. Uncut, they differ, and every difference the tool lists
is at those instances. The first form of this comparison needed the tool to list every
difference, and the tool lists only those that its random cycles show, a different share
in each run. Release 1.3's comparison of the same kind (``make
equivalence-eco-selftest``) failed that way in CI of 8cc2442 and in two of four runs at
one thread, so both now run the cut proof and then the uncut comparison.

Release run
-----------

Release 1.4 is the layout of commit e6bd9fb. One ``make signoff SIGNOFF_TOP_CORES=8`` ran
from a fresh clone of that commit with ``build/`` a link to an empty folder, from 00:21:44
to 01:58:44 (97 min), and exited 0. It built the tile, release 1.2's top, both ECO stages
and release 1.4's views; the final DEFs of the tile, release 1.2's top, release 1.3's top
and release 1.4's top, and release 1.4's netlist, are equal byte for byte to those of the
working build of runs 80 and 81.

.. code-block:: text

   SIGNOFF PASS pfl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfl_top_eco2: 31 passed; not applicable: antenna, faults, record
   equivalence: PASS pfl_top: build/pfl_top_eco2/6_final.v equals the RTL (23 s)
   equivalence: PASS pfl_top: build/pfl_top_eco2/6_final.v equals build/pfl_top_eco/6_final.v but for the data of 135 cut instances (9 s)
   equivalence: PASS pfl_top: build/pfl_top_eco2/6_final.v differs from this RTL at pslverr, as expected (139 s)
   equivalence: OPEN pfl_top: expected differences at prdata\[([0-9]+)\], but the proof gave no answer (524 s); listed as pfl_top_eco_equivalence_unpatched in signoff/pending
   scan_shift: SCAN SHIFT PASS: pfl_tile, pfl_top
   XCHECK PASS
   flat_timing: FLAT TIMING PASS
   check_targets: TARGETS PASS

The own checks ran on release 1.4's top: the equivalence runs of both levels and of both
ECO tops (release 1.3's run against the frozen RTL stays open, as before), scan shift of
the tile's 4 chains and the top's 17 in the ECO netlist, the four-state bench on the
patched RTL, flat timing (func SS setup +18.1 ps between registers, FF hold +8.1 ps) and
the targets (SLVT 4.4% of 50,192 cells, SRAM skew 19.4 ps at SS and 19.7 ps at FF, no gcell
edge over capacity in the ECO's route). The top's own cells draw 17.9 mW on the workload.

.. table:: Release 1.4 against release 1.3, from their release runs (sign-off of the top)

   ==============================  ==================  ==================
   Figure                          Release 1.3         Release 1.4
   ==============================  ==================  ==================
   Setup at SS, func               +45.85 ps           +45.85 ps
   Hold at FF                      +8.08 ps            +8.08 ps
   Setup in shift at SS            +0.375 ns           +0.375 ns
   Port skew at SS, clk            16.5 ps             16.5 ps
   Cells, own                      50,073              50,192
   Power on the workload           122.2 mW            122.2 mW
   Drop, worst rail                1.71%               1.71%
   Mutants caught, all / control   28 / 20             28 / 20
   Line / branch coverage          99.8% / 97.8%       99.8% / 97.8%
   ==============================  ==================  ==================

``signoff run --release`` on that build, each with its own ``--out``: ``pfl_top_eco2``
SIGNOFF PASS, 32 checks (the record check passing against the rows that ``--record``
wrote), 2,570 s. ``pfl_tile`` SIGNOFF PASS, 28 checks, 564 s.

CI (``.ci/run`` from a clean checkout of e6bd9fb with an empty ``HOME``) passed in 2,197 s
(36.6 minutes) while the release run ran beside it, over its 30-minute aim; the last CI
of release 1.3 took 1,111 s with nothing beside it. It ran the lock, design and bench of
all four configurations, with mutants and coverage of ``pfl_tile`` and ``pfl_top_eco2``,
both ECO stages with their route checks and every equivalence run but the open one.
With nothing beside it, CI of the later commits 8b9149d, c9a947d and 35352e2 (documents
and make rules only) passed in 2,031 s, 2,006 s and 1,886 s: still over the 30-minute
aim, from the bench of ``pfl_top_eco2`` with mutants, the second ECO stage and its
equivalence runs. CI has not been trimmed back to its aim.

What failed or went unchecked
-----------------------------

* The first sign-off of the configuration failed its design check: 13 bench runs, at most
  12. The rounds moved into ``short_core_reset`` (commit a0f101d).
* The second (run 82, 42 min) passed 21 checks, and the ten that read the final netlist
  failed: each new cell bore the name of the net it drives, which the sign-off's netlist
  reader refuses. The stage now names cells ``eco_snapshot_u_*`` (commit 48e1624), and
  the ten passed on the mended layout (run 83, ``--only``, 17 min); the goals that need
  figures of the checks left out could not be judged there.
* Two release runs were stopped. The one from 8cc2442 passed the tile (27 checks) but
  found no patched sources or synthesis for ``pfl_top_eco2``, which nothing in ``make
  signoff`` built (fixed in 43bb6c7). The one from 43bb6c7 was stopped in its flow once
  CI of 8cc2442 had shown ``make equivalence-eco-selftest`` to fail at random (fixed in
  38f0bee, see `Equivalence`_).
* The restore clears the snapshot even where a SNAPSHOT was taken between the end of the
  core reset and the re-apply's step 3. Reads are refused until the re-apply ends, so no
  read sees that snapshot; the interface says a counter reads 0 after a core reset until
  the next SNAPSHOT.
* The bench covers the automatic re-apply only. An apply of software that is in flight as
  a short core reset ends also clears the snapshot, and that case rests on the equivalence
  proof of the ECO netlist with the patched RTL, not on a simulation.
* Counter reads now fail for the six or so ``pclk`` cycles of every apply. No run of the
  bench read a counter during an apply of its own before, and all twelve runs pass.
* The proof of the counters unit (``make prove-counters``) covers release 1.3's unit, whose
  snapshot a core reset clears; it is not run on release 1.4's unit.
