Sora-LCT interface
==================

Sora-LCT takes the GEM pad clusters of one chamber on the link clock, pairs them into copads, looks up each copad's
cathode and anode windows, matches the windows against the CSC stubs of the same chamber and sends the two best
LCTs of every bunch crossing. This note gives everything that can be seen at the ports and through the
configuration registers. It is complete enough to verify the block from.

Terms
-----

- A crossing lasts two clk_core cycles, phase A and phase B. The stub word of crossing N is sampled at the
  rising edge that ends its phase-A cycle, called E(N) here. E(N+1) = E(N) + 2 cycles.
- Edges are counted in clk_core cycles from E(N), so E(N)+11 is eleven rising edges after E(N).
- A stub crossing is counted on the stub bus. A GEM crossing is one word of the GEM bus. GEM crossing M carries
  the clusters that belong to stub crossing M.
- The orbit length L is the ORBIT_LENGTH register (3564 after reset).

Ports
-----

=================  =====  =====  ==========  ========  ======================================================
port               dir    width  clock       budget    meaning
=================  =====  =====  ==========  ========  ======================================================
clk_core           in     1                            core clock, 80.16 MHz (12.475 ns)
clk_gem            in     1                            GEM link clock, 40.08 MHz (24.95 ns), asynchronous
rst_core_n         in     1      async                 core domain reset, active low
rst_gem_n          in     1      async                 GEM domain reset, active low
gem_cluster        in     240    clk_gem     11.2 ns   eight clusters of each GEM layer
gem_bc0            in     1      clk_gem     11.2 ns   marks the GEM word of crossing 0
stub_word          in     64     clk_core    5.0 ns    four stubs, or a configuration packet
stub_strobe        in     1      clk_core    5.0 ns    high in phase A
stub_bc0           in     1      clk_core    5.0 ns    marks crossing 0 of the orbit
lct_word           out    64     clk_core    6.2 ns    two LCTs, or a readback response
lct_strobe         out    1      clk_core    6.2 ns    high in the first cycle of an output crossing
lct_bc0            out    1      clk_core    6.2 ns    stub_bc0 of the output crossing
scan_en            in     1                            scan shift enable
test_mode          in     1                            test mode: reset bypass, SRAM enables held off
scan_in            in     8                            scan chain inputs
scan_out           out    8                            scan chain outputs
=================  =====  =====  ==========  ========  ======================================================

Input budgets are the delay after the clock edge at the pin. The output budget is the time that the receiver
needs before the next edge.

Scan chains 0 and 1 hold the clk_gem registers, chains 2 to 5 the clk_core registers of the top level, and chains
6 and 7 the registers of the match array. Each chain stays in one clock domain. In functional mode scan_en and
test_mode are 0.

Formats
-------

GEM cluster (15 bits)
~~~~~~~~~~~~~~~~~~~~~

======  ==========  =====================================================
bits    field       meaning
======  ==========  =====================================================
14      valid
13:11   size        the cluster covers pads pad to pad + size
10:8    eta         eta partition, 0 to 7
7:0     pad         pad in the partition, 0 to 191
======  ==========  =====================================================

Layer 1 is gem_cluster[119:0] and layer 2 is gem_cluster[239:120]. Cluster i of a layer is at bits 15i to 15i+14
of its half. A GEM word is the 240 cluster bits and gem_bc0, sampled at every rising edge of clk_gem.

Stub word (64 bits)
~~~~~~~~~~~~~~~~~~~

=======  ==========  ============================================
bits     stub        fields
=======  ==========  ============================================
15:0     cathode 0   15 valid, 14:7 half-strip, 6:3 pattern, 2:0 quality
31:16    cathode 1   as cathode 0
47:32    anode 0     15 valid, 14:9 reserved, 8:3 wire group, 2:0 quality
63:48    anode 1     as anode 0
=======  ==========  ============================================

Half-strips run from 0 to 223 and wire groups from 0 to 47. The source sets every field of an invalid stub to
zero. The block ignores the fields of an invalid stub, so a crossing without stubs is an all-zero word. A nonzero
word with none of the four valid bits set is a configuration packet.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

The 60 bits that remain when the four valid bits are removed form the packet p[59:0] =
{stub_word[62:48], stub_word[46:32], stub_word[30:16], stub_word[14:0]}.

=======  ==========  ==============================================================
bits     field       meaning
=======  ==========  ==============================================================
59:55    key         5'b10110
54:53    opcode      0 table write, encoded; 1 table write, raw; 2 register write; 3 register read
52:51    table       0 copad table, 1 LCT table 0, 2 LCT table 1, 3 both LCT tables
50:40    address     table index, or register address
39:8     data        raw table word, or 26 data bits in 33:8 (encoded write), or register value
7:0      check       CRC-8 over p[59:8]
=======  ==========  ==============================================================

The check is the CRC-8 with polynomial x^8 + x^2 + x + 1, initial value zero, no reflection and no final XOR,
computed over p[59] first down to p[8]. A packet is accepted when the key and the check match and the address is
in range: 0 to 1,535 for the copad table, 0 to 255 for the LCT tables, 0 to 63 for registers. The table field is
read only by table writes. An encoded write ignores data bits 31:26. Any other packet is ignored and counted as a
bad packet (BAD_PACKET).

Table word (32 bits)
~~~~~~~~~~~~~~~~~~~~

A table word holds 26 data bits d[25:0] in an extended Hamming (32,26) code. Bit w[k] for k = 1 to 31 is code
position k. The check bits sit at positions 1, 2, 4, 8 and 16, and the data bits fill the other positions in
ascending order (d0 at 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9, up to d25 at 31). Check bit w[2^j] makes the XOR of
all positions k with bit j of k set equal zero. w[0] is even parity over w[31:1].

On a read, the syndrome s is the XOR of all k with w[k] = 1 (k = 1 to 31), and P is the XOR of all 32 bits.

=======  =======  ===================================================
s        P        result
=======  =======  ===================================================
0        0        no error
any      1        single error, corrected (bit s, or w[0] when s = 0)
not 0    0        double error, detected
=======  =======  ===================================================

Copad table entry: d[25:18] half-strip centre, d[17:11] half-strip half-width, d[10:5] wire group low, d[4:0]
wire group span. LCT table entry: d[25:0] refined position and slope, passed to the LCT word as it is.

LCT word (32 bits)
~~~~~~~~~~~~~~~~~~

=======  ==========  =====================================================
bits     field       meaning
=======  ==========  =====================================================
31       valid
30:28    quality     (cathode quality + anode quality) / 2, rounded down
27:26    pairing     0 (c0, a0), 1 (c0, a1), 2 (c1, a0), 3 (c1, a1)
25:0     data        LCT table entry
=======  ==========  =====================================================

lct_word[31:0] is output slot 0 (the best LCT) and lct_word[63:32] is slot 1. A slot without an LCT is all zero.

A readback response fills lct_word[31:0] with {1'b0, 1'b1, address[5:0], value[23:0]}, and lct_word[63:32] is
zero. Bit 30 is the response flag. It is set only while both valid bits are clear.

Registers
---------

Registers are 24 bits wide at most. Unused bits read as zero.

=======  =================  ======  ==========  ======================================================================
address  name               access  reset       fields
=======  =================  ======  ==========  ======================================================================
0x00     ID                 RO      0x5C7A05    block identifier
0x01     MATCH_WINDOW       RW      0x7         [0] crossing N-1, [1] crossing N, [2] crossing N+1 enabled
0x02     COPAD_WINDOW       RW      0x12        [1:0] largest pad gap, [4] adjacent eta partitions allowed
0x03     ORBIT_LENGTH       RW      0xDEC       [11:0] crossings per orbit, 16 to 4,095, 0 means 4,096; shorter orbits
                                                are not supported
0x04     COUNTER_CLEAR      WO      0           [0] writing 1 clears every counter; reads as zero
0x05     STATUS             RO      0           [0] phase locked, [1] stub labels valid, [2] GEM labels valid, [3] aligned,
                                                [4] alignment lost since the last clear or core reset
0x10     COPAD_CORRECTED    RO      0           copad table words corrected
0x11     COPAD_DOUBLE       RO      0           copads dropped for a double error
0x12     LCT_CORRECTED      RO      0           LCT table words corrected
0x13     LCT_DOUBLE         RO      0           LCTs dropped for a double error
0x14     BAD_PACKET         RO      0           packets ignored for key, check or address
0x15     FIFO_OVERFLOW      RO      0           GEM words dropped at a full FIFO
0x16     GEM_BC0_MISMATCH   RO      0           GEM bc0 markers out of place, missing ones, and marker words that leave
                                                the FIFO unaligned (Pops)
0x17     STUB_BC0_MISMATCH  RO      0           stub bc0 markers out of place, and missing ones
0x18     STROBE_FAULT       RO      0           pipeline restarts after two out-of-phase crossings
0x19     ILLEGAL_PAD        RO      0           valid clusters with a pad above 191
0x1A     DISPLACED          RO      0           copads displaced by a copad table write
0x1B     COPAD_LOST         RO      0           copads beyond the slot count (always 0 at 8 slots)
=======  =================  ======  ==========  ======================================================================

Counters are 8 bits wide and saturate at 255. A counter may grow by more than one at an edge. A write to a
read-only or unmapped address is accepted and changes nothing. A read of an unmapped address returns zero.

Normal operation
----------------

Crossing phase
~~~~~~~~~~~~~~

After reset the phase is unlocked. The first cycle in which stub_strobe is 1 is the phase-A cycle of a crossing,
and that crossing's stub word and stub_bc0 are sampled like any other. The phase is locked from then on,
alternating every cycle. stub_word and stub_bc0 are sampled at the end of
each phase-A cycle and ignored in phase B. While the phase is unlocked nothing is sampled.

Copads
~~~~~~

A cluster is usable when it is valid and its pad is 191 or below. A valid cluster with a larger pad is dropped and
counted (ILLEGAL_PAD, each such cluster of a GEM word popped while aligned).

Layer-1 cluster i (pad p1, size s1, eta e1) forms a copad when some usable layer-2 cluster (p2, s2, e2) lies in the
same eta partition, or in an adjacent one when COPAD_WINDOW[4] is set, and the gap between their pad ranges is at
most COPAD_WINDOW[1:0]. The gap is max(0, p2 - (p1 + s1), p1 - (p2 + s2)). The copad takes every coordinate from
the layer-1 cluster, so which partner qualifies does not change it. At 8 slots, copad slot i holds the copad of
layer-1 cluster i. At 6 slots, the first six copads in layer-1 order take slots 0 to 5, and the others are dropped
and counted (COPAD_LOST).

The copad's centre pad is min(p1 + floor(s1 / 2), 191) and its table index is e1 x 192 + centre pad. The copad
table entry at that index gives the copad's half-strip centre, half-width and wire-group range. A copad whose table
word has a double error is dropped and counted (COPAD_DOUBLE). A corrected word is counted (COPAD_CORRECTED).
Only formed copads of aligned pops are checked and counted.

Match
~~~~~

The stubs of crossing N are compared with the copads of crossings N-1, N and N+1, each enabled by its
MATCH_WINDOW bit. Candidate index j = 8 x o + slot (COPAD_SLOTS x o + slot in general), with o = 0 for N-1, 1 for N
and 2 for N+1. A candidate matches pairing (c, a) when cathode c and anode a are valid, its crossing is enabled,
\|half-strip(c) - centre\| <= half-width and low <= wire group(a) <= low + span. The pairing's distance is
\|half-strip(c) - centre\|. The best match of a pairing has the smallest distance, and the lowest candidate index
breaks ties.

LCTs
~~~~

A pairing with a match forms an LCT. LCTs are ranked by quality (higher first), then by distance (smaller first),
then by pairing index (lower first). Slot 0 takes the best. Slot 1 takes the complementary pairing (pairing index
XOR 3) if it forms an LCT, otherwise the better of the two pairings that share a stub with slot 0, otherwise
nothing. Each slot reads its own LCT table (slot 0 table 0, slot 1 table 1) at address bend + 128, where bend =
half-strip(c) - centre lies between -127 and 127. An LCT whose table word has a double error is dropped and counted
(LCT_DOUBLE), and the other slot is not moved. A corrected word is counted (LCT_CORRECTED).

Latency
~~~~~~~

The output crossing of stub crossing N starts at edge E(N)+11. lct_word and lct_bc0 change only at that edge and
hold for two cycles, and lct_strobe is 1 in the first of them. The latency is 11 cycles for every crossing. While
the phase is unlocked, and for the 11 cycles after a lock, the outputs are zero.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

Packets in consecutive crossings are carried out in order, one per crossing. For a packet in stub crossing N:

======================  =================  ====================================================================
request                 takes effect at    seen by
======================  =================  ====================================================================
register write          E(N)+2             stub crossings N+1 on (MATCH_WINDOW, ORBIT_LENGTH, also for the GEM
                                           labels of words removed in crossing N+1 on); GEM crossings N+4 on
                                           (COPAD_WINDOW); a read in crossing N+1 returns the new value
register read           E(N)+2             returns the value held before that edge; the response is the output
                                           crossing of N (lct_word at E(N)+11)
copad table write       E(N)+3, port 0     GEM crossings N+4 on; see below for GEM crossing N+3
LCT table write         E(N)+2, port 0     stub crossings N-2 on
COUNTER_CLEAR           E(N)+2             every counter starts again from the events counted at that same edge
======================  =================  ====================================================================

Counters count their events at these edges: ILLEGAL_PAD at the pop of the GEM word, GEM_BC0_MISMATCH as the word
leaves the FIFO (popped or discarded), COPAD_CORRECTED, COPAD_DOUBLE and DISPLACED at E(M-1)+1 for GEM crossing M,
LCT_CORRECTED and LCT_DOUBLE at E(N)+9, BAD_PACKET and STUB_BC0_MISMATCH at E(N)+1, STROBE_FAULT at the restart
edge, and FIFO_OVERFLOW two to four clk_core cycles after the clk_gem edge that dropped the word.

After a clear, each counter holds exactly the events counted at the clear's edge, saturating as usual, and the
events counted at earlier edges are dropped. A clear always falls on a phase-A edge. Of the events above, only a GEM
word discarded in a phase-A cycle (GEM_BC0_MISMATCH) and FIFO_OVERFLOW can be counted there, while the others come at
phase-B edges. Note that an event counted after a read's edge and before the next clear's edge is in neither the
read nor the new count.

Requests that meet
~~~~~~~~~~~~~~~~~~

- Copad table write against lookup. Each copy of the copad table serves four slots (slots 0 to 3 copy 0, 4 to 7
  copy 1; at 6 slots, 0 to 2 and 3 to 5, which take the first three places of the order below). A copy's slots read in this order: slot 0 port 0 and slot 1 port 1 at the phase-A edge E(M-2), slot 2
  port 1 and slot 3 port 0 at the phase-B edge E(M-2)+1, for GEM crossing M. Index bits [10:9] select the macro and
  bits [8:0] the row. A copad table write from stub crossing N takes port 0 of the addressed macro in both copies
  at E(N+1)+1. In GEM crossing N+3 it displaces slot 3 of a copy (slots 3 and 7) when that slot addresses the same
  macro. The displaced copad is dropped and counted (DISPLACED), and its word is not checked. At 6 slots port 0 is
  free in phase B and nothing is displaced.
- Read and write of one word in one cycle. Slot 2 of a copy reading the word being written at the same edge
  returns the new word. Slots 0 and 1 of GEM crossing N+3 return the old word.
- LCT tables. They are read on port 1 at phase-B edges (E(N)+7) and written on port 0 at phase-A edges, so a read
  and a write never meet.
- Back-to-back packets. Each is complete before the next one's first effect.
- Register write and read of one register. A read in the crossing after the write returns the new value.
- A counter event and a read of that counter at the same edge. The read returns the value before the event.
- A packet while the core is in reset or the phase is unlocked is ignored and not counted.

GEM input and alignment
-----------------------

The GEM word of crossing M reaches the pins six crossings (149.7 ns) before the stub word of crossing M, so the
clk_gem edge that samples it comes about 11.5 clk_core cycles before E(M). Any lead from 9 to 14 cycles works. A FIFO of
8 words takes one word at every clk_gem edge while the GEM domain is out of reset. A word that arrives while the
FIFO looks full from the write side is dropped and counted (FIFO_OVERFLOW). The first word written after one or
more drops is marked, and the read side starts its GEM labels afresh at that word, as after a reset. Words written
before the drop keep their labels, so a bc0 word among them cannot restart the labels across the gap.

The write pointer reaches the read side through two synchronizer stages and one more register. A word's age at a
clk_core edge is the number of edges since the one at which the second stage showed it. The read side can take a
word from age 2 on, and a word leaves at the latest at the edge at which its age reaches 8 (Pops). A word whose age
has reached 8 is never popped as aligned. A stream is therefore aligned at every synchronizer outcome from a lead of
9 to one of 14 cycles, at some outcomes between 8 and 9 and between 14 and 15 cycles, and at none below 8 or above 15
cycles (run p159). The FIFO fills only while the read side stops, with the phase unlocked, and the words kept then
leave unused, up to two a crossing, once it runs again.

Crossing labels
~~~~~~~~~~~~~~~

Both streams carry labels from 0 to L-1.

- Stub labels. The first stub crossing with stub_bc0 after a reset or a strobe restart gets label 0, and every later
  crossing the label of the one before plus one, modulo L. A stub_bc0 on a crossing whose label would not be 0 is
  counted (STUB_BC0_MISMATCH). When the next such bc0 comes on the same label, that crossing's label becomes 0
  instead. A crossing with label 0 and no stub_bc0 is counted too. A bc0 on label 0 clears the memory of the last
  mismatch.
- GEM labels. Each word that leaves the FIFO, popped or discarded, takes the next label. The first word with gem_bc0
  after a reset, or at or after the first word written after a drop, gets label 0. Mismatches, missing markers and
  the move to a repeated offset work as for the stub labels and are counted in GEM_BC0_MISMATCH.
- ORBIT_LENGTH. A write takes effect at E(N)+2 for a packet in stub crossing N (Configuration timing). A write that
  changes the length while the stub labels are invalid, or to a length at or below the label of stub crossing N or
  of the last GEM word that left, makes both label sets invalid at that edge, and each is set again by its own next
  marker. After any other write both label sets count on under the new length.

Pops
~~~~

The read side runs only while the phase is locked, from the cycle that locks it. In crossing k it serves target
label t = label(k) + 3. The head word's label h is compared with t modulo L, as a signed offset d = h - t between
-floor(L/2) and ceil(L/2) - 1. The head word's own gem_bc0 counts in h, so a word that the label rules make label 0
has h = 0. The head word is the oldest one of age 2 or more, and at most one word leaves at an edge.

- Phase-A cycle, the locking one included: the head word is discarded if both labels are valid and d < 0, or if its
  age reaches 8 at the edge that ends the cycle.
- Phase-B cycle: if the FIFO is empty nothing happens. If the GEM labels are not valid yet, or the stub labels are
  not, the head word is popped and not used. Otherwise a word with d = 0 is popped, a word with d < 0 is discarded,
  and a word with d > 0 is held. A word whose age reaches 8 at the edge leaves whatever its offset.

A word with d = 0 popped in a phase-B cycle is an aligned pop, and its copads are those of GEM crossing t, unless
its age has reached 8 at that edge or the GEM labels are on hold. Such a word leaves unused. A marker word that sets
the GEM labels (after a reset, a drop or an ORBIT_LENGTH write that made them invalid) or moves them to a repeated
offset puts them on hold, itself included. The hold ends at the
phase-B edge of a stub crossing whose stub_bc0 falls on label 0 or sets or moves the stub labels, so that crossing's
pop can be aligned. A word popped on hold is not used. The two label sets may count from markers of different
orbits until then, since the GEM labels take a marker about three crossings before the stub labels take the same
one.

Only an aligned pop delivers copads. Because the GEM lead is fixed, an aligned stream stays aligned. STATUS[3] shows
whether the most recent phase-B cycle made an aligned pop. STATUS[4] (ALIGN_LOST) is set at the edge at which
STATUS[3] falls from 1 to 0, always a phase-B edge, and holds until a COUNTER_CLEAR or a core reset. It shows a loss
of alignment between two reads of STATUS even when the stream has aligned again.

A marker offset of j crossings moves the lead of the words that the labels select by 2j cycles. From the nominal
11.5 cycles only an offset of one crossing either way stays inside the 9 to 14 cycles that the FIFO serves. At a
larger offset the word on target is either not yet in the FIFO at its pop or has reached age 8 by then, so the
stream never aligns. A marker word that the GEM labels, while valid, give label 0, and that leaves without an
aligned pop while the stub labels are valid (a crossing's own stub_bc0 counting), is counted in GEM_BC0_MISMATCH,
so such an offset is counted once an orbit. A marker word that sets the GEM labels is not counted, so a GEM reset,
a drop or an ORBIT_LENGTH write adds no count.

Resets and restarts
-------------------

- rst_core_n is sampled at rising clk_core edges, and clk_core must run while it is low. The core's reset follows
  the pin three edges late: the core enters reset at the third edge that samples rst_core_n low and leaves it at the
  third edge that samples it high again. The delay is a plain register chain, so even a pulse that only one edge
  samples clears the core. The first stub word can be taken in the cycle that follows the release. Up to the second
  of those low edges the core runs as usual and takes its stub pins. The SRAMs take no access from the third low
  edge on, so a table write at the second is carried out, and a packet action that would complete at a later edge is
  lost.
- rst_gem_n asserts at once on the GEM write side, which then writes no entry. The write side leaves reset at the
  second rising clk_gem edge at which both rst_gem_n and rst_core_n are high and the core pin has been synchronized
  into the GEM domain. The FIFO's read side is cleared right after the second rising clk_core edge that follows the
  fall of either pin, however short the pulse, and leaves reset at the third rising clk_core edge at which both pins
  are high. Up to that second edge the read side runs on the words it holds, and a pop there is aligned or not as
  at any other edge.
- While the core is in reset, the stub pins are ignored, lct_word, lct_strobe and lct_bc0 are zero, the registers
  return to their reset values, the counters clear, the phase unlocks, the stub labels become invalid and every
  valid bit in the window and the pipelines clears. From the second clk_core edge after rst_core_n falls until the
  read side leaves reset, the FIFO is empty and the GEM labels are invalid. The tables keep their contents.
- lct_strobe stays low until 11 cycles after the first crossing that the core takes after a reset. A source sends
  configuration packets only after the first lct_strobe pulse that follows the release of rst_core_n. A packet sent
  earlier is ignored without a count if the core is still in reset or the phase is not yet locked.
- While rst_gem_n is low, the GEM pins are ignored and the FIFO empties, and the GEM labels become invalid. The stub
  path, the window and the configuration keep running, so copads already in the window are still matched. Copads
  popped before the reset still enter the window. Every word dropped before the reset is counted in FIFO_OVERFLOW,
  since only the core reset clears the drop count on its way into clk_core.
- Strobe faults. While locked, a crossing is out of phase when stub_strobe is 0 in its phase-A cycle or 1 in its
  phase-B cycle. A single such crossing changes nothing. After a second one in a row, the block counts a
  STROBE_FAULT at the edge that ends it, clears the window, every in-flight valid bit and every pending packet
  action, unlocks the phase and makes the stub labels invalid. The GEM labels and the registers are kept. The
  outputs stay zero until 11 cycles after the next lock, and copads enter the window again only from the pop of the
  next crossing with stub_bc0 (Crossing labels, Pops). At the restart edge, the output crossing that would start
  there is zero, a copad table write due there is lost, and a packet checked there is neither carried out nor
  counted. The COPAD_CORRECTED, COPAD_DOUBLE, DISPLACED, LCT_CORRECTED and LCT_DOUBLE events due there are dropped,
  and the other events of that edge are counted.

The tables are not reset. After power-up, and after any scan test, every table word must be written before its
data are trusted.

Test mode
---------

In shift mode both clocks run at 20 MHz and scan_en and test_mode are 1. test_mode bypasses the reset synchronizers
and the core reset sequencer,
so the reset pins reach the registers directly, and holds every SRAM chip select and write enable inactive, so
scan shift never writes a table. The clock gates are open while scan_en is 1.

Changes from release 1.0
------------------------

Release 1.1 differs from release 1.0 in two points, both visible through the registers.

- ID reads 0x5C7A02, where release 1.0 returns 0x5C7A01.
- A clear keeps the events counted at its own edge. Release 1.0 dropped them with the earlier ones, so a
  GEM_BC0_MISMATCH or FIFO_OVERFLOW event at the edge of a clear was never counted.

Release 1.2 is the same as release 1.1 at the ports and registers, ID included. It changes only the SRAMs' clocks
inside the block (Sora-LCT specification, Memories).

Changes from release 1.3
------------------------

Release 1.4 differs from release 1.3 in two points, both visible through the registers.

- ID reads 0x5C7A03, where release 1.3 returns 0x5C7A02.
- STATUS[4] (ALIGN_LOST) reads 1 once STATUS[3] has fallen from 1 to 0 since the last COUNTER_CLEAR or core reset.
  Release 1.3 reads 0 there.

The bit is set at the edge at which STATUS[3] falls. A COUNTER_CLEAR clears it at E(N)+2, and a core reset clears
it. The special cases are:

- A GEM reset clears STATUS[3] right after a clk_core edge, with the rest of the read side, which is no fall, so
  STATUS[4] keeps its value.
- At a strobe restart, STATUS[3] is updated as at any phase-B edge, and the pop there is normally on target. After
  the phase locks again, the first phase-B pop finds no stub labels unless the locking crossing carries stub_bc0.
  STATUS[3] then falls there and sets STATUS[4]. A lock on the marker crossing leaves both as they were.
- A clear takes effect at a phase-A edge and a fall at a phase-B edge, so the two never meet. A clear at the
  phase-A edge just before a fall leaves the bit set, and one at the phase-A edge just after it clears the bit.

Everything else at the ports and registers is release 1.3's, bit for bit.

Release 2.0 is the same as release 1.4 at the ports and registers, ID 0x5C7A03 included. It is a new layout in a
smaller outline, and only the timing at the pins and the scan chains' lengths change (Sora-LCT integration notes,
Release 2.0).

Release 2.1 is the same as release 2.0 at the ports and registers. It changes only the clock tree.

Changes from release 2.1
------------------------

Release 2.3 differs from release 2.1 in these points, all visible at the outputs or through the registers. Release
2.2 has all of them but the age rule of the second, and reads ID 0x5C7A04.

- ID reads 0x5C7A05, where release 2.1 returns 0x5C7A03.
- The read side takes a word from age 2 on, discards it at the latest at age 8, in any cycle in which it runs, and
  never pops a word of that age as aligned. Release 2.1 took a word from age 1 and held a word ahead of its target
  without bound, so words that had waited through an unlocked phase, or a GEM stream two or more crossings off, could
  be popped as aligned. Release 2.2 still popped a word of age 8 on its target as aligned, and aligned leads up to
  15 cycles at every synchronizer outcome where release 2.3 aligns up to 14.
- No pop is aligned while the GEM labels are on hold, from the marker word that sets or moves them to the next stub
  marker that falls on label 0 or sets or moves the stub labels. After a GEM reset, the copads of the crossing of
  the first GEM marker and of the two after it are therefore lost.
- A write that changes ORBIT_LENGTH while the stub labels are invalid, or to a length at or below a label in force,
  makes both label sets invalid. Release 2.1 set such a label to 0 at its next step, at different edges for the two
  streams.
- GEM_BC0_MISMATCH also counts a marker word that the GEM labels, while valid, give label 0 and that leaves without
  an aligned pop while the stub labels are valid.
- FIFO_OVERFLOW counts the words dropped just before a GEM reset. Release 2.1 lost the drops of the last two or
  three clk_gem edges before one.
- The FIFO's read side is cleared right after the second clk_core edge that follows a reset pin's fall, and leaves
  reset one edge later than in release 2.1. Release 2.1 cleared it at once.

The outline, pins and timing budgets are release 2.1's (Sora-LCT integration notes, Release 2.3).
