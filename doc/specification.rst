===========================
PFL Partition Specification
===========================

The particle-flow linker (PFL) partition of the trigger correlator ASIC links the
tracks, calorimeter clusters and muons of each detector region and turns them into
particle candidates. Eighteen correlator chips time-multiplex the trigger. Each chip
takes one event every 450 ns as 72 detector regions, and this partition links
all of them.

Two 128-bit input streams bring the elements of a region. The track stream carries
tracks, and the calo stream carries clusters and muons. Feeders write each region into
the element buffers of one of eight linking tiles. The tile tests each track against
each calorimeter element, groups linked elements into blocks, subtracts each track's
pT from the clusters it is linked to, and writes a fixed-length record of candidates,
links and block labels into its output buffer. A drain reads the eight output buffers
and sends the records on a 256-bit candidate stream to the pileup-weighting stage. An
APB3 port on its own clock holds the link thresholds, the counters and the test
controls.

Both levels are to be signed off on the ASAP7 PDK at 680 ps (1.47 GHz) at the slow
corner (SS, 0.63 V, 100 C). The ports, registers and handshakes are specified in the
companion document *PFL Partition Interface*. The measured figures are kept with the
implementation (see `Implementation figures`_).


Levels and units
================

The partition is built in two levels. ``pfl_tile`` is a hardened, logic-only linking
tile that is placed eight times. ``pfl_top`` holds the eight tiles and everything
around them, including all 24 SRAM macros.

.. table:: Units of ``pfl_top``

   ================================  ===========================================================
   Unit                              Function
   ================================  ===========================================================
   Input registers                   Register both element streams at the west edge in two
                                     stages. The pins land in port registers, and the second
                                     stage adds the parity of each 16-bit chunk of the words.
   Feeders                           Frame the regions of both streams with one joint state
                                     machine, assign each region to a tile and an element slot,
                                     write even parity into each word and write the words
                                     through a rate-matching store of each tile into its element
                                     buffers.
   Element buffers                   16 SRAMs, one track buffer and one calo buffer for each
                                     tile, each with four region slots of 32 words.
   Tiles                             Eight instances of ``pfl_tile``.
   Output buffers                    8 SRAMs, one for each tile, each with four record slots of
                                     32 words.
   Drain                             Read all eight output buffers at once, check parity and
                                     send four words a beat on the candidate stream.
   APB block and core configuration  Hold the threshold registers and their applied copy on
                                     ``pclk``, and the configuration copy, the counters and their
                                     snapshots on ``clk``, joined by level handshakes.
   Reset and clock support           Synchronize both resets, pipeline the core reset to the
                                     tiles, and wrap the clock gates, synchronizers and SRAMs.
   ================================  ===========================================================

.. table:: Units of ``pfl_tile``

   ==============  =============================================================================
   Unit            Function
   ==============  =============================================================================
   Region control  Queue up to four handed regions, sample the configuration at each region's
                   load, release element slots and account for record slots.
   Loader          Read a region's words from both buffers in parallel, check parity, apply the
                   type rules and fill the element registers.
   Link lanes      One lane for each track. One calorimeter element is broadcast to all lanes a
                   cycle, and each lane tests the squared distance against the pair's threshold.
   Label network   One label register and one minimum tree for each element. A round is a
                   two-cycle loop.
   Sorter          Rank the tracks by pT from pairwise comparisons while the lanes run.
   Subtractor      Take each track's pT from its linked clusters, one track every two cycles in
                   rank order.
   Record writer   Copy the results into its own record registers and write the record into the
                   output buffer, one word a cycle.
   ==============  =============================================================================

Physical quantities use these units throughout. A pT count is 0.25 GeV. Eta and phi
are region-local signed counts, and the link thresholds are squared counts. All cycle
counts are ``clk`` cycles of 680 ps unless ``pclk`` is named.


Sizes
=====

The sizing parameter is ``NUM_TRACKS``, the number of tracks per region. The other
sizes follow from it.

======================================  =========================  ================================
Quantity                                Value                      Note
======================================  =========================  ================================
``NUM_TRACKS``                          14 (planned 12)            Legal range 6 to 14
Clusters per region (``NUM_CLUSTERS``)  8                          Fixed
Muons per region (``NUM_MUONS``)        2                          Fixed
Calorimeter elements (``NUM_CALO``)     10                         Clusters and muons
Elements per region (``NUM_ELEMENTS``)  ``NUM_TRACKS`` + 10        At most 24, so a label is 5 bits
Tiles, element slots, record slots      8, 4, 4                    Fixed
Cells per tile                          about 35,000 at 12 tracks  Estimate
Cells of the top's own logic            about 30,000               Estimate
======================================  =========================  ================================

``NUM_TRACKS`` is set in the sizing package ``pfl_pkg`` from the macro
``PFL_NUM_TRACKS``, whose default is 14. A build at another size defines the macro, and
no module takes a parameter override at instantiation.

You choose ``NUM_TRACKS`` from the trial placement, not from the first synthesis. The
mission's size of about 310,000 cells counts cells as placed, and scan, hold buffers
and repair buffers add about 20,000 cells to the synthesized count. Set ``NUM_TRACKS``
within 6 to 14 so that eight tiles and the top come nearest 310,000 placed cells. No
logic is added or removed to reach a size. At 6 tracks the total drops by about a
third, and the chip still handles 72 regions an event, because upstream truncates the
tracks. Each level must stay within about 110,000 synthesized cells, the most that one
sign-off run fits for ASAP7 on the build machine.

The trial placement gave 26,951 cells for a tile at 12 tracks, 28,406 at 13 and 30,133
at 14, and 55,245 for the top's own logic. Eight tiles and the top then hold 270,853,
282,493 and 296,309 placed cells, before the clock trees and hold repair, so
``NUM_TRACKS`` is 14. The runs are recorded in the run records (*Trial placement and the
choice of NUM_TRACKS*).

.. table:: Record sizes at three track counts

   =======================================  ========  =========  =========
   Item                                     6 tracks  12 tracks  14 tracks
   =======================================  ========  =========  =========
   Elements                                 16        22         24
   Link matrix bits (10 per track)          60        120        140
   Link words, ceil(10N/63)                 1         2          3
   Label words, ceil((N+10)/12)             2         2          2
   Record words (``record_words``)          18        25         28
   Candidate beats, ceil(R/4)               5         7          7
   Track beats of a full region, ceil(N/2)  3         6          7
   =======================================  ========  =========  =========


Data formats
============

Element word
------------

An element word is 64 bits. Bit 63 is ignored at the input. The feeder recomputes it
before the SRAM write, so that each word in an element buffer has even parity (the
XOR of bits 63 to 0 is 0).

=======  ============================================================================
Bits     Field
=======  ============================================================================
[13:0]   pT, unsigned, 0.25 GeV a count
[23:14]  eta, signed 10-bit two's complement, region-local
[33:24]  phi, signed 10-bit two's complement, region-local
[36:34]  type: 0 null, 1 track, 2 EM cluster, 3 hadronic cluster, 4 muon, 5 to 7 null
[40:37]  quality
[62:41]  reserved, stored as received
[63]     even parity
=======  ============================================================================

The type must suit the element's position, or the element is null. On the track
stream only type 1 is a track. On the calo stream, positions 0 to 7 (clusters) are
non-null only for type 2 or 3, and positions 8 and 9 (muons) only for type 4. A null
element takes no part at all. It never links, is not counted in the header, and keeps
its own label.

Element ``i`` of a region is numbered as follows: tracks are 0 to N-1, clusters are N
to N+7 and the two muons are N+8 and N+9 (N stands for ``NUM_TRACKS`` here and below).

Input beats and regions
-----------------------

Each stream carries two element words a beat, word 0 in bits [63:0] and word 1 in
bits [127:64]. A region is the beats of a stream from one with ``first`` to one with
``last``, and both flags may be on one beat. The region's 8-bit tag (``trk_tag`` and
``calo_tag``) is set upstream, usually to the detector region's index, and is sampled on
the beat with ``first``. The tag travels through the partition to ``cand_region``.

Tracks arrive in index order, two to a beat, and a null word pads an odd count. The
calo stream carries clusters 0 to 7 and then muons 0 and 1 at fixed positions in five
beats, with null words for empty positions.

Candidate word
--------------

=======  ==================================================================
Bits     Field
=======  ==================================================================
[13:0]   pT
[23:14]  eta of the source element
[33:24]  phi of the source element
[36:34]  type: 0 null, 1 charged hadron, 2 muon, 3 photon, 4 neutral hadron
[41:37]  block label (the source element's final label)
[46:42]  source element index (track t, or N + c for cluster c)
[50:47]  quality of the source element
[62:51]  zero
[63]     even parity
=======  ==================================================================

A null candidate word is all zeros, which also has even parity.

Region record
-------------

The tile writes one record for each region it is handed, and all records have the
same length ``record_words`` for a given N. Each word carries even parity in bit 63.

====================  ==========================================================================
Words                 Content
====================  ==========================================================================
0                     Header (below)
1 to N                Charged candidates in sorted order, with null words after the last track
N+1 to N+8            Neutral candidates in cluster order, null where the cluster is null or its
                      residual is not above the neutral threshold
next ceil(10N/63)     Link matrix. The pair of track t and calorimeter element c (0 to 7
                      clusters, 8 and 9 muons) is bit b = 10t + c, found in link word b/63 at
                      bit b mod 63. Unused bits are zero.
next ceil((N+10)/12)  Labels. Element i is in label word i/12 at bits [5(i mod 12)+4 : 5(i mod
                      12)]. Unused bits are zero.
====================  ==========================================================================

.. table:: Header word

   =======  =====================================================
   Bits     Field
   =======  =====================================================
   [7:0]    tag
   [11:8]   non-null tracks
   [15:12]  non-null clusters
   [17:16]  non-null muons
   [21:18]  neutral candidates
   [22]     a track-buffer word of this region failed parity
   [23]     a calo-buffer word of this region failed parity
   [24]     the feeder truncated words of this region
   [25]     configuration generation bit
   [26]     the region was processed with the reset configuration
   [62:27]  zero
   [63]     even parity
   =======  =====================================================

.. table:: Word positions of the record

   ==================  ========  =========  =========
   Part                6 tracks  12 tracks  14 tracks
   ==================  ========  =========  =========
   Header              0         0          0
   Charged candidates  1 to 6    1 to 12    1 to 14
   Neutral candidates  7 to 14   13 to 20   15 to 22
   Link matrix         15        21, 22     23 to 25
   Labels              16, 17    23, 24     26, 27
   Length              18        25         28
   ==================  ========  =========  =========

On the candidate stream, record word 4b + k travels in beat b at bits [64k+63:64k].
The unused words of the last beat are zero.


Algorithm
=========

The arithmetic is integer and bit-exact. The Python reference model in ``model/``
implements exactly these steps and is the only source of expected values for the
testbenches.

1. **Link.** A track t and a non-null calorimeter element c of type EM, hadronic or
   muon are tested. dEta = eta_t - eta_c and dPhi = phi_t - phi_c are 11-bit signed
   values, and dist = dEta² + dPhi² is a 21-bit unsigned value (at most
   2 x 1023² = 2,093,058). The pair is linked when dist is at most the threshold for
   c's type (EM, hadronic or muon). Null elements never link, and only track and
   calorimeter pairs are tested.
2. **Label.** Element i starts with label i. In each round, each element
   takes the minimum of its label and the labels of all elements
   linked to it, all taken from the previous round. Exactly eight rounds are run,
   whether or not the labels have settled.
3. **Sort.** Non-null tracks are ordered by pT, highest first. On a tie the lower
   index comes first.
4. **Subtract.** Each cluster c (0 to 7) starts with a residual equal to its pT, or 0
   if it is null. For each track in sorted order, the remainder starts at the track's
   pT. For c = 0 to 7 in order, if the track is linked to cluster c, take = min(remainder,
   residual[c]), and both the residual and the remainder are reduced by take. Muons take
   no part.
5. **Emit.** Each non-null track gives a charged candidate with the track's pT. It is a
   muon candidate if it is linked to either muon, and a charged hadron otherwise. Each
   non-null cluster whose residual is above the neutral threshold gives a neutral
   candidate with the residual as its pT, a photon for an EM cluster and a neutral
   hadron for a hadronic one.

Note that eight rounds settle a block only if no element is more than eight links from
the block's lowest-indexed element. The chain T0-C0-T1-C1-T2-C2-T3-C3 needs seven, so
C3 ends with label 0, and a longer chain keeps a higher label at its far end.


Operation
=========

Region flow
-----------

An internal 8-bit sequence number, which is 0 after reset and wraps, is given to each
region that opens. Region ``seq`` goes to tile ``seq mod 8`` and element slot
``(seq div 8) mod 4``. Each stream's beat brings two words, and an SRAM write port takes
one word a cycle, so each tile has a rate-matching store for each stream. The store
drives the SRAM's write port from registers, so a word is written one cycle after it
leaves the store. When both halves of a region are in the SRAMs, the top hands the
region to its tile with its slot, tag, word counts and truncated flag. The last word
is written on the edge that raises ``region_valid``, two edges before the tile's first
read can reach the SRAM.

The tile queues up to four handed regions and loads them in the order handed. It reads
track words 0 to count-1 and calo words 0 to count-1, one a cycle from each buffer in
parallel, and checks the parity of each word read. Positions beyond the counts are
loaded as null words and are never read, so no stale word of an earlier region in the
same slot can be used. The tile samples the configuration, its generation bit and the
reset flag at the start of the load, and releases the element slot once all words are
read. The feeder may then reuse the slot.

The tile links, labels, sorts and subtracts, and then its record writer copies the
results into its record registers and writes the record into the next free record slot,
one word a cycle. Record slots are used in the order 0, 1, 2, 3, 0 and so on. The next
region may load as soon as the record writer has taken the results.

The drain reads all eight output buffers at once, one word a cycle from each. It packs
four words into a beat, checks the parity of each word, and sends at most one beat a
cycle. Each beat carries the cycle in which its record completed. The beats meet in a
chain of merge points, one for each column, from the west column to the east column,
and a beat moves one column east a cycle. At each merge point the beat of the record
that completed first goes on, and on a tie the beat from the west goes first, then the
tile above the spine, then the tile below it. A beat that has just reached a merge
point from the west waits one cycle before it is compared, and it goes on at once only
when neither tile of that column has a beat. Beats of one region stay in order, but
beats of different regions interleave. The drain releases a record slot to its tile
after reading the record's last word. The exact rules, the cycles and the bounds on the
waits are given in *PFL Partition Interface*, section "Candidate stream".

Input contract
--------------

The partition relies on two rules at its input. The top testbench checks them. The
design does not, but it counts the framing errors and slot drops that follow when they
are broken.

* A region starts on both streams in the same cycle, with the same tag. The k-th region
  on one stream is then the same detector region as the k-th on the other.
* Regions start at most once every 8 cycles, with at most ceil(N/2) track beats and 5
  calo beats each.

The second rule is the rate of eight tiles at one region every 64 cycles. An event of
72 regions then takes 576 cycles, against the 661.76 cycles of 450 ns. The streams
have no backpressure, and the partition never stalls them.

Tags are not made unique by the partition. The consumer tells interleaved regions apart
by ``cand_region``, so two regions that are on the candidate stream at the same time
must have different tags. One event's tags 0 to 71 meet this.

Configuration
-------------

The link thresholds (EM, hadronic and muon, 21 bits each) and the neutral threshold
(14 bits) are written over APB into shadow registers. Writing APPLY copies the shadow
registers into the APB block's applied copy and sends that copy to the core in one
handshake. The core loads it in one cycle, toggles its generation bit and clears its
reset-configuration flag. The register map and the handshake are given in
*PFL Partition Interface*, sections "Register map" and "Clock-domain handshakes".

Tiles start regions out of region order when region sizes differ, so an apply during
traffic does not take effect at a region boundary. Instead, each tile samples the
thresholds with the generation bit and the reset flag at the start of each region's
load and writes both bits into the record's header. You can then check each record
against the reference model with the configuration that it names. The generation bit
tells apart two consecutive configurations only. If you apply twice within the time a
region spends between its load and its last beat, a record can name a configuration
that is no longer the latest one of that bit value.

The reset configuration is the thresholds' reset values (EM 400, hadronic 900, muon
400, neutral 8) with generation 0 and the reset flag set.


Error handling
==============

Each error is detected, flagged where a record exists and counted. The counters are
16 bits wide, and you read them over APB through a snapshot. The exact counting rules
are given in *PFL Partition Interface*, sections "Framing rules" and "Register map".

Software polls the counters every few milliseconds, and a wrapped error counter can
read as a handful of errors after 65,536 of them. From release 1.3 the five error
counters therefore saturate at 0xFFFF. The traffic counters REGIONS_IN and RECORDS_OUT
keep wrapping, and their wrap period limits how far apart the two snapshots of a rate
may be (*PFL Partition Interface*, section "Register map"). Release 1.2 wraps all seven
counters.

Each counter registers the carry out of its low four bits, and the count that a snapshot
copies adds a carry that is still in flight. An error counter must therefore decide
saturation on that count, so that increments in consecutive cycles cannot carry it past
0xFFFF while a carry is on its way.

Release 1.3 changes the counters unit of the top alone. It is built as an ECO on the
routed top of release 1.2, with the tile, the SRAMs, the ports and every other unit of
release 1.2.

Framing errors
--------------

The feeders follow one joint state machine for both streams. These cases are framing
errors.

* **Lone first.** A ``first`` on one stream alone is an error. That stream discards until
  its ``last``, and no sequence number is used.
* **Tag mismatch.** An aligned start with unequal tags is an error. Both streams
  discard until their ``last``, and no sequence number is used.
* **Lost last.** If an aligned start or a lone ``first`` arrives while a region is
  open (either half has not seen its ``last``), the open region is dropped on both
  streams, its slot is freed and it is counted as one error. The new ``first`` is then
  judged as usual. One lost ``last`` costs one region and does not block a tile,
  because the tile is handed the slot of each region it must load and does not wait
  for a dropped one.
* **Stray beat.** A valid beat that belongs to no region, outside any discard, is
  dropped and counted.

Because the tag comes from upstream, a framing error or a core reset does not shift the
region numbers of later regions.

Truncation and slot drops
-------------------------

Track words at positions N and beyond that are non-null are truncated. They are
discarded, the region is flagged in header bit 24 and it is counted once. Null words
beyond N are dropped silently, so the pad word of a full region at an odd N is not
flagged. Calo words beyond position 9 are treated the same way. The tile is given
min(words received, N) track words and min(words received, 10) calo words.

A region whose element slot is still occupied in its tile, or whose tile's rate-matching
store has not yet emptied, is a slot drop. Both halves
are discarded until their ``last`` and the drop is counted once. Its sequence number is
still used, so the following regions keep their tiles and slots. Slot drops do not
occur in traffic that meets the input contract.

Parity
------

Each SRAM word in the design carries even parity in bit 63 and is checked whenever it
is read.

* A tile that reads an element word with bad parity loads that element as null and sets
  the header bit of its buffer (22 for tracks, 23 for calo). It pulses its event output
  once for the region, which counts as one element parity error.
* The drain checks each word that it reads from an output buffer and forwards the word
  as read. Each failing word is counted as one output parity error.

You can test both paths with error injection. A write to the INJECT register flips the
parity bit of one word of a class of buffer (track, calo or output). The rules that
pick the word are given in *PFL Partition Interface*, section "Clock-domain
handshakes". Note that a flipped word in a region that is later dropped is not read and
has no effect.

The cand_error flag
-------------------

``cand_error`` is asserted on every beat of a region from the first beat in which a
word failed parity through ``cand_last``. It is also asserted on every beat of a region
whose header has any of bits 22 to 24 set. The consumer must judge a region at
``cand_last``, where ``cand_error`` covers all errors of the region. A parity error
found late in a record (word 20 of 25, say) is therefore not missed by a consumer that
samples the flag with ``cand_last``.


Clocks, resets and modes
========================

Clocks
------

========  ========  ======================================================  ==============
Clock     Port      Mode ``func``                                           Mode ``shift``
========  ========  ======================================================  ==============
``clk``   ``clk``   680 ps, setup uncertainty 20 ps, hold uncertainty 8 ps  10 ns
``pclk``  ``pclk``  10 ns, asynchronous to ``clk``                          10 ns
========  ========  ======================================================  ==============

The tile has only ``clk``. Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold
at both the slow and the fast corner. Each signal that crosses between the two clocks
passes a two-stage synchronizer (``pfl_sync``) or is held data qualified by one.

Clock gating is used throughout. Every register group with its own enable (link
lanes, label registers, element registers, record registers, feeder stores, drain
assembly registers and APB registers) is placed behind a clock-gate wrapper
(``pfl_clock_gate``) around the kit's ICGx1 cell, whose SE pin is driven by
``scan_en``. A group that has reset values ORs its active reset into the gate enable,
because otherwise its gated clock would not tick during reset.

At the top, the clock tree balances the tiles' clock pins by the insertion delay of
the tile's timing view, so that the tiles' port registers arrive with the top's own
registers. The SRAMs' clock pins are taken off the tree while it is built and each is
then given a buffer of its own, hung on the leaf net nearest it or on one of the three
nets above that leaf, and sized and placed to arrive at the mean of the top's
registers, shifted by its own tile's clock-pin lead or lag on the tiles' mean and led
by 16 ps, since a tile's port registers arrive that much ahead of the top's own
registers once routed. An SRAM is so clocked with the tile that reads and writes it
(at most 30 ps apart).

The top's tree is built of LVT buffers, which leak a tenth of what SLVT ones do. The
tile's tree is built of SLVT buffers: with LVT ones it needed more buffers, took more
power on the workload and launched the tile's ports later, which the top's SRAM write
paths could not take.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low.
Every register that needs a reset takes it synchronously, because the kit's scan flops
have no asynchronous reset. Data registers that are always written before they are read
have none.

Each reset pin passes a two-stage synchronizer (``pfl_reset_sync``) on its own clock,
so that clock must run while the pin is low. A ``rst_n`` pulse must last at least two
``clk`` periods (1.36 ns) to be seen. A ``presetn`` pulse must last at least three ``pclk``
periods (30 ns), because the core also sees ``presetn`` through a synchronizer of its own
and holds its request synchronizers clear while it is low: the APB block's request flops
must have taken their reset before the core sees the pulse end. This also keeps the core
from acting on the unknown request flops of an APB block that has not yet been reset
after power-up. The core reset
then reaches each tile through two pipeline stages in the top and the tile's
boundary flop. A tile must accept a region in the first cycle after its reset ends.

No port accepts a transfer while the logic behind it is in reset. While the core is in
reset the feeders accept nothing, and after it ends they begin at the next aligned
start. While the APB domain is in reset ``pready`` stays low.

**Core reset alone.** A reset of ``rst_n`` alone clears all region state, the sequence
number, the counters and the core's copy of the configuration, which returns to the
reset configuration. The snapshot registers keep their values until the apply that
restores the configuration clears them. The reset also sets the core's
reset-configuration flag (``cfg_lost``). The flag is a level that only a completed apply
clears, and it is synchronized to ``pclk``, so even a reset much shorter than a ``pclk``
period is seen by the APB block. While the flag is set and no apply is in flight, the
APB block raises an apply of its applied copy by itself. The core therefore returns to
the last configuration that software applied, not to a half-written set of shadow
registers. Until that apply completes, each record carries header bit 26 and STATUS
shows the flag. Counter reads are refused with ``pslverr`` while the core is in reset or
uses the reset configuration, and while any apply is in flight. A counter read as the
reset begins therefore returns the snapshot from before it, and one after the apply
returns 0. An extra apply may follow a core reset. It loads the same
values and only toggles the generation bit once more.

**APB reset alone.** A reset of ``presetn`` alone returns the shadow registers, the
applied copy and the APB side of each handshake to their reset values. The core keeps
running with the configuration that was last applied. Until software writes APPLY
again, the applied copy holds the reset values, so a later core reset would bring the
core back to them.

**Power-up.** After both resets the core runs with the reset configuration and its flag
set, so the APB block applies the applied copy (holding the reset values) as soon as
both domains are out of reset. The core then shows generation 1 and a cleared flag
without any software action.

Modes and test
--------------

The partition has two modes. In ``func`` (the main mode) ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1 and both clocks run at 100 MHz. In test
mode each synchronized reset is taken straight from its pin, and all clock gates are
open while ``scan_en`` is high.

The design uses full scan. The tile has four chains on ``clk``. The top has 17 chains:
16 on ``clk`` and one on ``pclk``. Top chains 2t and 2t+1 each start at a scan entry
register of the top, pass through two of tile t's four chains and then through a
segment of the top's own flops, and chain 16 holds the APB domain's flops. The RTL
registers ``scan_in[2t]`` and ``scan_in[2t+1]`` on ``clk`` ahead of tile t, because the
top's scan input budget and the tile's each take half the cycle, which leaves nothing
for a wire from a top port straight into a tile. The RTL carries the scan ports with ``scan_out`` tied to
0, and the flow swaps in scan flops and stitches the chains by location after the first
global placement. Once the clock tree is built, each chain of both levels is stitched again
so that the flops on one leaf of the tree follow each other, which leaves clock skew, and
hold buffers, only on the hops between leaves. The chain keeps its flops and visits them
leaf by leaf, each time going on to the nearest flop, since every scan net also carries
its flop's functional output and its length costs power. No chain ends on the first stage of a synchronizer. The kit's scan
flop has only an inverting output, so a chain inverts the shifted data once per
flop unless the flow corrects it, and the scan shift simulation takes the chain's
polarity from the stitched netlist.

``scan_en`` and ``test_mode`` are not registered at a boundary. They are buffered
straight to the scan and clock-gate pins, because a register on them would lag the
shift by a cycle.


Floorplan
=========

Tile
----

The tile is a 3:2 rectangle (width to height) at 64% starting utilization. The
utilization is held high for die cost. All signal ports are on the lower long edge,
which faces the spine in the top. Along that edge the ports are ordered by data flow:
the track buffer read ports, the calo buffer read ports, then the output buffer write
ports with the record handshake. The region handshake and configuration ports are placed
near the units that use them, and ``clk`` and the scan ports near the middle.

The loader and the record writer sit along the port edge. The link lanes form a row of
columns above them. The label network is placed in the middle of the tile, because
each label reaches the minimum trees of all elements it can link to. The tile routes
signals on M1 to M6, and its power pins are its M6 straps.

Top
---

A horizontal spine runs from west to east across the middle of the die and holds the
feeders, the SRAMs, the drain and the APB block. Four tiles sit above it unmirrored
(R0) with their port edge facing down. Four sit below it mirrored about the x axis (MX)
with their port edge facing up. The channels between neighbouring tiles are at most
10 µm wide.

The 24 SRAMs (8.36 x 33.6 µm, all signal pins on one 33.6 µm edge on M4, M1 to M4
obstructed) stand in one row along the spine, six under each column of two tiles. They
are placed in mirrored pairs (R0 and MY) whose pin edges face one shared channel of
about 18 µm, which is wide enough for tap rows. In each column the pair of track buffers
(for the tile above and the tile below) shares one channel, the calo buffers the next,
and the output buffers the third. The channels hold the SRAMs' wires and the buffers
on them. Logic bands above and below the SRAM row hold the feeders, the readers, the
drain and the APB block. The placer keeps each unit beside its widest bus: a feeder
beside the stream bus it reads, and a reader beside the drain stage it writes beats
into, so the SRAM buses of some columns cross the middle of the spine (run record
*Global-route overflow of pfl_top*). The spine is sized for 45% logic density and
is 73.44 µm high, which makes the die 438.912 x 218.160 µm.

The element streams enter at the west edge and run east in the logic bands and on M6
over the SRAMs, because M6 is the only horizontal signal layer that the SRAM
obstruction leaves free. The drain's beats move east through one register stage a
column to the output registers at the east edge. The APB block sits at the centre of
the spine, and its pins come down from the north edge through the middle channel. The
scan and test pins are on the south edge, and ``clk`` and ``rst_n`` on the west edge
at the spine.

.. table:: Pin sides of ``pfl_top``

   =====  =====================================================
   Edge   Ports
   =====  =====================================================
   West   ``clk``, ``rst_n``, ``trk_*``, ``calo_*``
   East   ``cand_*``
   North  ``pclk``, ``presetn`` and the APB ports
   South  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   =====  =====================================================

Layers and power grid
---------------------

============  ==============  =========================================================
Level         Signal routing  Power
============  ==============  =========================================================
``pfl_tile``  M1 to M6        Rails on M1, straps up to M6, M6 straps as the power pins
``pfl_top``   M1 to M7        Mesh on M8 and M9 only, fed from a bump array on M9
============  ==============  =========================================================

The top's mesh is fed from bumps on M9 at a pitch of 40 µm or less. The bump pads,
rather than the straps, are named as the sources for the IR-drop analysis.


Power and IR drop
=================

Static IR drop is at most 3% of the supply on each rail, and the drops of the two
levels add. The limit is therefore shared out: at most 0.5% inside the tile and 2.5% at
the top. At 0.63 V that is 3.2 mV for the tile and 15.8 mV for the top.

The SRAMs are counted at 3 mW each for the IR analysis, which is 72 mW for all 24. They
stand in one row in the spine, the densest part of the die, so the bumps over the spine
set the top's drop. A grid fed at a bump pitch of 50 µm gives an estimated 2.4% over the
spine, which leaves too little margin, so a pitch of 40 µm or less is used. The drop
inside a tile is estimated at about 0.2%. The power of the tiles and of the top's logic
is taken from the top testbench's workload run.

The top's cell rails (M1 and M2) are fed from M5 straps at a pitch of 5.4 µm, and the
grid generator drops a via stack from each strap to every rail of its net. Each stack
lands on M4, where it takes one of the five or six horizontal M4 tracks of a 0.57 µm
gcell, and a strap column that holds the stacks of both nets takes two per gcell row.
In the logic bands beside the SRAM row every bus along the spine crosses every strap
column, so the band rails keep their stacks only in every fourth strap column (21.6 µm
apart), VDD and VSS two columns apart, so that a column gives up one track per gcell
row. The spacing follows from the drop. Between two feeds a rail drops as the square of
their distance. Fed from every column the top's worst drop was 1.20%, and from every
fourth column 1.63%. Taking the whole rise as the rails' own part, that part is at most
about 2.9 mV at 21.6 µm, and would be about 6.5 mV at 32.4 µm, which leaves too little of
the 15.8 mV. The rail pieces in the SRAM channels are short and carry the SRAM clock
buffers, so they keep every stack.

The gcell edges that the global route leaves over capacity stand in the strap columns that
keep their stacks. After the global route the flow therefore moves the stacks under each
such edge one strap column aside, away from the edge, where the rail piece is long and the
next column holds the net's strap and no stack on that rail, and routes again, for a few
rounds, keeping the round with the fewest edges. A moved rail is fed from 27 µm and
16.2 µm away instead of 21.6 µm on both sides, which raises its own part of the drop by
at most a factor of (27 / 21.6)², about 1.6. Taking such stacks out instead would feed
the rail from 43.2 µm apart, four times the rail's part.


Timing budgets
==============

.. table:: Port budgets of ``pfl_top`` in mode ``func``

   =======================================  ===================  ===================================
   Ports                                    Budget outside       Reason
   =======================================  ===================  ===================================
   ``trk_*``, ``calo_*``                    input delay 270 ps   The link receive block is adjacent.
   ``cand_*``                               output delay 310 ps  The consumer is across the die.
   APB ports                                5 ns in and out      Half the ``pclk`` period.
   Scan ports, and every port in ``shift``  50% of the period    Scan shift runs at 100 MHz.
   =======================================  ===================  ===================================

Port delays count from the mean clock arrival at the registers. Each port drives or is
captured by a register, except that the APB inputs need no boundary register within
their 5 ns budget. The stream inputs leave 680 - 270 - 20 = 390 ps from the pin to the
west input registers, and the candidate outputs leave 680 - 310 - 20 = 350 ps from the
east output registers to the pin.

No logic is placed between a stream pin and its register. The only other load on a pin
is the clock gate of its stream's payload registers, whose enable is the ``*_valid`` pin
itself. The chunk parity that the feeders need is computed from the registered words in
the next stage, which costs one cycle.

A tile reads its element buffers without a top register in the path. The address goes
from a tile boundary flop through the tile port and the spine wire to the SRAM pin in
one cycle, where the SRAM needs 50 ps of setup (55 ps with the 10% derate on its
typical-only view). The data leaves the SRAM 218 ps after its clock edge at the typical
view, 240 ps with the derate, and goes through the spine wire and the tile port to a
tile boundary flop in the next cycle. That leaves 680 - 20 - 240 = 420 ps for the wire,
the tile's input path and the flop's setup. The tile's port budgets that follow from
this split are its own limits and are written in the tile's sign-off configuration.

Each crossing between ``clk`` and ``pclk`` is bounded by a maximum delay, with no hold
check, short enough that held data arrives before its qualifier leaves the two-stage
synchronizer. Nothing inside one clock domain gets a multicycle or false path without a
proof or a testbench assertion, and every timing exception has a written reason.

All timing uses 5% on-chip variation derates on cells and nets, early and late, and 10%
on the SRAMs, which have a typical view only. Figures that rest on the SRAM's timing are
therefore estimates. SLVT cells are at most 28% of the cells of each level, and LVT is
the base flavour.


Derived sizes and margins
=========================

Tile outline
------------

At 35,000 cells and an assumed mean cell area of 0.11 µm², the tile's cells take about
3,850 µm². The mean is an estimate for a mix of small gates (a NAND2 is 0.087 µm²) and
scan flops (0.36 µm² each). At 64% utilization the core needs about
6,000 µm². A 3:2 rectangle of that area is about 95 x 63 µm. The outline is recomputed
from the first synthesis's cell area.

The port edge carries about 340 signal pins (three 72-bit SRAM interfaces, 79
configuration bits, the region and record handshakes and the scan ports) on 95 µm, one
every 0.28 µm. That is about one in six tracks of M5 alone.

Top outline
-----------

Each column holds three SRAM pairs of 2 x 8.36 + 18 = 34.7 µm each. Twelve pairs with
about 2 µm between the backs of neighbouring pairs make the SRAM row about 439 µm long,
which sets the die width at about 440 µm. The tile rows need 4 x 95 + 3 x 10 = 410 µm
and are centred in it.

The height is two tile rows of about 63 µm and a spine of about 74 µm, which holds the
33.6 µm SRAM row and a logic band of about 20 µm on each side, so the die is about 440 x
200 µm. The bands are sized by wiring rather than by cells. The top's 30,000 cells of
logic take about 3,300 µm², an eighth of the spine's free area, while each tile bus
(about 340 signals) crosses a band and the drain's beat pipeline (about 270 bits) runs
along one. The band width is an estimate that the trial placement's global-routing
overflow confirms or corrects.

Tile schedule
-------------

The planned schedule counts cycles from the first element word at the tile's input
flop. Load ends when the last word is in the element registers. The link step takes ten
broadcasts through a three-stage lane. Eight label rounds take 16 cycles. Subtraction
takes two cycles a track and runs beside the label rounds. The record writer starts
after both are done, and writes one word a cycle.

.. table:: Planned tile schedule (estimate)

   ==========================  ========  =========  =========
   Step                        6 tracks  12 tracks  14 tracks
   ==========================  ========  =========  =========
   Load (last word in)         0 to 10   0 to 12    0 to 14
   Link                        11 to 24  13 to 26   15 to 28
   Label rounds                25 to 41  27 to 43   29 to 45
   Subtraction                 25 to 37  27 to 51   29 to 57
   Record write starts         42        52         58
   Record words                18        25         28
   Last record word            60        77         86
   Latency margin to 88        28        11         2
   Region interval (estimate)  44        54         60
   ==========================  ========  =========  =========

The record writer must wait for the eighth label round even when subtraction ends
first, as it does at 6 tracks. Otherwise a seven-hop chain would leave a wrong label.

The latency limit is 88 cycles, and at 14 tracks the margin is two cycles. The region
interval must be at most 64 cycles. The element registers are busy from two cycles
before the first word arrives (the read address flop and the SRAM cycle) until the
record writer takes the results, at most 60 cycles. The record writer has its own
registers and needs at most 29 cycles a record, so it does not limit the interval.

Stream bandwidths
-----------------

.. table:: Bandwidth at the input contract's rate (one region every 8 cycles)

   ===============================  ========  =========  =========
   Stream                           6 tracks  12 tracks  14 tracks
   ===============================  ========  =========  =========
   Track stream, beats a cycle      0.375     0.75       0.875
   Calo stream, beats a cycle       0.625     0.625      0.625
   Candidate stream, beats a cycle  0.625     0.875      0.875
   ===============================  ========  =========  =========

At 12 tracks an event is 72 records of 7 beats, 504 beats. At the contract's rate these
leave in 576 cycles, 0.875 beat a cycle. At the event rate of 661.76 cycles the load is
0.76 beat a cycle. One output buffer gives one word a cycle, so one region fills at
most a quarter of the stream's beats. That is why the drain reads all eight buffers at
once, which offers up to two beats a cycle.

The testbench figure ``event_cycles`` is the steady-state number of cycles between the
completions of consecutive 72-region events, with input at the contract's rate and no
drops. It is expected near 576 and must be at most 661, the whole cycles in 450 ns.

A stream beat brings two words, and the element buffer takes one a cycle, so the
rate-matching store of a tile holds a backlog of up to ceil(W/2) words for a region
of W words. That is at most 7 track words at 14 tracks and 5 calo words. A tile
receives at most one region every 64 cycles, and its store empties within 14 cycles, so
a store of four beats a stream does not overflow.

A region holds its element slot from its first write until the tile has read it, and
each tile receives one region every 64 cycles at most. With a region interval of at
most 64 cycles no more than two slots of a tile are in use at once, which leaves two
slots of margin for uneven region sizes.

Drain waits
-----------

A record reaches the stream after a fixed pipeline and a wait behind other records. The
pipeline follows from the drain's registers. For a record whose ``record_valid`` is in
cycle k, the reader registers the pulse, starts the record in the next cycle and issues
word 0 in cycle k+3. Each word then passes the address register, the SRAM and the
landing register, so the fourth word of the first beat lands in cycle k+9 and the beat
is ready in cycle k+10. Each merge point east of the tile's own column adds a cycle, and
so do the output registers. With the drain otherwise empty, the first beat is on the
stream 14 cycles after ``record_valid`` in column 0 and 11 cycles after it in column 3,
and a reader makes a beat every 4 cycles.

The wait comes from the schedule. Under the input contract a region starts every 8
cycles or later and goes to the tiles in turn. A record completes a fixed time after its
last element word is written, and that word is written 0 to 13 cycles after the first
at 14 tracks, one cycle later for the two east columns, so records of consecutive
regions can complete up to 14 cycles closer together than their starts. Seven beats a
region every 8 cycles load the stream to 0.875, so such bunching makes records queue.

The bounds were found with the reference model's drain
(``model/drain_bound.py``), which hill-climbs the completion offsets of 96 regions, one
every 8 cycles, towards the longest wait of each kind. Because this is a search and not
a proof, the bounds add about 20% to the longest waits that it found.

.. table:: Longest drain waits found (``drain_bound.py`` of commit 5cd68e5, 3,000 steps from two seeds at each size)

   ==========================================  ========  =========  =========  =====
   Wait                                        6 tracks  12 tracks  14 tracks  Bound
   ==========================================  ========  =========  =========  =====
   ``record_valid`` to the first beat          18        34         37         44
   One beat of a record to its next beat       8         23         23         28
   ==========================================  ========  =========  =========  =====

The bounds are given in *PFL Partition Interface*, section "Candidate stream". The top
testbench checks them on every record of a timed group whose traffic keeps the contract.


Implementation figures
======================

This specification gives targets and planned figures only. The measured figures (cell
counts, utilization, timing, IR drop, the testbench figures and the sign-off verdict of
each level) are in the README's table of targets against results and in the run
records under ``runs/``.
