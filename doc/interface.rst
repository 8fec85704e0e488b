=========================
PFL Partition Interface
=========================

The PFL partition takes regions of element words on two 128-bit streams at its west
edge and sends region records on a 256-bit candidate stream at its east edge. Software
configures it and reads its counters through an APB3 port on the north edge, which runs
on its own clock. Inside the partition, each of the eight tiles reads its element
buffers, writes its output buffer and exchanges region and record handshakes with the
top. This document gives what is seen at every port of both levels, so that you can
verify each level from it. The word formats, the record and the algorithm are given in
*PFL Partition Specification*, sections "Data formats" and "Algorithm".

The document describes release 1.4.

Signals are active high unless the name ends in ``n``. A cycle is one period of the
port's clock, and "the edge ending cycle k" is the rising edge at which the values of
cycle k are sampled. Every functional output of both levels is driven by a flop, and
every input of the tile except ``clk``, ``scan_en``, ``test_mode`` and the scan data is
captured in a flop at the boundary.


Top-level ports
===============

.. table:: Ports of ``pfl_top``

   =================================  =======  ========  =====  =================  ========================================
   Port                               Dir      Width     Edge   Clock              Meaning
   =================================  =======  ========  =====  =================  ========================================
   ``clk``                            in       1         west                      Core clock, 680 ps
   ``rst_n``                          in       1         west   async              Core reset, active low
   ``trk_valid``                      in       1         west   ``clk``            A track beat is present
   ``trk_first``, ``trk_last``        in       1         west   ``clk``            First and last beat of a region's track
                                                                                   half
   ``trk_tag``                        in       8         west   ``clk``            Region tag, sampled on a valid beat with
                                                                                   ``trk_first``
   ``trk_data``                       in       128       west   ``clk``            Word 0 in [63:0], word 1 in [127:64]
   ``calo_*``                         in       1 to 128  west   ``clk``            The same five ports for the calo stream
   ``cand_valid``                     out      1         east   ``clk``            A candidate beat is present
   ``cand_first``, ``cand_last``      out      1         east   ``clk``            First and last beat of a region's record
   ``cand_error``                     out      1         east   ``clk``            The region has an error (see `Candidate
                                                                                   stream`_)
   ``cand_region``                    out      8         east   ``clk``            The region's tag, equal to header bits
                                                                                   [7:0]
   ``cand_data``                      out      256       east   ``clk``            Record words, word k of the beat in
                                                                                   [64k+63:64k]
   ``pclk``                           in       1         north                     APB clock, 10 ns, asynchronous to
                                                                                   ``clk``
   ``presetn``                        in       1         north  async              APB reset, active low
   ``psel``, ``penable``, ``pwrite``  in       1         north  ``pclk``           APB3 control
   ``paddr``                          in       12        north  ``pclk``           Byte address
   ``pwdata``, ``prdata``             in, out  32        north  ``pclk``           Write and read data
   ``pready``, ``pslverr``            out      1         north  ``pclk``           Transfer done, transfer failed
   ``scan_en``, ``test_mode``         in       1         south                     Scan shift enable, test mode
   ``scan_in``, ``scan_out``          in, out  17        south  ``clk``, ``pclk``  Scan chains 0 to 15 on ``clk``, chain 16
                                                                                   on ``pclk``
   =================================  =======  ========  =====  =================  ========================================

The outputs take these values during a reset of their domain and until their first
transfer. ``cand_valid``, ``cand_first``, ``cand_last`` and ``cand_error`` are 0, and
so are ``pready``, ``pslverr`` and ``prdata``. At a core reset the four candidate flags
are sampled 0 from the sixth ``clk`` edge after ``rst_n`` falls, or one edge later if
the ``rst_n`` synchronizer adds a cycle. A beat sampled before that can still leave, and
a record cut there ends without ``cand_last``.

``cand_first``, ``cand_last`` and ``cand_error`` are 0 whenever ``cand_valid`` is 0.
``cand_region`` and ``cand_data`` are meaningful only while ``cand_valid`` is 1.


Element streams
===============

Both streams are valid-only. They have no backpressure, and the partition takes every
valid beat that it is not told to discard. ``*_first``, ``*_last``, ``*_tag`` and
``*_data`` are sampled only on a cycle with ``*_valid`` high, and the tag only on a beat
with ``*_first``. Each beat passes two register stages at the west edge, and the feeders
judge it at the second edge after the one that samples it at the pins.

The normal region starts on both streams in the same cycle with equal tags and sends
at most ceil(N/2) track beats and 5 calo beats, where N is ``NUM_TRACKS``. A new region
may start 8 cycles after the previous start. The beats of one half need not be on
consecutive cycles.

.. table:: A region at 12 tracks, starting in cycle 0

   ======  ===========================  ============================
   Cycle   Track stream                 Calo stream
   ======  ===========================  ============================
   0       valid, first (tracks 0, 1)   valid, first (clusters 0, 1)
   1 to 3  valid (tracks 2 to 7)        valid (clusters 2 to 7)
   4       valid (tracks 8, 9)          valid, last (muons 0, 1)
   5       valid, last (tracks 10, 11)  idle
   8       valid, first (next region)   valid, first (next region)
   ======  ===========================  ============================

Framing rules
-------------

The feeders judge the registered beats of both streams together, once a cycle. Each
stream is in one of three states: idle, open (its half of a region has started and not
yet seen ``last``) or discarding. A region is open while either of its halves is open.
A ``first`` always ends discarding on its stream and is judged by the rules below. A
``last`` ends an open half or a discard on its stream, on the same beat as its ``first``
if both are set.

1. **Aligned start.** Both streams have a valid beat with ``first`` and the tags are
   equal. The region takes the next sequence number ``seq`` (8 bits, 0 after reset,
   wrapping). It goes to tile ``seq mod 8`` and element slot ``(seq div 8) mod 4``.
2. **Slot drop.** If that slot of that tile is still occupied, or the tile's
   rate-matching store still holds words of its previous region, both halves are
   discarded until their ``last`` and SLOT_DROPS counts one. ``seq`` is still used.
   Otherwise the region is accepted and REGIONS_IN counts one.
3. **Lone first or tag mismatch.** A ``first`` on one stream alone, or an aligned start
   with unequal tags, is a framing error. The stream or streams with ``first`` discard
   until their ``last``. No ``seq`` is used.
4. **New first while open.** If an aligned start or a lone ``first`` arrives while a
   region is open, the open region is dropped. Its slot is freed, and each of its halves
   that has not seen ``last`` discards until its ``last`` unless the same cycle brings a
   new ``first`` on that stream. The drop counts as one framing error. Rule 1 or 3 then
   applies to the new ``first``.
5. **Stray beat.** A valid beat without ``first`` on an idle stream is dropped and is a
   framing error.
6. **Track truncation.** Track word positions N and beyond that are non-null are
   discarded and the region is flagged truncated. Null words beyond N are dropped
   without a flag. The tile is given min(words received, N) track words.
7. **Calo truncation.** Calo word positions 10 and beyond are handled the same way. The
   tile is given min(words received, 10) calo words.
8. **Core reset.** While the core is in reset the feeders take nothing. After it ends
   both streams are idle, so the remaining beats of a region cut by the reset are stray
   beats, and the feeders begin at the next aligned start.

In one cycle FRAMING_ERRORS counts one if rule 3 applies, one if rule 4 drops an open
region, and one for each stream that carries a stray beat under rule 5. It therefore
rises by at most three in a cycle. Beats that a stream discards are never counted.

For truncation, a word on the track stream is non-null only if its type is 1, as
everywhere on that stream. A calo word beyond position 9 is non-null if its type is 2,
3 or 4. TRUNCATIONS counts one for each accepted region that ends with truncated words.
A region dropped under rule 4 is not counted there.

The core reset ends, as seen at the stream pins, a few cycles after ``rst_n`` rises,
because ``rst_n`` passes a two-stage synchronizer. A beat at the pins at the third
``clk`` edge after ``rst_n`` rises, or later, is always taken. A beat at an earlier edge
may or may not be taken. The synchronizer can add one cycle in silicon.

Handing regions to tiles
------------------------

Each word is written into the tile's element buffer with bit 63 recomputed to even
parity, at the address ``{slot, word}``, one word a cycle for each buffer. When both
halves are in the SRAMs, the top pulses ``region_valid`` to the tile with the slot, tag,
word counts and truncated flag. An accepted region that is dropped under rule 4 is
never handed, and its slot is freed at once.


Candidate stream
================

The drain sends at most one beat a cycle. Each beat carries four record words. Record
word 4b + k is in beat b at ``cand_data[64k+63:64k]``, and the unused words of a
record's last beat are zero. A record of R words takes ceil(R/4) beats (5, 7 and 7 beats
at 6, 12 and 14 tracks).

* ``cand_first`` is 1 on the beat that carries word 0 and ``cand_last`` on the beat that
  carries word R-1. ``cand_region`` carries the header tag on every beat of the region.
* Beats of one region leave in order, but they need not be on consecutive cycles, and
  beats of other regions may come between them. The order between regions follows the
  rules of `Order of beats`_.
* Every word is sent as it was read, including one with bad parity.

``cand_error`` is asserted on every beat of a region from the first beat in which a
word failed parity through the region's ``cand_last``. It is also asserted on every
beat of a region whose header has any of bits 22, 23 or 24 set. You must judge a region
at ``cand_last``. RECORDS_OUT counts one for each ``cand_last`` beat, and PARITY_OUTPUT
counts one for each word that failed parity.

Two regions with the same tag must not be on the stream at the same time, because the
consumer tells interleaved regions apart by ``cand_region``.

Order of beats
--------------

The drain has one reader for each tile's output buffer and a chain of four merge points,
one for each column of two tiles. Column c holds tile 2c above the spine and tile 2c+1
below it. The merge point of column 0 takes the beats of tiles 0 and 1. The merge point
of each further column takes the beats of its two tiles and the beats that the column to
its west passes on, which wait in a queue of two beats. Column 3 drives the output
registers. A record's completion time is the cycle of its tile's ``record_valid`` pulse,
and a record is older than another when it completed in an earlier cycle. Each beat
carries the completion time of its record.

.. table:: Reader of one output buffer, for a record whose ``record_valid`` is in cycle k

   ==============================  ===========================================================
   Event                           Cycle
   ==============================  ===========================================================
   Read of word 0 at the SRAM      k + 4, or 2 cycles after the read of the previous record's
                                   last word if that is later
   Read of each further word       1 cycle after the previous word, but the first word of a
                                   beat no earlier than 2 cycles after the beat two before it
                                   was taken
   Beat ready at its merge point   3 cycles after the read of its last word
   ==============================  ===========================================================

A reader reads its tile's records in the order they complete. It has two beat buffers,
so it holds at most two beats, and a ready beat waits in its buffer until its merge
point takes it. In every cycle, each merge point takes at most one beat by these rules.

.. table:: The beat a merge point takes

   ======================================  ======================================================
   Case                                    Beat taken
   ======================================  ======================================================
   Column 0                                Tile 1's beat if its record is older than tile 0's,
                                           else tile 0's beat, else tile 1's beat
   Columns 1 to 3, queue empty, or its     Tile 2c+1's beat if its record is older than tile
   head entered the queue at the edge      2c's, else tile 2c's beat, else tile 2c+1's beat, and
   that began this cycle                   the head only when neither tile has a beat ready
   Columns 1 to 3, the head has waited     The beat of the oldest record among the head and both
   at least one cycle                      tiles. Among records that completed in the same
                                           cycle, the head goes first, then tile 2c, then tile
                                           2c+1.
   Any column but 3, the next column's     None
   queue holds two beats at the start of
   the cycle
   ======================================  ======================================================

A beat taken at column c in cycle t is in the queue of column c+1 from cycle t+1, and a
beat taken at column 3 in cycle t is on the stream in cycle t+1. Column 3 takes a beat
in every cycle in which it has one. With the drain otherwise empty, beat b of a record
of column c is therefore on the stream in cycle k + 14 - c + 4b.

The order between regions therefore follows from the completion times alone. A record
completes a fixed number of cycles after the last element word of its region is written,
as long as its tile is idle when the region is handed to it. A region handed to a tile
that is still working on its previous region waits for it, and the wait depends on the
size of that previous region, so with regions of mixed sizes that reach a tile less than
a region interval (56 cycles at 14 tracks) apart, the order between regions is not fixed
by the stream inputs alone, although it still follows the rules above. A core reset
empties the drain.

The drain compares completion times as 10-bit counts, which orders records correctly
while they completed less than 512 cycles apart. The waits below keep every record in
the drain well within that.

.. table:: Waits on the stream while the traffic keeps the input contract

   =========================================================  =========
   Wait                                                       Bound
   =========================================================  =========
   From a record's ``record_valid`` to its first beat         44 cycles
   From one beat of a record to its next beat                 28 cycles
   =========================================================  =========

The bounds are derived for 6, 12 and 14 tracks in *PFL Partition Specification*,
section "Drain waits". Outside the contract, for example when regions arrive faster than
one every 8 cycles, the rules still hold but the waits can be longer.


APB port
========

The port is an APB3 slave with one wait state. ``prdata``, ``pready`` and ``pslverr``
are driven by flops. The address is a byte address, and only word-aligned addresses in
`Register map`_ are mapped.

.. table:: One transfer, in ``pclk`` cycles

   ========  =======================  ===========  ==========  ========================================
   Cycle     ``psel``                 ``penable``  ``pready``  What happens
   ========  =======================  ===========  ==========  ========================================
   Setup     1                        0            0           ``paddr``, ``pwrite`` and ``pwdata`` are
                                                               valid
   Access 1  1                        1            0           Wait state. A write takes effect at the
                                                               edge that ends this cycle, which also
                                                               raises ``pready``.
   Access 2  1                        1            1           ``prdata`` and ``pslverr`` are valid
   Next      0, or 1 for a new setup  0            0           Back-to-back transfers are allowed
   ========  =======================  ===========  ==========  ========================================

``pslverr`` is asserted on the access cycle with ``pready`` for any of these, and the
transfer then changes nothing and returns ``prdata`` = 0.

* The address is unmapped.
* A write goes to a read-only register.
* A CONTROL write sets APPLY while an apply is busy, or SNAPSHOT while a snapshot is
  busy. A CONTROL write that fails does neither action, even if only one was busy.
* An INJECT write sets any bit while an injection is busy.
* A read of 0x040 to 0x058 happens while a snapshot or an apply is busy, the core is in
  reset or the core uses the reset configuration (STATUS bits 3, 0, 4 or 1).

While the APB domain is in reset, ``pready`` stays low and no transfer completes.
``presetn`` passes a two-stage synchronizer. For a transfer that is under way when the
reset ends, access 1 is the cycle that ends at the third ``pclk`` edge after ``presetn``
rises, so ``pready`` is sampled 1 at the fourth edge, or one later if the synchronizer
adds a cycle.


Register map
============

Bits that a register does not define read as 0 and are ignored on writes.

=======  ==============  ==============  ===========  ==========================================
Address  Name            Access          Reset        Meaning
=======  ==============  ==============  ===========  ==========================================
0x000    THR_EM          RW [20:0]       400 (0x190)  Shadow of the EM cluster link threshold
0x004    THR_HAD         RW [20:0]       900 (0x384)  Shadow of the hadronic cluster link
                                                      threshold
0x008    THR_MU          RW [20:0]       400 (0x190)  Shadow of the muon link threshold
0x00C    THR_NEUTRAL     RW [13:0]       8            Shadow of the neutral threshold
0x010    CONTROL         write 1 to act               Bit 0 APPLY, bit 1 SNAPSHOT. Reads 0.
0x014    STATUS          RO                           See below
0x018    INJECT          write 1 to act               Bit 0 track buffers, bit 1 calo buffers,
                                                      bit 2 output buffers. Reads 0.
0x01C    PARAMS          RO                           [3:0] ``NUM_TRACKS``, [8:4] record words
                                                      (0x19C at 12 tracks)
0x040    REGIONS_IN      RO              0            Regions accepted at an aligned start.
                                                      Wraps.
0x044    RECORDS_OUT     RO              0            Regions sent on the candidate stream.
                                                      Wraps.
0x048    FRAMING_ERRORS  RO              0            Framing errors. Saturates at 0xFFFF.
0x04C    SLOT_DROPS      RO              0            Regions dropped for an occupied slot.
                                                      Saturates at 0xFFFF.
0x050    TRUNCATIONS     RO              0            Accepted regions with truncated words.
                                                      Saturates at 0xFFFF.
0x054    PARITY_ELEMENT  RO              0            Regions in which a tile read an element
                                                      word with bad parity. Saturates at
                                                      0xFFFF.
0x058    PARITY_OUTPUT   RO              0            Output buffer words that failed parity at
                                                      the drain. Saturates at 0xFFFF.
=======  ==============  ==============  ===========  ==========================================

The shadow registers, the applied copy and the APB side of every handshake are reset
by ``presetn``. A write to a shadow register changes only the shadow. The core sees it
after the next APPLY.

**APPLY** copies the four shadow registers into the applied copy and starts the apply
handshake. **SNAPSHOT** starts the snapshot handshake. **INJECT** starts one injection
handshake for each bit set, and each injection inverts bit 63 of one word of its class
(see `Clock-domain handshakes`_).

.. table:: STATUS

   ===  ===================  =============================================================
   Bit  Name                 Meaning
   ===  ===================  =============================================================
   0    apply busy           An apply, by software or automatic, is in flight
   1    reset configuration  The core's reset-configuration flag, synchronized
   2    generation           The core's generation bit, synchronized
   3    snapshot busy        A snapshot is in flight
   4    core in reset        The core's synchronized reset, synchronized again to ``pclk``
   5    inject busy          An injection of any class is in flight
   ===  ===================  =============================================================

A busy bit reads 1 in every transfer that starts after the write that began its
handshake completes, and it stays 1 until the handshake has fully ended. Bits 1, 2 and 4
follow the core two or three ``pclk`` cycles late.

The seven counters are 16 bits wide and live in the core domain. They are cleared by the
core reset only. A read returns the snapshot register in bits [15:0] and zero above. A
counter may rise by more than one in a cycle: PARITY_ELEMENT and PARITY_OUTPUT by up to
eight and FRAMING_ERRORS by up to three.

The snapshot registers keep their values through a core reset. The apply that restores
the configuration after it clears them (`Clock-domain handshakes`_), so after a core
reset every counter reads 0 until the next SNAPSHOT.

The traffic counters REGIONS_IN and RECORDS_OUT wrap from 0xFFFF to 0. At the full
region rate of 72 regions every 450 ns they wrap every 0.41 ms, and at the streams' peak
of one region every eight cycles every 0.36 ms. A rate taken from the difference of two
snapshots is therefore right only if the snapshots are less than 0.36 ms apart.

The five error counters (FRAMING_ERRORS, SLOT_DROPS, TRUNCATIONS, PARITY_ELEMENT and
PARITY_OUTPUT) saturate at 0xFFFF, so that a large count never reads as a small one.

* Until it reaches 0xFFFF, an error counter counts every event.
* An increment that would take it past 0xFFFF leaves it at 0xFFFF. This includes an
  increment of several events in one cycle.
* An error counter at 0xFFFF stays there until a core reset clears it.
* Between two core resets, the value that a snapshot copies never exceeds 0xFFFF and is
  never lower than the value of the previous snapshot. This holds for every pattern of
  increments, including increments in consecutive cycles.


Clock-domain handshakes
=======================

Apply, snapshot and each injection class use a four-phase level handshake. ``req`` is a
``pclk`` flop and ``ack`` a ``clk`` flop, and each passes a two-stage synchronizer
(``pfl_sync``) into the other domain, where it is called ``req_sync`` or ``ack_sync``.

.. table:: The apply handshake

   ====  ========  =============================================================================
   Step  Domain    Event
   ====  ========  =============================================================================
   1     ``pclk``  At the edge that ends access 1 of the APPLY write, the applied copy is
                   loaded and ``req`` rises.
   2     ``clk``   Two or three edges later ``req_sync`` is 1.
   3     ``clk``   At the first edge with ``req_sync`` = 1 and ``ack`` = 0, the core loads the
                   applied copy into its configuration, toggles the generation bit, clears
                   ``cfg_lost`` and sets ``ack``.
   4     ``pclk``  Two or three edges later ``ack_sync`` is 1, and ``req`` falls.
   5     ``clk``   Two or three edges later ``req_sync`` is 0, and ``ack`` falls.
   6     ``pclk``  Two or three edges later ``ack_sync`` is 0, and the handshake has ended.
   ====  ========  =============================================================================

While ``clk`` runs, the handshake takes about six ``pclk`` cycles. The applied copy is
held from step 1 until the next APPLY, so it is stable when the core loads it in step 3,
within three ``clk`` cycles of ``req`` rising and long before the next ``pclk`` edge.
At each tile's ``cfg_*`` inputs all thresholds, the generation bit and the reset flag
change in the same cycle.

**Automatic re-apply.** ``cfg_lost`` is set by the core reset and cleared only in
step 3. It is synchronized to ``pclk``. Whenever it reads 1 there and no apply is in
flight, the APB block starts the apply handshake at step 1 with the applied copy
unchanged. STATUS bit 0 shows this apply like any other. An apply whose step 3 finds
``cfg_lost`` set, automatic or not, also clears the snapshot registers in that step.

**Snapshot.** The same steps, where the core in step 3 copies all seven counters into
their snapshot registers at one edge. The snapshot registers change only in that step
and in step 3 of an apply that finds ``cfg_lost`` set. A copy and a clear at the same
edge give the copy. The APB block refuses counter reads from step 1 of either handshake
until it has ended, so a read never returns a register that is changing.

**Injection.** The same steps for each class, where the core in step 3 arms the class
and then inverts bit 63 of one word of that class, chosen as follows.

* **Track and calo.** The feeders invert word 0 of the next beat of that class that they
  write into a tile's rate-matching store after it is armed. A beat that no store keeps,
  such as a stray beat or one past the truncation limit, is passed over. Words of an
  earlier region that are still in a store reach their buffer after that, without a
  flip.
* **Output.** The core passes a token round the tiles, from tile 0 to tile 7 and back to
  tile 0, one tile a cycle, starting at tile 0. The first word that a tile writes while
  the token is at it is inverted, and the token then stops. With the tiles idle at
  arming, the flip therefore lands on one of the first eight words of the next record,
  depending on the token's phase.

``ack`` is set two cycles after the flip, or three for the output class. An injection
therefore stays busy until a word of its class is flipped, which needs traffic.


Tile ports
==========

.. table:: Ports of ``pfl_tile``, all on ``clk``

   ================================  =======  =====  ======  ========================================
   Port                              Dir      Width  Reset   Meaning
   ================================  =======  =====  ======  ========================================
   ``clk``                           in       1              Core clock
   ``rst_n``                         in       1              Synchronous reset, active low, already
                                                             synchronized by the top
   ``scan_en``, ``test_mode``        in       1              Scan shift enable, test mode
   ``scan_in``, ``scan_out``         in, out  4      0       Scan chains (``scan_out`` is 0 in the
                                                             RTL, the flow stitches the chains)
   ``region_valid``                  in       1              One-cycle pulse: a region is ready
   ``region_slot``                   in       2              Its element slot
   ``region_tag``                    in       8              Its tag
   ``region_trk_words``              in       4              Track words written, 0 to N
   ``region_calo_words``             in       4              Calo words written, 0 to 10
   ``region_truncated``              in       1              The feeder truncated words of this
                                                             region
   ``region_release``                out      1      0       One-cycle pulse: the slot may be reused
   ``region_release_slot``           out      2      0       The released slot
   ``trk_rd_en``, ``trk_rd_addr``    out      1, 7   0, any  Track buffer read
   ``trk_rd_data``                   in       64             Track buffer read data
   ``calo_rd_en``, ``calo_rd_addr``  out      1, 7   0, any  Calo buffer read
   ``calo_rd_data``                  in       64             Calo buffer read data
   ``out_wr_en``, ``out_wr_addr``    out      1, 7   0, any  Output buffer write at ``{record_slot,
                                                             word}``
   ``out_wr_data``                   out      64     any     Output buffer write data
   ``record_valid``                  out      1      0       One-cycle pulse: a record is complete
   ``record_slot``                   out      2      0       Its record slot, in the order 0, 1, 2,
                                                             3, 0 and so on
   ``record_words``                  out      5      R       Record length R, a constant of the build
   ``record_release``                in       1              One-cycle pulse: the oldest outstanding
                                                             record slot is free
   ``cfg_thr_em``, ``cfg_thr_had``   in       21             EM and hadronic link thresholds
   ``cfg_thr_mu``                    in       21             Muon link threshold
   ``cfg_thr_neutral``               in       14             Neutral threshold
   ``cfg_generation``                in       1              Configuration generation bit
   ``cfg_reset_values``              in       1              The core runs with the reset
                                                             configuration
   ``event_parity_error``            out      1      0       One-cycle pulse, once for each region
                                                             with a word that failed parity
   ================================  =======  =====  ======  ========================================

Inputs without a reset value are ignored during the tile's reset. Address and data
outputs marked "any" are meaningful only while their enable is 1.

Element buffer reads
--------------------

Each element buffer and the output buffer is a ``pfl_sram_128x64`` wrapper around the
``fakeregfile_128x64`` macro, with the write mask tied to all ones and both macro clocks
on ``clk``. The address is ``{slot[1:0], word[4:0]}``.

.. table:: A read of word w from slot s

   =====  ======================================================================================
   Cycle  Event
   =====  ======================================================================================
   k      The tile drives ``trk_rd_en`` = 1 and ``trk_rd_addr`` = {s, w} from its boundary
          flops. The top passes them straight to the SRAM, which samples them at the edge ending
          cycle k.
   k+1    ``trk_rd_data`` holds word w, and the tile's input flop captures it at the edge ending
          cycle k+1. Without a read, the SRAM output holds its last value.
   =====  ======================================================================================

A write presented in cycle k is stored at the edge ending cycle k. A read of the same
word sampled at that edge returns the old data.

The tile reads words 0 to ``region_trk_words`` - 1 of the track buffer and words 0 to
``region_calo_words`` - 1 of the calo buffer of the slot it was handed, one a cycle from
each buffer in parallel. It reads nothing else. Each read word that fails even parity is
loaded as a null element and sets the header bit of its buffer. ``event_parity_error``
pulses once for a region with one or more such words, before that region's
``record_valid``.

Region handshake
----------------

``region_valid`` is a one-cycle pulse, and ``region_slot``, ``region_tag``, both counts
and ``region_truncated`` are valid in the same cycle. The tile queues handed regions
and loads them in the order handed. The top never has more than four regions of a tile
handed and not released, because each tile has four slots, so the queue cannot
overflow. A tile must accept ``region_valid`` in the first cycle after its reset ends.

The tile samples all ``cfg_*`` inputs in the cycle it starts loading a region and uses
those values for that region. ``region_release`` pulses with ``region_release_slot``
after the SRAM has sampled the last read of that slot. The feeder treats the slot as
occupied up to and including the release cycle and may write it from the next cycle.

Record handshake
----------------

The tile writes a record only into a free record slot. It writes the record's words in
order, from word 0 to word R-1, one a cycle in consecutive cycles. All four slots are
free after reset. ``record_valid`` pulses with ``record_slot`` no earlier than the cycle
after the record's last ``out_wr_en``. The slot is then outstanding until a
``record_release`` pulse frees it. Each ``record_release`` frees the oldest outstanding
slot, and the top pulses it only after the drain's last read of that slot has been
sampled by the SRAM. The tile may write the slot again from the cycle after it captures
the pulse. When no slot is free, the record writer waits and nothing is lost.

The tile's latency, from the first element word at its input flop to the last record
word on ``out_wr``, is at most 88 cycles at every size up to 14 tracks. With regions
always ready, it starts a region at most every 64 cycles.


Scan and test ports
===================

In the RTL, top scan chain 2t enters tile t at ``scan_in[0]``. Tile ``scan_out[0]``
feeds tile ``scan_in[1]``, and tile ``scan_out[1]`` drives top ``scan_out[2t]``. Chain
2t+1 runs the same way through tile chains 2 and 3. Top ``scan_out[16]`` is 0. The flow
later puts a segment of the top's own flops ahead of each ``scan_out``, and builds chain
16 from the ``pclk`` flops.

``scan_en`` and ``test_mode`` go straight to the scan and clock-gate pins without a
register. In mode ``shift`` both are 1 and both clocks run at 10 ns. In ``func`` both
are 0.


Where requests meet
===================

=====================================================  =========================================
Case                                                   Outcome
=====================================================  =========================================
Feeder write and tile read on one element buffer word  Cannot happen. The feeder writes only
                                                       free slots, the top hands a region only
                                                       after its last write, and the tile reads
                                                       only handed slots until it releases them.
                                                       If it happened, the read would return the
                                                       old word.
Tile write and drain read on one output buffer word    Cannot happen. The tile writes only free
                                                       record slots, and the drain reads only
                                                       slots announced by ``record_valid`` until
                                                       it releases them.
Region start as its slot is released                   The slot is free for a region that the
                                                       feeder judges after it has received
                                                       ``region_release``. A region judged in
                                                       the same cycle finds the slot occupied
                                                       and is a slot drop. This needs a region
                                                       rate far above the input contract's.
Apply during traffic                                   Each region uses the configuration
                                                       present at its tiles' ``cfg_*`` inputs
                                                       when its load starts, old or new in full,
                                                       and its header names it by the generation
                                                       bit and reset flag.
Counter read during increments                         Safe. A read returns the snapshot
                                                       registers, which change only while the
                                                       APB block refuses counter reads, in step
                                                       3 of a snapshot or of the apply that
                                                       restores the configuration after a core
                                                       reset. The snapshot copies all counters at one ``clk`` edge,
                                                       so they agree with each other. The copy
                                                       is taken at the third or fourth ``clk``
                                                       edge after the ``pclk`` edge that ends
                                                       access 1 of the SNAPSHOT write. It holds
                                                       every region, framing error, slot drop
                                                       and truncation whose beat was sampled at
                                                       the stream pins six or more ``clk`` edges
                                                       before the copy. For a truncation this is
                                                       the region's last beat. It holds every
                                                       ``cand_last`` and every failing output
                                                       word whose beat was sampled at the
                                                       candidate pins three or more edges before
                                                       the copy. It also holds the element
                                                       parity error of every region whose first
                                                       candidate beat has left.
APB access during a core reset                         Shadow registers, STATUS and PARAMS work
                                                       as usual. A counter read fails with
                                                       ``pslverr`` until the automatic re-apply
                                                       has completed. APPLY, SNAPSHOT and INJECT
                                                       are accepted unless busy, and their
                                                       handshakes complete after the core reset
                                                       ends.
Counter read as a core reset begins                    A read within the first three ``pclk``
                                                       cycles of a core reset can still complete
                                                       without ``pslverr`` before STATUS shows
                                                       the reset. It returns the snapshot from
                                                       before the reset, which the core reset
                                                       leaves as it is.
Counter read during an apply                           ``pslverr``, because the apply that
                                                       follows a core reset clears the snapshot
                                                       registers in its step 3.
APPLY while an apply is busy                           ``pslverr``, and neither the applied copy
                                                       nor the core changes. This includes the
                                                       automatic re-apply after a core reset.
Core reset during an apply                             The core returns to the reset
                                                       configuration and sets ``cfg_lost``. As
                                                       ``req`` is still high, the core loads the
                                                       applied copy again once the reset ends,
                                                       and clears the snapshot registers then.
                                                       An extra apply of the same values may
                                                       follow.
Injection pending at a core reset                      The core arms the class again when the
                                                       reset ends, unless it had already set
                                                       ``ack``. If the reset came after the flip
                                                       but before the handshake ended, a second
                                                       word of that class can be flipped.
APB reset during an apply                              The APB side returns to idle. Apply busy
                                                       stays 1 until ``ack_sync`` falls, so an
                                                       APPLY just after the reset may fail with
                                                       ``pslverr``. An APPLY, SNAPSHOT or INJECT
                                                       whose access 1 ended one ``clk`` cycle or
                                                       more before ``presetn`` fell reaches the
                                                       core, although it completes after the
                                                       fall. One whose access 1 ends two or more
                                                       ``clk`` cycles after ``presetn`` falls is
                                                       ignored, because the core holds its
                                                       request synchronizers clear from then. In
                                                       between, either can happen.
APB reset with an injection or snapshot pending        An injection whose class the core had
                                                       armed may still flip one word, and a
                                                       snapshot that reached the core has been
                                                       taken. Neither changes the counters.
Two records complete in one cycle at the drain         Both are sent and their beats interleave.
                                                       At each merge point the beat from the
                                                       west goes first, then tile 2c, then tile
                                                       2c+1 (`Order of beats`_).
Several counter events in one cycle                    All are counted. The counters add the
                                                       number of events, and an error counter
                                                       stops at 0xFFFF.
=====================================================  =========================================
