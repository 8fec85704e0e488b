=====================
PFL Design Review
=====================

The plan of the PFL partition was reviewed before any design work, by working concrete
cases through it: area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Only faults that could
be shown with a failing case were kept. Findings R1 to R13 come from that review, and S1
to S5 from a second reading of the plan. F1 comes from the top's sign-off runs and was
fixed after the RTL freeze. Each fix is now part of *PFL Partition
Specification* and *PFL Partition Interface*, and no target was relaxed for any of them.

The tile testbench and the top testbench are named by their runs (``+test=NAME``).
The status gives the outcome of the last run of each test on the design as committed.
The bench runs, the coverage and the mutants passed in the whole sign-off runs of both
levels in the clean ``make signoff`` run of release 1.1, commit 606f9c4, which also ran
the scan shift on its routed netlists and the four-state reset check on its RTL (run
record *Release 1.1 clean make signoff run*). R7 passed there (IR drop 1.87% at the
top, 0.264% in the tile). R8 is open because the top's global route still leaves 1 gcell
edge over the adjusted capacity, by one track, in that run (26 in release 1.0, 64 before;
run record *Global-route overflow of pfl_top*), although the floorplan check, the early
sign-off and detailed routing pass. R11 rests on the placed counts in the run record
*Trial placement and the choice of NUM_TRACKS*. F1 passed in the top's whole sign-off of
that run, whose slack check passed with the stream pins landing straight in registers
(run record *Input registers at the stream pins*).

===  ========================================  ========  ====================================  ==============================  =======
ID   Failing case                              Severity  Fix, or reason for none               Covered by                      Status
===  ========================================  ========  ====================================  ==============================  =======
R1   A slot is reused by a region with fewer   serious   The feeder passes both word counts    Tile bench slot_reuse, top      passed
     tracks (12 tracks, then 3 in the same               with the region. The tile loads       bench workload
     slot). Words 4 to 11 still hold the old             positions beyond the counts as null
     tracks and come out as ghost candidates.            and never reads them.
     After reset, unwritten words fail parity
     at random.
R2   With one-beat track regions the track     serious   Input contract of aligned starts at   Top bench short_regions and     passed
     stream runs ahead of the five-beat calo             most once every 8 cycles. An          workload, with zero drops
     stream, the slots fill, one half of a               occupied slot drops both halves and
     region is dropped and all later regions             counts the drop.
     are mispaired.
R3   A core reset that ends between the two    serious   The feeders start only on an aligned  Top bench core_reset, released  passed
     streams' first beats restarts the                   start. A lone first is a framing      at each of 8 offsets
     feeders on different regions, and every             error that drops both halves.
     later region is mispaired without a
     flag.
R4   A register on scan_en at the tile         serious   scan_en, test_mode and the scan data  Scan shift simulation through   passed
     boundary lags the shift by a cycle, or              are buffered straight to their pins.  every chain of both levels
     sits in a chain and drops scan_en during
     shift.
R5   A clock-gated group never takes its       serious   Every group with reset values ORs     Four-state simulation of each   passed
     synchronous reset while its enable is               its reset into its gate enable.       reset alone, top bench
     low. A threshold written before a                                                         registers and apb_reset, tile
     presetn pulse survives it, and the                                                        bench reset
     injection register stays unknown after
     power-up.
R6   After a core reset, regions run with the  serious   The APB block re-applies by itself,   Top bench core_reset            passed
     reset thresholds and nothing marks them,            and records processed before it
     because a software re-apply takes                   completes carry header bit 26.
     hundreds of cycles.
R7   The first IR split (1.0% tile, 2.0% top)  serious   Split of 0.5% tile and 2.5% top,      signoff run --only layout at    passed 
     cannot hold the SRAM row. 72 mW in the              bumps at 40 µm pitch or less, with    both levels
     spine gives about 2.4% at a 50 µm bump              the bump pads as the sources.
     pitch, while a tile uses about 0.2%.
R8   The SRAM's 210 signal pins are on a long  serious   Mirrored SRAM pairs (R0 and MY) face  scripts/check_floorplan.py,     open
     edge. Six SRAMs side by side in a 105 µm            a shared 18 µm channel, one pair      signoff run --early on the
     column leave 9 µm channels, too narrow              each for track, calo and output       placed top, zero
     for stores, hold buffers and tap rows.              buffers.                              global-routing overflow
R9   The record could be written before the    serious   The record writer waits for both the  Tile bench chain, make          passed
     eighth label round. At 6 tracks                     labels and the subtraction. The       bench-sizes (6, 13 and 14
     subtraction ends at cycle 37 and the                schedule is given at 6, 12 and 14     tracks)
     labels at 41, so in the chain                       tracks.
     T0-C0-T1-C1-T2-C2-T3-C3 cluster C3 would
     keep label 1.
R10  The throughput figure could not pass      serious   event_cycles is measured at the       Top bench workload (FIGURE      passed
     honestly, because 450 ns is 661.76                  contract's rate (576 cycles an        event_cycles)
     cycles and a bench paced at the event               event) with no drops, against 661.
     rate reads 661 or 662. The drain's load             The drain is sized for 0.875 beat a
     was understated.                                    cycle.
R11  Sizing from the synthesized count is      minor     NUM_TRACKS is chosen from the trial   Placed cell counts of both      done
     biased, since the mission counts placed             placement's cell count.               levels in the runs table
     cells, and hold and SRAM-input buffers
     add about 20,000.
R12  At an odd NUM_TRACKS a full region        minor     Only non-null words beyond            make bench-sizes at 13 tracks,  passed
     carries one pad word, which a word-count            NUM_TRACKS are truncated.             top bench framing
     limit would flag as truncated.
R13  An apply during traffic does not take     minor     Each apply toggles a generation bit,  Top bench apply                 passed
     effect at a region boundary, because                which the tile samples with the
     tiles start regions out of order when               thresholds and writes into the
     sizes differ.                                       header.
S1   A core reset in mid-event restarts the    serious   The upstream tag is sampled with      Top bench core_reset and        passed
     internal region count at 0, so every                first and sent as cand_region. The    framing
     later region carries a wrong region                 internal count only picks tiles and
     number for good. A framing error can do             slots.
     the same.
S2   A lost last is not an error. The          serious   A new first while a region is open    Top bench framing (lost last)   passed
     region's slot is never released, the                drops that region, counts it and
     tile's slots fill, and from then on one             frees its slot. The tile is told the
     region in eight is dropped until a                  slot of each region.
     reset.
S3   A core reset during a threshold update    serious   The APB block keeps an applied copy,  Top bench core_reset            passed
     applies a half-written shadow set (new              loaded only on APPLY, and a core      (half-written shadow set)
     EM, old hadronic and muon thresholds),              reset restores the core from it.
     and its records look valid.
S4   A core reset shorter than a pclk period   serious   The core's reset-configuration flag   Top bench short_core_reset      passed
     is not seen by the APB block, so the                is a level that only a completed
     thresholds are never restored.                      apply clears. It is synchronized to
                                                         pclk and starts the re-apply.
S5   A parity error found late in a record     serious   cand_error is held from the failing   Top bench parity                passed
     (word 20 of 25) is flagged after the                beat through cand_last, and set on
     header and earlier beats have left                  every beat when the header has error
     clean, and a consumer that samples                  flags. The consumer judges at
     cand_error at cand_last misses it.                  cand_last.
F1   The top's worst functional path in its    minor     Every stream pin goes straight into   top sign-off slack, clean run   passed
     sign-off runs on the layout of 01dbb84              a register, the payload behind a      of 6b86625; synthesis of
     runs from trk_data through 7 levels of              clock gate enabled by the valid pin.  9174bdc
     the chunk parity trees into                         The chunk parity is computed from
     u_input.trk_chunk_parity_q, at +7.0 ps              the registered words a cycle later
     against the 270 ps input budget (run                (9174bdc).
     record *Whole sign-off of pfl_top*).
===  ========================================  ========  ====================================  ==============================  =======


Counter saturation ECO (release 1.3)
====================================

Release 1.3 makes the five error counters saturate at 0xFFFF (*PFL Partition
Interface*, section "Register map"). It is built as an ECO on the routed top of release
1.2. The sources of release 1.2 stay frozen, so that the build of release 1.2 is
unchanged, and the change is kept as patches to the counters unit, the reference model,
the vector generator and the top bench, which the build applies to a copy of the
sources. Findings E1 to E6 are the results of the review of the ECO's plan.

The status of each row comes from the release run of release 1.3 (commit 36c22e4, run
record *Counter saturation ECO*, section "Release run") and from CI.

===  ========================================  ========  ====================================  ==============================  =======
ID   Failing case                              Severity  Fix, or reason for none               Covered by                      Status
===  ========================================  ========  ====================================  ==============================  =======
E1   A saturation fault in four of the five    serious   A formal proof of the patched         make prove-counters and make    passed
     error counters cannot be caught in                  counters unit: every error counter    prove-counters-selftest in CI,
     simulation. PARITY_OUTPUT counts only               equals a saturating reference, never  mutant record of the ECO
     injected words, one for each injection              exceeds 0xFFFF and never falls        configuration
     handshake of about 118 core cycles, so              except at the core reset, and every
     65,536 take about 7.7 million cycles.               traffic counter equals the reference
     PARITY_ELEMENT and TRUNCATIONS count at             modulo 2^16, for any increments up
     most once a region, so 65,536 take about            to the largest each counter can
     524,000 cycles. A bench of the counters             receive, carries in flight included.
     unit alone cannot stand in, because the             The same proof on the unpatched unit
     sign-off accepts an extra bench only                must fail. Mutants that survive in
     with the level's own top, and places                the saturation logic are listed with
     mutants only in the design under the top            the proof that covers them, not
     bench. A mutant that makes PARITY_OUTPUT            counted as caught.
     wrap again survives.
E2   A check that every existing run treats    serious   The top bench's expected counts       Counters proof (E1), top bench  passed
     the error counters as saturating cannot             follow the saturating rule, and no    saturation
     fail, because no existing run takes a               coverage of saturation is claimed
     counter near 0xFFFF.                                from the existing runs. A top run
                                                         that drives FRAMING_ERRORS past
                                                         0xFFFF through the streams is added
                                                         if all runs together stay under
                                                         40 s, else the proof covers it.
E3   CI cannot stay within 30 minutes with     serious   CI runs the mutants and coverage on   CI time in the run record of    passed
     the ECO top's mutants and coverage                  the ECO configuration in place of     the release run
     beside those of the release 1.2 top,                the frozen release 1.2 top's, keeps
     since both repeat the same top runs. The            that top's lock, design and bench
     top's mutants alone took 18 to 30                   checks, and reports its time.
     minutes.
E4   Bounds on nets rerouted, cells added and  serious   cells_moved = 0 is fixed in advance.  Goals of the ECO configuration  passed
     cells removed that are set from                     The other bounds are set from a       in the release run
     synthesis alone fail. The router moves              trial ECO run before the release
     neighbouring nets and clock trunks, and             run, each with its reason written
     the routed cones carry repair and hold              beside it.
     buffers that synthesis never saw. A goal
     past its bound fails the ECO's sign-off.
E5   A frozen start given as the released      minor     The frozen start is the final top     Frozen check of the ECO         passed
     top's database may not be readable by               DEF of release 1.2.                   configuration
     the sign-off's own tools, while the
     released top already reaches the
     sign-off as a DEF.
E6   Keeping the traffic counters wrapping so  minor     The traffic counters are unchanged    *PFL Partition Interface*,      done
     that software can take their differences            and outside the ECO. The interface    section "Register map"
     fails at a 2 ms poll, where 320,000                 states that they wrap every 0.41 ms
     regions read as 57,856.                             at the full region rate, so a rate
                                                         needs two snapshots closer together
                                                         than that.
===  ========================================  ========  ====================================  ==============================  =======
