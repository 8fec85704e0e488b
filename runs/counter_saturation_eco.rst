Counter saturation ECO
======================

Release 1.3 makes the five error counters of the top (FRAMING_ERRORS, SLOT_DROPS,
TRUNCATIONS, PARITY_ELEMENT and PARITY_OUTPUT) stop at 0xFFFF instead of wrapping
(*PFL Partition Interface*, section "Register map"). The change is made as an ECO on the
routed top of release 1.2: the frozen sources stay as they are, so that make still builds
release 1.2, and ``eco/`` holds the change as patches that ``make eco-sources`` applies to a
copy. This record gives the change, what the ECO stage took into the layout and what it
cost, and what was checked and what was not. Runs 77 to 79 were made for it, before the
release run; the runs table (*Runs*) has a row for each.

The change
----------

Each counter keeps its low four bits and a registered carry out of them, and the count
that a snapshot copies adds the carry in flight to the high twelve bits. The patched
counters unit saturates an error counter when its high part, carry included, is all ones
and the low part's sum carries out. It then loads 0xF into the low part and registers no
carry, so the high part never wraps either. Only the next state of the low parts and
carries of counters 2 to 6 changes, which is 25 registers. Their high parts, the traffic
counters and everything else keep their logic.

The patched reference model and vector generator count the error counters to
min(count, 0xFFFF) and the traffic counters modulo 2^16. The patched top bench expects the
same, and its twelfth run, ``saturation``, drives FRAMING_ERRORS past 0xFFFF through the
element streams. Stray beats on both streams give two framing errors a cycle for most of
the climb, and cycles with three (a lone first that drops an open region, with a stray
beat on the other stream) take it from 0xFFFE past the top and hit it at 0xFFFF 16 more
times. The run reads 0xFFFF by snapshot while errors still arrive, then applies a core
reset, reads 0 and counts six new framing errors exactly. It takes 40,839 cycles and 1.4 s
in the simulator, and all twelve runs 4.2 s. On the unpatched RTL it fails with
"FRAMING_ERRORS is 57, expected 65535", and the other eleven runs pass there.

The cones taken
---------------

``make synth-eco`` synthesizes the patched RTL as the top. ``scripts/eco_cones.py`` takes
from that netlist the fan-in cone of each changed register's data pin back to register
outputs: 177 cells and 106 leaves, every leaf a register output. The ECO stage
(``make eco-counters``, ``flow/eco_counters.tcl``) then works on release 1.2's final top
database in three steps, each saved:

1. ``7_1_eco_place``: the cone's cells and nets are created, each leaf is joined to the
   net nearest the new loads that carries its register's value (the register's own net,
   or one behind buffers or inverter pairs of its fanout tree; the core reset leaf so
   joins a buffered net 3.9 um from its loads instead of the register 55 um away), the 25
   data pins are moved to the new cones, and the gates that then drive nothing are
   removed. Each new cell starts at the mean of its connected pins and is legalized with
   every start cell locked. Repair then works on the new nets alone, with the start's
   worst setup slack as its aim for the new paths.
2. ``7_2_eco_grt``: the wires and guides of the nets whose pins changed are taken away,
   and the router routes those nets on gcells around the detailed wires of release 1.2.
   The step stops where the route leaves more gcell edges over capacity than the start
   or loses slack against it.
3. Detailed routing of the same nets, fill, extraction, the reports and the stage's own
   comparison with the start, which stops where a start cell moved or changed other than
   by the sweep, an added cell drives a start net, or a new net loads a start cell other
   than the 25 data pins.

Cells added and removed, from the stage's report of run 78 (the same in runs 77 and 78):

==================================  ========  ==============================================
Class                               Cells     Masters
==================================  ========  ==============================================
Cone gates added                    122       OR2, AO21, OA21, FAx1, AND2, OR4, OR5, OR3, AND3,
                                              OA331
Cone inverters added                52        INVx1 (51), INVx2
Setup repair added                  5         NOR2x1 (2), AND2x2, INVx1, NAND2x1
Repair and hold buffers added       0
Old cone gates removed              55        FAx1 (15), AND2x2 (15), and 5 each of OR2x2,
                                              NAND2x1, AND3x1, INVx1, NOR2x1
Start cells moved or resized        0
==================================  ========  ==============================================

The new cones carry their own copy of each counter's 12-bit incrementer, which the
saturation test reads. The old incrementer still drives the high parts, so 15 of the old
cones' 70 cells stay. No flop was added, and the scan, scan enable and clock pins of every
register are unchanged, so the 17 top chains are those of release 1.2.

The new cells stand 3.3 um from the nearest changed register on average and 10.2 um at
most, and legalization moved them 0.6 um on average from their estimates (1.8 um at
most). The changed registers' centre is at (212.6, 132.1) um. The picture shows the new
cells and their wires around it, with the macros nearby.

.. image:: images/eco_area.png
   :width: 600

Routing and timing
------------------

The stage's global route took 380 nets again and left no gcell edge over capacity
(release 1.2's own global route left 1). Detailed routing ended with no violation and no
unrouted net. The stage counts 163 start nets whose wires changed, 47 of them moved
aside by the router without a pin change, 194 new nets and 70 wires removed; the sign-off
command's frozen check counts 427 nets rerouted.

.. table:: Timing of release 1.2's top and of the ECO (ps; setup at SS, hold at FF)

   ==================================  ===================  ==================
   Where                               Release 1.2          ECO
   ==================================  ===================  ==================
   Changed registers, global routes    setup +133.5, hold   setup +57.8, hold
                                       +39.6                +56.4
   Design, global routes               -3.1 / +7.9          -3.5 / +7.9
   Changed registers, extracted        setup +126.7, hold   setup +63.8, hold
                                       +42.5                +57.3
   Design, extracted (flow)            +40.6 / +8.1         +40.6 / +8.1
   Sign-off, func                      +45.9 / +8.1         +45.85 / +8.08
   ==================================  ===================  ==================

The design's worst path at global routes is the port path from ``calo_tag[0]``, which the
ECO leaves alone and which the estimate reads 0.4 ps worse there. Repair at the flow's own
margin of 5 ps left the new path from ``increment[16]`` to ``gen_counter[4].low_q[0]`` at
+23.2 ps once extracted, the design's worst, so the stage aims new paths at the start's
worst slack instead.

What failed or went unchecked
-----------------------------

The incremental global route of the changed nets, as the flow's own repair ECO runs it,
left their routes 4 tracks over capacity, because it runs no rounds against congestion.
The stage therefore routes those nets afresh with their wires removed.

The project's own equivalence proof of the ECO netlist against the patched RTL passes in
11 s. The same proof against the frozen RTL, which must fail, ends with no answer (739 s
and 600 s in two trials). The proof lets the RTL start in any state, and the saturation
shows at the APB read data only after 65,535 counted events, so the proof finds neither a
difference nor a relation between the registers. It stands in ``signoff/pending``. In its
place, the ECO netlist compared register by register with release 1.2's routed netlist,
which the proof shows equal to the frozen RTL, differs at exactly the 25 changed registers
(``make equivalence-eco-selftest``, 4 s), and fails on release 1.2's netlist against
itself.

Only FRAMING_ERRORS is taken to saturation in simulation. SLOT_DROPS and TRUNCATIONS rise
once per region at most and the parity counters need 65,535 parity events, so no run
fills them, and no run takes REGIONS_IN or RECORDS_OUT past 0xFFFF. The proof of the
patched counters unit (``make prove-counters``, 111 s) covers all seven from any state of
the unit: each error counter equals a reference that stops at 0xFFFF and never falls
except at the core reset, each traffic counter equals its reference modulo 2^16, and the
snapshot equals the counts at its edge, for any increments up to 1, 3 and 8 a cycle. The
same proof on the unpatched unit ends in a counterexample in 3 s
(``make prove-counters-selftest``). Seven mutants of the patched unit (stop at 0xFFFE,
PARITY_OUTPUT wrapping, REGIONS_IN saturating, the count without the carry in flight,
saturation decided before the low part's carry, a snapshot taken again while acknowledged,
a clock gate that ignores the reset) each failed
the proof in 2 to 5 s. The proof does not cover the APB read path, where the events come
from, scan mode or the synchronizer of the snapshot request.

Release run
-----------

Release 1.3 is the layout of commit 36c22e4. One ``make signoff SIGNOFF_TOP_CORES=8``
ran from a fresh clone of that commit with ``build/`` a link to an empty folder and
nothing pulled in, from 23:56 to 01:23 (5,212 s). It built the tile and release 1.2's top
again, and each of their 14 stage DEFs (floorplan to final, both levels) is equal to the
release 1.2 run's, byte for byte (``cmp`` against the kept release 1.2 build). It then
built the patched sources, their synthesis, the ECO stage and release 1.3's views, whose
LEF and Liberty keep release 1.2's 669 LEF pins and 680 Liberty pins and buses.

.. code-block:: text

   SIGNOFF PASS pfl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfl_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pfl_top_eco: 31 passed; not applicable: antenna, faults, record
   equivalence: PASS pfl_top: build/pfl_top_eco/6_final.v equals the RTL (10 s)
   equivalence: PASS pfl_top: build/pfl_top_eco/6_final.v differs from build/pfl_top/6_final.v at the changed registers only (4 s)
   equivalence: OPEN pfl_top: expected differences at prdata\[([0-9]+)\], but the proof gave no answer (502 s); listed as pfl_top_eco_equivalence_unpatched in signoff/pending
   scan_shift: SCAN SHIFT PASS: pfl_tile, pfl_top
   XCHECK PASS
   flat_timing: FLAT TIMING PASS
   check_targets: TARGETS PASS

The own checks ran on the ECO top: both levels' and the ECO's equivalence proofs, scan
shift of the tile's 4 chains and the top's 17 in the ECO netlist, the four-state reset
simulation on the patched RTL, flat timing (func SS setup +18.1 ps between registers,
FF hold +8.1 ps) and the targets (SLVT 4.4% of 50,073 cells, SRAM skew 19.4 ps at SS
and 19.7 ps at FF, no gcell edge over capacity in the ECO's route).

``make signoff`` itself ended with an error, in ``make cell-power`` for the ECO top,
after every sign-off and own check above had passed. The cause was an operator error.
While the own checks ran, ``signoff run --release`` was started on the tile and then on
the ECO top without their own ``--out``, and stopped within seconds. Each run empties its
sign-off folder first, so ``build/signoff/pfl_tile`` and ``build/signoff/pfl_top_eco``
lost the reports of their passing runs. The verdicts stand in the run's log, and the
figures in ``runs/signoff.csv``, which ``--record`` wrote. ``signoff run
signoff/pfl_tile.toml -j 8`` was run again into the tile's folder (SIGNOFF PASS, 28
checks, the record check now passing against the new rows), and ``--only power`` into the
ECO's folder to restore the power table that ``make cell-power`` reads. That report read
the table while the power run was still writing it and failed. Run again afterwards, it
gave 17.91 mW for the top's own cells on the workload, as in release 1.2. The sign-off
figures of the ECO top below come from the ``--release`` run on the same build.

``signoff run --release`` on that build, each with its own ``--out``: ``pfl_tile`` SIGNOFF
PASS, 28 checks, 459 s. ``pfl_top_eco`` SIGNOFF PASS, 32 checks (the record check passing against the rows that ``--record``
wrote), 1,711 s. The --release run caught 28 of 30 mutants and 20 of 20 in control, with
the same two survivors as release 1.2's top, and no mutant fell in the saturation logic.

CI (``.ci/run`` from a clean checkout of 36c22e4 with an empty ``HOME``) passed in 1,167 s
(19.4 minutes), within its 30-minute aim, while the ``--release`` run of the ECO top ran
beside it. It ran the lock, design and bench of ``pfl_tile``, ``pfl_top`` and
``pfl_top_eco``, with mutants and coverage of ``pfl_tile`` and ``pfl_top_eco``, the
counters proof (88 s) and its must-fail run, the flow of both levels and the ECO stage
with their route checks, and the equivalence proofs of both levels and of the ECO top,
with their must-fail runs. CI of b69b85e, the commit of these records, passed in 997 s
(16.6 minutes) with nothing beside it.

Two earlier attempts at the release run were stopped: one from 0dd0c3d, once CI of 3c6c20d
had found that the tile's must-fail equivalence run stopped with no verdict (fixed in
62748df), and one from 62748df, whose top sign-off failed DRC and LVS with no
``build/pfl_top/6_final.gds``, because release 1.3's views no longer pull in release
1.2's top GDS (fixed in 36c22e4).

.. table:: Release 1.3 against release 1.2, from the two release runs (sign-off of the top)

   ==============================  ==================  ==================
   Figure                          Release 1.2         Release 1.3
   ==============================  ==================  ==================
   Setup at SS, func               +45.9 ps            +45.85 ps
   Hold at FF                      +8.1 ps             +8.08 ps
   Setup in shift at SS            +0.38 ns            +0.375 ns
   Port skew at SS, clk            16.2 ps             16.5 ps
   Cells, own                      49,949              50,073
   Power on the workload           122.2 mW            122.2 mW
   Drop, worst rail                1.71%               1.71%
   Mutants caught, all / control   28 / 20             28 / 20
   Line / branch coverage          99.8% / 97.8%       99.8% / 97.8%
   ==============================  ==================  ==================
