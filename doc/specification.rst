Sora-LCT specification
======================

Sora-LCT is the GEM-CSC stub correlator of the endcap muon trigger ASIC, one per chamber. It pairs the pad
clusters of the two GEM layers into copads, looks up each copad's half-strip window and wire-group range, compares
the copads of three crossings with the four cathode-anode pairings of the chamber's CSC stubs, and sends the two
best LCTs of every bunch crossing. The core runs on clk_core at 80.16 MHz, twice the bunch clock, so a crossing
takes two core cycles, called phase A and phase B. The block takes one crossing every two cycles with all
copad slots full, and its latency is 11 core cycles on every crossing.

The block is built in sky130 from the approved subset of sky130_fd_sc_hd and eight SRAM macros of
sky130_sram_macros. Ports, formats, registers and the outcome of requests that meet on one resource are specified
in Sora-LCT interface, and this note does not repeat them. Edges are named as there, so E(N) is the clk_core edge
that loads the stub word of crossing N, and GEM crossing M carries the clusters of stub crossing M.

Clocks, resets and modes
------------------------

==========  ==========  =======  =================  ==================================  ==================================
clock       functional  shift    setup / hold unc.  source                              domain
==========  ==========  =======  =================  ==================================  ==================================
clk_core    12.475 ns   50 ns    0.37 / 0.05 ns     chip clock, twice the bunch clock   everything but the FIFO write side
clk_gem     24.95 ns    50 ns    0.75 / 0.05 ns     recovered from the optical link     GEM pins and FIFO write side
==========  ==========  =======  =================  ==================================  ==================================

The two clocks are asynchronous. Only these signals cross between them:

- the FIFO's Gray write and read pointers, each through a two-flop ``sora_sync``,
- the FIFO entries, which the core reads only from the second edge after the write pointer that covers them has
  been synchronized,
- the FIFO overflow event, as a toggle synchronized into clk_core,
- both reset pins into the FIFO's write side, through ``sora_reset_sync``, and into its read side, through
  ``sora_reset_sample``,
- the core's reset into clk_gem for the overflow toggle, through ``sora_reset_sync``,
- ``rst_core_n`` into clk_core, through ``sora_core_reset``.

Resets
~~~~~~

``rst_gem_n`` asserts asynchronously and is released through ``sora_reset_sync`` in its own domain.
``rst_core_n`` reaches the core through ``sora_core_reset``, which samples the pin in two synchronizer stages and a
third register, so that the core enters and leaves reset at clock edges. The SRAMs are deselected from the second
stage, one cycle before the core's clears act. An asynchronous clear of the core would turn the SRAM selects, write
enable and address multiplexers at any time in the cycle: a table write at the SRAM pins could then land in another
row with valid check bits, which SEC-DED never reports. clk_core must therefore run while ``rst_core_n`` is low.
Each pin also clears the FIFO's two sides, so a reset of either domain empties the FIFO. The write side takes the
clear at once, which stops every entry write, and releases it through ``sora_reset_sync``. The read side takes it
through ``sora_reset_sample``, whose first stage holds the clear until a clk_core edge and whose two sampling stages
assert and release it right after clk_core edges, because the core registers that sample the read side (the copad
builder's pop registers, the configuration's event registers) keep running through a GEM reset. A clear of the read
side in mid-cycle would reach them by paths of different lengths, which no timing check relates to the edge. The
read side reads the write pointer through one more register than its synchronizer, so that the write side's clear
shows there only after the read side's own clear has acted. The overflow toggle and its detector are cleared by the
core reset only, the toggle through a ``sora_reset_sync`` in clk_gem once the core is in reset, so that a drop on its
way into clk_core at a GEM reset is still counted. Every valid bit is reset (window, stub pipeline, copad pipeline, output). Wide data
registers are not reset, because nothing reads them while their valid bit is clear.

The core's reset follows the pin three rising clk_core edges late. The core enters reset at the third edge that
samples ``rst_core_n`` low and leaves it at the third edge that samples it high again. The delay is a plain
register chain, so even a pulse that only one edge samples clears the core. Up to the edge before it enters reset, the core runs as usual and takes
its stub pins, and a table write that reaches the SRAMs at that edge is carried out. A packet action that would
complete at a later edge is lost.

A reset of the core domain alone:

- at once, while the pin is low: holds the GEM write side in reset, and from the second clk_core edge the FIFO's read
  side, which empties the FIFO and makes the GEM labels invalid, so the core sees no new GEM word in the cycles
  before its own reset,
- while the core is in reset: ignores the stub pins and holds ``lct_word``, ``lct_strobe`` and ``lct_bc0`` at zero,
  returns the registers to their reset values, clears the counters, unlocks the phase, makes the stub labels
  invalid and clears every valid bit in the window and the pipelines.

A reset of the GEM domain alone:

- ignores the GEM pins, and from the second clk_core edge empties the FIFO and makes the GEM labels invalid,
- leaves the stub path, the window and the configuration running, so copads already in the window are still
  matched and LCTs keep leaving the block,
- stops new copads from entering the window until a GEM bc0 has labelled the stream again, the next stub bc0 has
  ended the hold on the new labels and the stream is aligned.

Neither reset touches the SRAM contents. After power-up, and after any scan test, every table word must be written
before its data are trusted. No port accepts a transfer while the logic behind it is in reset, and a packet that
arrives in reset or before the phase is locked is ignored and not counted.

The stub port has no ready signal, and a source cannot tell from ``rst_core_n`` alone in which cycle the core
leaves reset, because the pin is asynchronous. ``lct_strobe`` serves as the sign instead: it stays low until 11
cycles after the first crossing that the core has taken. A source sends stub words from the release of
``rst_core_n`` on, and sends configuration packets only after the first ``lct_strobe`` pulse that follows it. A
packet sent earlier can be lost without a count.

Restarts
~~~~~~~~

The first ``stub_strobe`` after reset locks the phase without an error. Two crossings out of phase in a row count a
STROBE_FAULT and restart the core pipeline. The window, every in-flight valid bit and every pending packet action
are cleared, the phase unlocks, and the outputs stay zero until 11 cycles after the next lock. The stub labels
become invalid, as after a reset, because the restart can lengthen or shorten a crossing at the source: a strobe
one cycle early leaves the core one crossing behind the source, and one three cycles late one ahead. Copads enter
the window again once the next ``stub_bc0`` has set the labels. Kept labels would pair GEM crossing N with stub
crossing N+1 and send wrong LCTs as valid until the marker offset repeated on the next orbit. The GEM words that
wait in the FIFO while the phase is unlocked are too old for their targets when the read side runs again, and leave
unused. One bad strobe
changes nothing, because realigning on it would move in-flight work onto the other phase, where table writes meet
reads.

Test mode and scan
~~~~~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In shift both clocks run at 20 MHz, and ``scan_en`` and ``test_mode`` are 1.
``test_mode`` bypasses the reset synchronizers and the core reset sequencer, so the reset pins reach the
registers directly, and the SRAM
wrappers hold csb0, csb1 and web0 inactive while it is 1, so scan shift never writes a table. The clock gates
(``sora_clock_gate``, sky130_fd_sc_hd__sdlclkp_4) are open through their test enable. In capture cycles the SRAM
port gates stay shut, since ``test_mode`` deselects every port.

The design is full scan with eight chains. Each chain stays within one clock domain, so no lockup latch is needed.

=======  ==================================  ========
chains   registers                           clock
=======  ==================================  ========
0, 1     FIFO write side                     clk_gem
2 to 5   top-level core registers            clk_core
6, 7     ``sora_match``, its own scan ports  clk_core
=======  ==================================  ========

The scan ports stand in the RTL of both levels with their outputs tied low. The flops are swapped for scan flops
after the floorplan, and the chains are stitched by location after the first global placement.

Units and hierarchy
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 48

   * - unit
     - module
     - level
     - function
   * - GEM FIFO
     - ``sora_gem_fifo``
     - top
     - 8 words of 242 bits (clusters, bc0 and the after-drop mark) written from the pins on clk_gem, Gray pointers, clock-gated entries
   * - Alignment
     - ``sora_align``
     - top
     - stub and GEM crossing labels, pop, discard and hold decisions, bc0 mismatch events, aligned status
   * - Stub input
     - ``sora_stub_in``
     - top
     - stub input register, phase lock, strobe check, restart, packet candidate
   * - Configuration
     - ``sora_config``
     - top
     - packet check, registers, counters, readback, table write requests
   * - Copad builder
     - ``sora_copad``
     - top
     - pop register, partner test, formed bits, illegal pads, compaction at 6 slots
   * - Coordinate lookup
     - ``sora_lookup``
     - top
     - six 512x32 SRAMs, port schedule, table writes, displaced flags
   * - SEC-DED code
     - ``sora_secded_encode``, ``sora_secded_decode``
     - both
     - extended Hamming (32,26) encoder and decoder, combinational
   * - Match array
     - ``sora_match``
     - partition
     - window of four crossings, compare against four pairings, four selection trees, winner payload
   * - LCT builder
     - ``sora_lct_builder``
     - top
     - ranking, slot choice, bend index, two 256x32 SRAMs, SEC-DED decode, LCT assembly
   * - Top
     - ``sora_lct``
     - top
     - instances, copad decode into the partition, response pipe, output register
   * - Wrappers
     - ``sora_sram_512x32``, ``sora_sram_256x32``, ``sora_clock_gate``, ``sora_sync``, ``sora_reset_sync``,
       ``sora_core_reset``
     - both
     - the only places where kit cells and macros are instantiated

The hierarchy has two levels. ``sora_match`` is a hardened partition (instance ``u_match``), because it is the
wire-bound part of the design and closes best in a compact outline of its own. Everything else is placed flat in
the top.

::

   sora_lct
   |-- sora_gem_fifo, sora_align, sora_stub_in, sora_config, sora_copad
   |-- u_lookup       sora_lookup        six sora_sram_512x32 (two copies of three banks)
   |-- u_match        sora_match         hardened partition
   `-- u_lct_builder  sora_lct_builder   two sora_sram_256x32 (one per output slot)

Scripts find the macros by a query of their master name, never by a full hierarchical path.

Copad partner
~~~~~~~~~~~~~

A copad takes every coordinate from its layer-1 cluster, so the partner rule of Sora-LCT architecture, Function
(the nearest layer-2 cluster wins, the lower index breaks ties) reduces to the existence of a partner. The copad
builder registers one formed bit per layer-1 cluster, the OR of its eight pair tests, and the partner's identity is
not carried further. This takes the nearest-partner comparison out of the copad path and changes no LCT.

Pipeline
--------

Every pipeline register loads once per crossing at its own edge and holds for two cycles, through an enable from the
phase or through a clock gate. Every path is timed as one cycle, with no multicycle exception.

Stub path
~~~~~~~~~

=======  ==============================================================================  ==========
edge     register                                                                        level
=======  ==============================================================================  ==========
E(N)     stub input register at the west pins, phase lock and strobe check                top
E(N)+1   stubs at the partition input                                                    sora_match
E(N)+2   compare results, 4 pairings x 24 candidates (match bit and 7-bit distance)      sora_match
E(N)+3   selection tree levels 1 and 2 (24 to 6)                                         sora_match
E(N)+4   selection tree levels 3 and 4 (6 to 2)                                          sora_match
E(N)+5   level 5, winner payload read from the window, pairing quality, outputs          sora_match
E(N)+6   ranking of the four pairings, slot 0 and slot 1 pairings, bend, table address   top
E(N)+7   LCT tables clocked on port 1 (data half a cycle later)                          top
E(N)+8   table word register                                                             top
E(N)+9   SEC-DED decode register (LCT_CORRECTED and LCT_DOUBLE events)                   top
E(N)+10  LCT assembly register                                                           top
E(N)+11  output register at the east pins (``lct_word``, ``lct_strobe``, ``lct_bc0``)    top
=======  ==============================================================================  ==========

The payload stage reads the winner one window shift after the compare, so it offsets the winner's crossing index by
that shift.

Copad path
~~~~~~~~~~

GEM crossing M is popped in the phase-B cycle of stub crossing M-3.

=====================  ==========================================================================  ===============
edge                   register                                                                    unit
=====================  ==========================================================================  ===============
about E(M)-11.5        FIFO entry, written from the pins on clk_gem with no input register         sora_gem_fifo
1 to 2 cycles later    write pointer in clk_core through ``sora_sync``                             sora_gem_fifo
E(M-2)-1 = E(M)-5      pop register with the clusters and usable flags, the centre pad and table   sora_align,
                       index of each layer-1 cluster, illegal-pad count, aligned flag              sora_copad
E(M-2) = E(M)-4        formed bits from the 64 pair tests, and the phase-A SRAM reads              sora_copad,
                       (slots 0 and 1 of each copy) clocked with the pop register's address        sora_lookup
E(M-2)+1 = E(M)-3      phase-B SRAM reads (slots 2 and 3 of each copy), phase-A data into a        sora_lookup
                       holding register
E(M-1) = E(M)-2        read data register with every slot's word and displaced flag                sora_lookup
E(M-1)+1 = E(M)-1      window register, fed by the top's SEC-DED decode, COPAD events              sora_match
=====================  ==========================================================================  ===============

The formed and aligned bits travel beside the lookup. A copad enters the window as valid when it is formed, its pop
was aligned, and its word had neither a double error nor a displaced read.

At the compare for stub crossing N the window holds crossings N+1 (just written), N, N-1 and N-2, and the
candidates are N-1, N and N+1. At the payload read it holds N+2, N+1, N and N-1, so the winner is still there.

Configuration
~~~~~~~~~~~~~

=======  ===========================================================================
edge     action for a packet in stub crossing N
=======  ===========================================================================
E(N)     packet word in the stub input register; only the pins' register stands in this cycle
E(N)+1   packet detection and check register (key, CRC-8, opcode, address range), BAD_PACKET event
E(N)+2   register write, COUNTER_CLEAR, read capture, LCT table write on port 0
E(N)+3   copad table write on port 0 of the addressed macro in both copies
=======  ===========================================================================

The read value is piped to E(N)+11 and leaves in the output crossing of N.

Every counter event reaches the counters through a register and is added one edge after it is counted. The window,
packet, label and overflow events are registered in ``sora_config``, the LCT table events in the LCT builder, and the
strobe fault is the flush flag of the stub input. Readback adds the registered events to the count, so a counter
reads as if it had counted at the event's own edge. A clear at E(N)+2 zeroes every count and leaves the events
registered at that edge to be added at the next one, so the counter keeps them (Sora-LCT interface, Configuration
timing).

Copad lead budget
~~~~~~~~~~~~~~~~~

The GEM word of crossing M reaches its pins six crossings before its stubs, 6 x 24.95 = 149.7 ns (Sora-LCT
requirements, Function). It arrives at most 11.2 ns after its launching clk_gem edge and is written into the FIFO
one clk_gem period after that edge, 24.95 - 11.2 = 13.75 ns after it arrives. The stub word arrives at most 5.0 ns
after its edge and is registered 12.475 - 5.0 = 7.475 ns after it arrives. From the FIFO write edge to E(M):

::

   149.7 - 13.75 + 7.475 = 143.4 ns = 143.4 / 12.475 = 11.5 cycles

The compare for stub crossing M-1 needs crossing M in the window at E(M-1)+1 = E(M)-1, so the copad path has about
11.5 - 1 = 10.5 cycles from the FIFO write. It needs 10:

==================================================  =======
step                                                cycles
==================================================  =======
write pointer synchronized into clk_core            up to 3
one more register, against the write side's clear   1
wait for the phase-B cycle                          up to 1
pop, centre pad and table index registered          1
lookup, phase-B slots one cycle after phase A       2
read data register                                  1
SEC-DED decode into the window register             1
total                                               10
==================================================  =======

The cycles left over are spent in the FIFO, since the pop is scheduled at E(M)-5, 6.5 cycles after the write. The pop cycle registers only the centre pad and table index (about 9.5 ns at ss), and the
partner test finishes in the next cycle beside the lookup, because it does not set the table address (Sora-LCT
architecture, Pipeline). At 8 slots, slot i holds the copad of layer-1 cluster i and no compaction stands in the
path. At 6 slots the plan has the compaction take the spare cycle.

The budget counts the pop cycle apart from the synchronizer, which is one cycle more than the path needs. A word
written 9 cycles before E(M) is shown by the synchronizer's second stage at E(M)-7 at the latest, even where the
first stage resolves one edge late, and the read side takes it from the second edge after that, at its pop edge
E(M)-5. So 9 cycles is the shortest lead that works. A word written 8 cycles or less before E(M) is never in time,
which keeps a GEM stream two crossings late (7.5 cycles) from aligning.

Latency
~~~~~~~

The specification's limit is at most 11 core cycles from the stub input register to the LCT output register, and the
same on every crossing (Sora-LCT requirements, Requirements). The stub path above has exactly one register per
cycle:

- 1 cycle to carry the stubs from the west pins across the macro field to the partition,
- 1 cycle for the compare of 4 pairings with 24 candidates,
- 3 cycles for the five levels of the selection trees (24, 12, 6, 3, 2, 1), split 2, 2 and 1 because three levels
  with the distance compare do not fit in a cycle, with the payload read after level 5,
- 1 cycle for ranking, slot choice and the LCT table address,
- 2 cycles for the SRAM read, which returns data half a cycle after its edge,
- 1 cycle for SEC-DED decode, 1 for LCT assembly and 1 for the output register at the east pins.

That is 1 + 1 + 3 + 1 + 2 + 3 = 11 cycles, which is the limit with no spare cycle. The latency is constant because
every register loads at a fixed edge of the crossing, nothing in the stub path stalls or queues, and the copads of
the three compared crossings are always in the window in time (copad lead budget above).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_lookup``, copies 0 and 1, banks 0 to 2
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - copad table, two copies of 1,536 words
   * - ``u_lct_builder``, tables 0 and 1
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - LCT table, one per output slot

Each copy of the copad table serves COPAD_SLOTS / 2 slots (copy 0 slots 0 to 3, copy 1 slots 4 to 7). Table index
bits [10:9] select the bank and [8:0] the row. A slot's address goes to all three banks of its copy, and only the
addressed bank is selected. Every bank gives four reads a crossing, one on each port in each phase, so four slots
that all address one bank are served in one crossing.

==============  ======  ============================  =====================================================
table           port    edge                          use
==============  ======  ============================  =====================================================
copad, copy c   0       phase A, E(M-2)               slot 0 of the copy reads
copad, copy c   1       phase A, E(M-2)               slot 1 reads
copad, copy c   1       phase B, E(M-2)+1             slot 2 reads
copad, copy c   0       phase B, E(M-2)+1             slot 3 reads, or a table write at E(N)+3 takes it
LCT, slot k     1       phase B, E(N)+7               slot k reads
LCT, slot k     0       phase A, E(N)+2               table write
==============  ======  ============================  =====================================================

A copad table write takes port 0 of the addressed bank in both copies at a phase-B edge. At 8 slots it displaces
slot 3 of a copy (slots 3 and 7) when that slot addresses the written bank, and the displaced copad is dropped and
counted. A port-1 read of the written word at the same edge gets the new word through a bypass, because the macro
does not define a read of a row that is written at the same edge (its model warns of it). At 6 slots a copy's three
slots use the first three places of the schedule, so port 0 is free in phase B and nothing is displaced. The LCT
tables are read and written on different phases, so they never collide. The visible outcome of every collision is
specified in Sora-LCT interface, Requests that meet.

The wrappers drive csb0 = !(read0 | write0) | test_mode, web0 = !write0 | test_mode and csb1 = !read1 | test_mode,
with wmask0 all ones. Each macro clock comes from clk_core through a clock gate of its own port, which is open in
exactly the cycles that select the port (csb low) and, through its test enable on ``scan_en``, during scan shift.
The macro's model charges the same energy on every clock edge of a port, selected or not, so an unselected port
gets no edge. The macro registers its select on each edge of the port's clock and keeps an access open, word line
on, until the port's next edge. So that no read stays open on port 1 while port 0 writes, which the macro does not
define, port 1 also takes an edge in every cycle that writes on port 0, and port 0 takes the edge after each write.
A read then stays open between its port's edges, as at a slower clock. A deselected port also keeps dout as last read, where an ungated edge would have left it undefined.
A register that takes dout in a cycle without a read (``word[1]`` of the LCT builder when slot 1 is not read, the
lookup's holding registers for an invalid slot) is masked by its valid bit (``word_valid``, ``formed_read``). The macros return data on the falling edge of their
clock, and the read data register takes them at the next rising edge. The SRAM contents are not reset.

Alignment
---------

The core labels stub crossings from ``stub_bc0`` and GEM words from ``gem_bc0``, both modulo ORBIT_LENGTH. In stub
crossing k the read side serves target label k + 3. In phase A it may discard a head word that is behind the
target, and in phase B it pops the word on target, discards one behind it, or holds one ahead of it. A new bc0
offset is taken only when it repeats on the next bc0, and a single mismatch is only counted. Every word leaves at
the latest at the edge at which its age reaches 8, counted from the edge at which the synchronized write pointer
showed it, and a word of that age is never popped as aligned, even on its target. So no word is held beyond the
longest lead, and none that waited through an unlocked phase delivers copads, however it reaches the head. The GEM
labels take a marker about three crossings before the stub labels take the same one, so after the GEM labels are
set or moved by a marker no pop is aligned until a stub marker has fallen on label 0 or set or moved the stub
labels. A write of ORBIT_LENGTH that could leave the two label sets wrapping at different crossings makes both
invalid. Copads enter the window only from aligned pops, so after a reset they start once both bc0 markers have
labelled their streams. The exact rules are in Sora-LCT interface, GEM input and alignment.

Sizes
-----

- COPAD_SLOTS = 8, the built size. The requirements accept 6 to 8 (Sora-LCT requirements, Function), but only 8
  is built and tested: the copad builder compacts into eight slots, and the partition is hardened at eight.
  Elaboration of the top stops with a message at any other value. The size sets the copad slots per crossing, the
  slots per table copy (4) and the candidates per selection tree, 3 x COPAD_SLOTS = 24 (crossings N-1, N and N+1).
- Window of 4 crossings. Three are compared, and the fourth keeps the winner's copad for the payload read after the
  window has shifted.
- Five selection levels per tree, since 2^4 < 24 <= 2^5, over edges E(N)+3 to E(N)+5.
- Copad table of 1,536 words (8 eta partitions x 192 pads) in three 512-word banks per copy. LCT table of 256 words
  for bends from -127 to 127, since a match bounds the bend by the 7-bit half-width.
- GEM FIFO of 8 words. The word of GEM crossing M is written at about E(M)-11.5 and leaves at E(M)-5, so the FIFO
  holds three or four words in steady state. The write side sees the read pointer two clk_gem edges late and so
  counts up to five before a write. At the longest usable lead of 14 cycles it holds five words and counts six.
  Eight entries, the next power of two for the Gray pointers, keep a further word of margin for a synchronizer that
  resolves one edge late. Since every word leaves at the latest at age 8, about 10 cycles after its write, the FIFO
  fills only while the read side stops.

The lead that works runs from 9 cycles (copad lead budget above) to 14 cycles, which keeps the write side's count
below eight with that margin. A word on target at a lead beyond 14 cycles can reach age 8 by its pop, and is then
not used, so 14 cycles is also the longest lead that aligns at every synchronizer outcome (run p159). A bc0 offset
of j crossings between the two streams shifts the effective lead by 2j cycles, so from the nominal 11.5 cycles the
FIFO recovers an offset of one crossing either way (9.5 and 13.5 cycles). The same range covers a GEM link that
leads by five or seven crossings instead of six. A larger offset leaves the stream unaligned (STATUS bit 3 low)
instead of pairing the wrong crossings: at 7.5 cycles the word on target is not in time for its pop, and at 15.5
cycles it has reached age 8 by its pop. Its marker word then leaves unaligned once an orbit and is counted in
GEM_BC0_MISMATCH. Orbits shorter than 16 crossings are not supported, since the signed offsets of the words that a
full FIFO spans would alias.

Die and core outline
--------------------

The die is a rectangle 1.5 times as wide as it is tall, and its core holds the standard cells of both levels and the
eight SRAMs at 46% starting utilization (Sora-LCT requirements, Requirements). With the plan's estimate of 0.55 mm2
of cells (Sora-LCT architecture, Floorplan) and the SRAM area:

::

   SRAM   = 6 x 683.1 x 416.54 + 2 x 479.78 x 397.5 um2 = 1.707 + 0.381 = 2.09 mm2
   core   = (0.55 + 2.09) / 0.46 = 5.74 mm2
   height = sqrt(5.74 / 1.5) = 1.956 mm, width = 1.5 x 1.956 = 2.934 mm

The core is about 2,934 x 1,956 um. If the cells come to 0.42 mm2 it shrinks to about 2,860 x 1,907 um.

At RTL freeze the synthesized standard cells of both levels take 247,582 um2 (155,572 at the top and 92,010 in the
partition), against the plan's 0.55 mm2. The outline is fixed from that figure:

::

   core   = (0.248 + 2.089) / 0.46 = 5.08 mm2
   rows   = sqrt(5.08 / 1.5) / 2.72 um = 676.49, rounded to 676, core height 1,838.72 um
   die    = 2,790.72 x 1,860.48 um (1.5 : 1), core 2,771.96 x 1,838.72 um = 5.097 mm2 (45.8%)

The core keeps 4 rows and 20 sites of margin inside the die. The floorplan note gives the placement of every macro
in this outline.

Release 2.0 moves to a slot of at most three quarters of that die, 3,894,000 um2 at the same aspect. Its outline is
set by the macro field rather than by a utilization: the lookup stack of three 416.54 um rows, a 120 um port-1
channel, a 150 um port-0 channel and two outer bands of at least 30 um needs 581 rows, and two rows more leave room
for the snap of the macros' top edges:

::

   rows   = 583, core height 1,585.76 um
   die    = 2,411.28 x 1,607.52 um (1.5 : 1) = 3,876,181 um2, core 2,392.46 x 1,585.76 um = 3.794 mm2

The macros alone take 60.1% of that core. The floorplan notes derive the widths of the bands, channels and gaps from
the routing demand of the 1.3 top and give what the channels of the signed-off layout carry.

Floorplan
---------

The 512x32 macro has its port-0 data (din0, dout0, wmask0) on the south edge and its port-0 address and controls on
the west edge. Its port-1 data (dout1) and clk1 are on the north edge, and most of its port-1 address and csb1 on
the east edge. The lookup field is therefore three rows of two macros, one column per table copy, so that address
buses run north and south in the column gaps and data run east in the row channels. The middle row is mirrored
(MX), so that each inner channel carries one kind of port from two rows.

::

   +--------------------------------------------------------------------+
   |        | top channel (port 1 of row 3)              | LCT table 0  |
   |  west  | [c0.b2 R0]  gap  [c1.b2 R0]                +--------------+
   |  band  | channel (port 0 of rows 2 and 3)           |  sora_match  |  east
   |  pins  | [c0.b1 MX]  gap  [c1.b1 MX]                |  partition   |  pins
   |        | channel (port 1 of rows 1 and 2)           +--------------+
   |        | [c0.b0 R0]  gap  [c1.b0 R0]                | LCT table 1  |
   |        | bottom channel (port 0 of row 1)           |              |
   +--------------------------------------------------------------------+

- West band, about 250 um wide. It holds the GEM pins, FIFO, alignment, stub input, configuration and the copad
  builder, about 15,000 of the estimated cells, or about 0.24 mm2 in the band's 0.49 mm2. Copy 0's port-0 address
  pins face it directly.
- Lookup field. Two columns of 683.1 um have a gap of 60 to 80 um between them and on their west side, and three
  rows of 416.5 um have four channels of 100 to 150 um, 1,650 to 1,850 um of the 1,956 um core height. The read
  data registers and the copad decode sit in the channels, and decoded copads leave them eastward for the
  partition. Every dout pin is buffered within about 100 um.
- East region. It takes what remains of the width, 2,934 - 250 - 2 x 683.1 - 2 x (60 to 80) = 1,158 to 1,198 um
  (1,085 to 1,125 um at the smaller outline). ``sora_match`` sits in the middle with an outline of its own, set
  from its measured area. The LCT tables sit in the north-east and south-east corners with their port-1 edge toward
  the partition (table 0 mirrored) and a channel of at least 30 um on their outer edge. The LCT builder and the
  output registers run along the east edge.

=====  ============================================================================  =====
side   pins                                                                          count
=====  ============================================================================  =====
west   ``gem_cluster``, ``gem_bc0``, ``stub_word``, ``stub_strobe``, ``stub_bc0``,   321
       ``clk_core``, ``clk_gem``, ``rst_core_n``, ``rst_gem_n``, ``scan_en``,
       ``test_mode``, ``scan_in``
east   ``lct_word``, ``lct_strobe``, ``lct_bc0``, ``scan_out``                       74
=====  ============================================================================  =====

In releases 1.0 to 1.4 the west edge gave the 321 pins an average pitch of about 6 um, most of them 1.36 um apart in
one span. Release 2.0 keeps every pin's edge and order, scales its height with the die and keeps the 1.36 um
minimum, so the west pins span 880 um (floorplan notes, Pins).

Power grid
~~~~~~~~~~

Signals use met1 to met4. The grid has met1 rails and met4 straps on both levels, and met5 straps at the top only.
The met5 straps cross the SRAMs and the partition and join their met4 supply pins. ``sora_match`` routes on met1 to
met4 with its supply pins on met4.

The static IR drop limit is 3% per rail, counting each SRAM at 5 mW (Sora-LCT requirements, Requirements). The drops
of the two levels add, so it is split as 2% for the top and 1% for the partition, each measured from its own supply
pins.

Power
~~~~~

Sign-off's power at the sustained workload (the bench's workload run, all copad slots full) must stay at or below
85 mW. That figure counts each SRAM at 5 mW beside its own power, 40 mW for the eight, so the block itself may draw
45 mW. Under the workload a lookup port is selected in about one cycle of three, an LCT table's port 1 in about one
of two and its port 0 only for table writes. With the SRAM port clocks gated, the SRAMs draw about 10 mW in place of
33 mW. The SRAM figures rest on the macros' typical view, which charges a flat energy for each clock edge, and are
estimates.

Timing plan
-----------

Setup is closed at ss, 1.60 V, 100 C with 5% OCV, and hold at the fast corner (ff, 1.95 V, -40 C), both with
extracted parasitics and the uncertainties of the clock table. The shift mode is timed at 50 ns on both clocks.
After uncertainty and OCV about 11.5 ns of the 12.475 ns cycle is left for logic and wire.

The SRAMs have typical views only. Sign-off derates them by 10%, but the kit's own cells are 1.3 to 2.0 times
slower at ss than at tt, so every SRAM path is planned at twice its typical delay, and those figures are estimates. For
a read, the data leave on the falling edge, 6.24 ns after the rising edge, and the macro takes at most 0.53 ns at
typical, 1.06 ns as planned. That leaves 12.475 - 6.24 - 1.06 - 0.37 = 4.8 ns for the dout buffer, the wire to the
read data register and its setup. Address and control setup is 0.10 ns at typical and is planned at 0.21 ns.

============  ==============  ============================  ========================================
ports         budget          left for the block (ns)       first or last register
============  ==============  ============================  ========================================
``gem_*``     input 11.2 ns   24.95 - 11.2 - 0.75 = 13.0    FIFO entries in the west band
``stub_*``    input 5.0 ns    12.475 - 5.0 - 0.37 = 7.1     stub input register at the west pins
``lct_*``     output 6.2 ns   12.475 - 6.2 - 0.37 = 5.9     output register at the east pins
============  ==============  ============================  ========================================

What is left for the block is counted before setup, clock-to-output and OCV. The port budgets of ``sora_match``
follow from the top's floorplan and are set in the partition's own constraints. Its outputs are registered, and its
copad inputs come unregistered from the top's SEC-DED decode.

The hardest cycles are the pop with the table index (about 9.5 ns), the compare (about 7.3 ns), two selection levels
with a 7-bit distance, and the SRAM read returning across the field.

Cell budget
-----------

=================================  ===========  ================  ==========================
unit                               level        cells, estimate   cells, measured
=================================  ===========  ================  ==========================
GEM FIFO and alignment             top          5,000             3,103
stub input and configuration       top          2,000             626
copad builder                      top          8,000             3,985
coordinate lookup and decode       top          4,000             1,198, and the decode below
LCT builder                        top          3,000             872
copad decode, readback, outputs    top                            2,509
window buffer and compare          sora_match   6,000             7,710 for both rows
selection trees and payload        sora_match   6,000
total                                           34,000            20,003
=================================  ===========  ================  ==========================

The measured counts are those of the synthesis of the frozen RTL (``build/LEVEL/synth/units.txt``), buffers and
ties included. The partition is synthesized as one module, so its two rows have one figure. The total is about half
of the 38,000 cells that Sora-LCT requirements estimate, with COPAD_SLOTS at its top value of 8, so the planned
size is corrected to the measured one: about 20,000 cells of both levels at COPAD_SLOTS = 8. Nothing was added to
reach the old estimate, and the unit estimates above are kept as they were planned.

The cell ceilings are twice each level's estimate, 44,000 for the top and 24,000 for ``sora_match``. No instance in
any netlist, from synthesis to the routed design, may be outside the approved list. COPAD_SLOTS is already at its
top value, so the first synthesis, which put the total below the estimate of about 38,000 cells in Sora-LCT
requirements, corrected the planned size, and nothing was added to reach the estimate.

Spare cells
-----------

Both levels carry spare cells from release 1.3 on. They serve no function: they are a reserve of gates and
flip-flops that a later fix can wire in by changing only the metal and via layers, since the part has no budget for
new base layers. Every other cell of the netlists serves the function.

Mix
~~~

The spares come in units. Each unit holds 15 cells of the approved list and one tie cell:

=========================  =====  ===========================================================
cell                       count  typical use in a fix
=========================  =====  ===========================================================
``inv_2``                  2      polarity, a buffer pair
``buf_2``                  1      repair buffer on a rerouted net
``dlygate4sd3_1``          1      hold repair, in scan shift too
``nand2_2``                1      gating, enables
``nor2_2``                 1      clears, OR with an inverter
``and3_2``                 1      decodes, counter enables
``o21ai_2``                1      set and hold terms
``a22o_2``                 1      two-way selects, a21o with one input high
``o22a_2``                 1      qualified compares
``o211a_2``                1      enabled terms, o21a with one input high
``o221a_2``                1      counter next-state terms, as synthesis maps them here
``xor2_2``                 1      counter bits, compares
``mux2_2``                 1      selects, hold paths
``sdfrtp_1``               1      a register with asynchronous reset and scan input
``conb_1``                 1      tie cell of the unit
=========================  =====  ===========================================================

The logic kinds follow the gates that synthesis uses for the design's counters, compares and selects (a22o, a221o,
o221a, o22a and o211a are among the most common gates of both netlists). The buffer and the delay cell are there
because a fix reroutes nets and must repair them without new cells: release 1.1's change needed nine repair buffers
beside its 33 logic cells. A unit takes 151.4 um2 of spares and 3.8 um2 for its tie cell.

Islands
~~~~~~~

The units are grouped into islands. Each island is one unit in two rows (more units in two rows each where it is
enlarged), the cells 2 sites apart and the tie cell 1 site further from its neighbours, as legalisation requires.
The islands' centres are chosen from the registers' places on a global placement, so that every register of the level
lies within the island radius of an island (Manhattan distance). An island can land off its centre where the rows are
full or blocked, so the distances are measured again from the placed islands, and a register still beyond the radius
gets an island of its own.

In the partition the islands are planned and placed on its global placement, before legalisation. At the top they
are placed from a committed plan (``flow/sora_lct/spare_plan.txt``) right after the power grid, so that global
placement makes room for them. The plan is the flow's own planning on the top's placement without a plan (``make
spare-plan-sora_lct``). Islands dropped onto the top's global placement pushed the logic of the middle channel aside
in legalisation, and its worst path, the packet CRC into ``u_config.check_valid``, lost 0.32 ns of setup (Sora-LCT
run records, release 1.3). Placed from the plan, the registers move up to 42 um further from the islands than on
the placement the plan was made on, which the top's 50 um margin covers.

Release 2.0 plans the top's islands on the register places of its routed top where one exists (``make
spare-plan-sora_lct`` after a layout), since in the smaller outline a plan made on a placement without islands left
four registers up to 292 um from their island once the islands stood in the layout (run p91). The radius and the
margin stay. A group of the counter clear that needs more than one unit no longer enlarges the island nearest its
registers: it gets an island of its own, centred on its register with the most of the group's others within the
radius, and the cover of the other registers starts from these islands. Enlarging the island nearest each register,
as in 1.3, gave the ``illegal`` group three islands in the smaller outline and the spares came to 3.3% of the placed
cells, over the 3% that the spare check allows; enlarging one island for each group (p93 to p95) left the group's
island off its registers once the islands stood in the layout, and the fix of a group could not be mapped within
250 um.

===========  ==============  ===================  ===============================================
level        island radius   limit at sign-off    enlarged islands
===========  ==============  ===================  ===============================================
top          200 um          250 um               one of its own for each group of the counter
                                                  clear that needs more than one unit (below)
partition    130 um          150 um               none
===========  ==============  ===================  ===============================================

The radius is 50 um (20 um in the partition) below the limit, since placement, legalisation, the clock tree and
repair move registers after the islands are planned. An island is never put on a macro or within 10 um of one, nor in a row
segment shorter than 40 um (such segments beside a macro get no tap cell), and it avoids the soft blockages over the
channel mouths unless no place within 120 um of its centre is free. The flow writes the plan of every spare's place
that it used (``spares/islands.txt`` in the flow's results), and the spare map of each routed level (``views/LEVEL_spares.csv``)
lists every spare's instance, cell, place and tie net.

Every spare is named ``spare_iNN_uK_CELL_M`` (island NN, unit K) and its tie cell ``spare_iNN_uK_tie``. All of
them are fixed in place (FIRM in the database, FIXED in DEF) and marked do-not-touch before legalisation, so no
later step (clock tree, repair, scan, filler, antenna repair) moves, resizes or removes them.

Tie-off
~~~~~~~

Every input pin of a unit's spares, the register's D, SCD, SCE, CLK and RESET_B included, is on the low output of
the unit's own tie cell, a net of 42 pins. The high output is left open for a fix that needs a constant 1. Every
output is open. The register therefore has its clock pin at 0 and no load on the clock tree, is held reset with Q at
0, and is outside the scan chains. At the workload nothing in a spare switches, and a spare adds only its leakage.

Count
~~~~~

The count is set by the cover and by the enlarged islands, and comes to about 2.6% of each level's placed standard
cells (taps, fill, decaps and diodes not counted). The cover alone would give about 2% (23 islands of one unit at the
top); the six more units near the counter clear's registers add the rest. The routed layouts of release 1.3 (runs
p55 and p56) hold:

=============  ========  =====  ===========  ========  ============
level          islands   units  spare cells  share     area (um2)
=============  ========  =====  ===========  ========  ============
top            23        29     435          2.64%     4,500
partition      15        15     225          2.65%     2,327
=============  ========  =====  ===========  ========  ============

The spares add 0.09 points of utilization to the top's core (5.10 mm2) and 1.3 points to the partition's (0.18 mm2).
The leakage of a unit is 0.07 nW at tt, 25 C and 89 nW at ss, 100 C. Sign-off's power runs give the spare and tie
cells no internal or switching power at the workload, and 2.38 nW of leakage at the top (464 cells) and 1.23 nW in the
partition (240 cells). Each unit adds its tie net, about 75 um of wire within the island (2,195 um at the top and
1,109 um in the partition).

Islands of the counter clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter clear of release 1.1 (Sora-LCT interface, Changes from release 1.0) is the worked example of a fix. It
changed ten registers and added 33 cells in their input cones, and nine repair buffers. Its cones, traced in the
routed netlist of 1.1, fall into groups by register, and each group's cells map onto the spare kinds (and3b as
``inv_2`` and ``and3_2``, a21o as ``a22o_2`` with B2 high, a221o as ``a22o_2``, ``nor2_2`` and ``inv_2``, o21a as
``o211a_2`` with C1 high, every other gate as its own kind):

=================================  =====  ===========  ==========================================================
registers                          cells  spares       on the spare kinds
=================================  =====  ===========  ==========================================================
``response[1:0]``                  22     26           7 inv_2, 5 o22a_2, 4 o221a_2, 3 a22o_2, 2 and3_2, 2 nor2_2,
                                                       1 o211a_2, 1 o21ai_2, 1 nand2_2
``u_config.illegal_pending[4:0]``  7      7            3 o211a_2, 2 and3_2, 1 o221a_2, 1 inv_2
``u_config.stub_pending``          2      2            1 a22o_2, 1 and3_2
``u_config.gem_pending``           1      2            1 inv_2, 1 and3_2
``u_config.overflow_pending``      1      1            1 o211a_2
repair buffers of the change       9      9            9 buf_2
total                              42     47
=================================  =====  ===========  ==========================================================

The island nearest the response registers holds five units and the one nearest ``illegal_pending`` three, so that
each group's cells lie in the islands within the 250 um limit of its registers. The spare check takes each group's
cells from those islands, nearest first, and what one group takes is gone for the next.

Using a spare
~~~~~~~~~~~~~

A fix is made on the routed database of the release, without removing fill and without legalisation, so that no
cell moves. Its new logic is mapped onto the kinds of the islands near the changed registers, an unused input going
to the unit's tie net or its tie cell's high output. Each spare pin that the fix uses is cut from the tie net and
joined to its new net, and the spare's do-not-touch mark is cleared for it. Only the nets whose pins change are
routed again, with every other wire held. The wiring changes on mcon, met1, via, met2, via2, met3, via3 and met4
only. Every cell pin is on li1 and is reached through mcon, whose via carries a li1 pad of its cut's size on the pin,
so the li1 mask does not change. Rerouted nets are repaired with the islands' buffers and delay cells, and an
antenna fault is mended by a jumper to a higher metal, since a fix can add no diode.

A spare register is clocked from a leaf net of the same clock and clock gate as the registers it joins (a
clk_core register of the configuration band from a leaf of the free clk_core tree, for instance), which adds one
load to that net, and its RESET_B goes to the reset net of those registers or to the high output. To keep full scan,
its SCE is joined to the nearest ``scan_en`` net and it is stitched into the nearest chain of its clock: SCD takes
the Q of a flip-flop of that chain, and the next flip-flop's SCD takes the spare's Q, through the unit's delay cell
if shift hold at the fast corner needs it. The chain then grows by one, which changes the test patterns, and the
scan shift simulation reads the new length from the netlist. After a fix, the clocks, slack and, for the partition,
its timing views are run again.

The fix is judged by sign-off's frozen table against the release's routed layout: ``keep`` holds ``base_layers``
with the ports, pins, pin order and outline, and ``layers`` holds via4 and met5, the masks above the fix's wiring.
li1 is not held there, since the check counts each new mcon via's li1 pad as a li1 change; a check of the project
shows instead that every li1 pad of the rerouted nets lies on a li1 pin of its own net, before and after. A used
spare keeps its cell and place, so ``except`` stays empty. The spare check then takes the list of the used spares
(``--used``), whose pins it no longer holds to the tie-off.

The trial fix (``make spare-trial``) does this on the routed top: it wires a unit's ``inv_2`` pair into one
functional net and a ``buf_2`` into another, routes the changed nets with every other wire held, and is judged by
``signoff/sora_lct_trial.toml``. Its bad cases add one buffer, which the frozen table must refuse, and move one li1
pad off its pin, which the pad check must refuse.

Checks
~~~~~~

``make spare-check`` reads each level's sign-off layout with the plan that its flow placed and the cell library's
LEF, and fails if a planned island or spare is missing or not fixed at its planned place, if the share leaves 1.5%
to 3%, if an island lacks any cell of the mix, if a spare input pin is open or on another net than its unit's tie
net, if a spare output or a tie cell's high output is connected, if a tie net reaches another unit, if a register is
farther than the limit from an island centre, or if a group of the counter clear does not find its spares. Its bad
cases are copies of the top's layout with one fault each: an island removed, a spare's clock pin left open, a spare
output or a tie's high output on a functional net, a spare moved by a site, a register far from every island and the
response group's island without its ``o22a_2`` cells. The chain trace of the scan shift simulation fails if any
flip-flop but the spares is on no chain, and its bad case is the partition with one spare renamed.

Release 1.4 plan
----------------

Release 1.4 is a metal-only change on the routed top of release 1.3. It adds the sticky STATUS bit ALIGN_LOST,
moves ID to 0x5C7A03, and feeds the partition's clock pin from an earlier net of the clk_core tree, so that the
partition's port registers are clocked within the 0.3 ns that its port budgets assume. Every cell of 1.3 keeps its
master and place, fill and the used spares included. Only the wiring from mcon to met4 changes, and the partition is
not changed. The RTL and test changes are patches of the 1.3 sources (``eco/``), so that release 1.3 still builds
from its commit and ``make signoff`` lays the ECO out on the 1.3 top that it builds.

Function
~~~~~~~~

STATUS[4] (ALIGN_LOST) reads 1 once STATUS[3] has fallen from 1 to 0 since the last COUNTER_CLEAR or core reset,
so that a loss of alignment between two reads of STATUS is seen even when the stream has aligned again. STATUS[3]
changes only at phase-B edges, and ALIGN_LOST is set at the edge at which it falls. A COUNTER_CLEAR clears it at
its edge and, as for the counters, keeps a fall at that same edge. The two cannot meet in this design, since a
clear takes effect at a phase-A edge and the alignment unit's phase-B copy is the load cycle registered, which is
never a phase-A cycle. The table gives the special cases.

==================  =========================================================================================
event               ALIGN_LOST
==================  =========================================================================================
core reset          cleared, with every register of the configuration band
GEM reset           unchanged, since the reset clears STATUS[3] right after a clk_core edge, with the rest of the
                    read side, which is no fall. The pop at that edge is judged as at any other.
strobe restart      STATUS[3] is updated at the restart edge as at any phase-B edge. After the next lock, the
                    first pop finds no stub labels unless the locking crossing carries stub_bc0, so STATUS[3]
                    falls there and sets ALIGN_LOST. A lock on the marker crossing changes neither.
COUNTER_CLEAR       cleared at its phase-A edge (E(N)+2). A fall at the phase-B edge before it is cleared with
                    it, and one at the phase-B edge after it sets the bit again.
==================  =========================================================================================

Cones
~~~~~

The patched sources were synthesized by the same script as 1.3's (``make eco-synth``, 12,363 standard cells
against 12,336), and the two netlists were compared register by register. The comparison leaves exactly three points: the
new register ``u_config.align_lost``, which has no partner in 1.3, the data of ``response[0]`` (ID bit 0), and the
data of ``response[4]`` (STATUS bit 4), which rests on the new register. Synthesis builds the new register's next
state as one ``a32o`` of aligned_status, the alignment unit's phase_b, the inverted alignment term, ALIGN_LOST and
the inverted clear, and folds the two readback bits into its ``a211o`` trees of the read mux. Neither form is a
spare kind, so the change is mapped by hand onto nets that the routed 1.3 top already has:

================================  ===========================================================================
net of 1.3                        function
================================  ===========================================================================
``_2675_``                        aligned_status (STATUS[3]), the flip-flop's Q
``u_align._0942_``                its next state, equal to Q but at a phase-B edge
``u_config._0181_``               inverted COUNTER_CLEAR, as the counters take it
``_4641_``, ``_4875_``            read address equal to 0x05 and to 0x00
``_4807_``, ``_4702_``            readback bits 4 and 0 of 1.3, each ahead of its rebuffer to the response register
``clknet_leaf_19_clk_core``       free clk_core leaf of aligned_status and of the counters next to island 13
``net3246``                       core reset of those counters
``scan_enable_leaf_113``          scan enable of aligned_status
================================  ===========================================================================

A fall is aligned_status at 1 with its next state at 0, so ALIGN_LOST's next state is ``Q & !D | ALIGN_LOST &
!clear`` of the aligned_status flip-flop. STATUS bit 4 of 1.3 reads 0 at address 0x05 and ID bit 0 reads 0 at
address 0x00, so a multiplexer selected by the 0x05 decode and an OR with the 0x00 decode give the new readback.
Everything comes from unit 0 of island 13, 30 um from aligned_status and 70 um from the read mux, which no group of
the counter clear draws on:

================================  =========  ====================================================================
spare                             kind       wiring
================================  =========  ====================================================================
``spare_i13_u0_inv_2_0``          inv_2      A from ``u_align._0942_``
``spare_i13_u0_a22o_2_0``         a22o_2     ``_2675_`` and the inverter for the fall, ALIGN_LOST and ``u_config._0181_``
``spare_i13_u0_sdfrtp_1_0``       sdfrtp_1   ALIGN_LOST. CLK on the leaf, RESET_B on ``net3246``, SCE on the scan enable
``spare_i13_u0_mux2_2_0``         mux2_2     S from ``_4641_``, A0 from ``_4807_``, A1 from ALIGN_LOST, to ``rebuffer3247``
``spare_i13_u0_o22a_2_0``         o22a_2     both pairs from ``_4702_`` and ``_4875_``, to ``rebuffer3233``
================================  =========  ====================================================================

The new flip-flop joins chain 2 between aligned_status and ``u_align.gem_label[0]``: its SCD takes aligned_status's
Q, which it reads anyway, and gem_label[0]'s SCD takes ALIGN_LOST. Both neighbours sit on the same clock leaf, so no
delay cell is needed for shift hold. Chain 2 grows from 411 to 412 flip-flops. The plan is the edit list
``flow/sora_lct/eco_1.4.txt``, which the ECO stage reads.

Partition clock
~~~~~~~~~~~~~~~

In 1.3 the clock hook fed the partition's clock buffer (``clock_buffer_u_match_clk_core``, a ``buf_8`` beside the
pin) from ``clknet_7_5_0_clk_core``, a level-7 net that arrives at 1.85 ns at the slow corner. The hook searched the
free nets within 400 um of the pin first and stopped there once it had four candidates, and it estimated each by
its arrival plus 0.4 ns. All nets within 400 um are level 7 and below, so the best of them missed the aim by
+0.398 ns at the tree step, and the routed top had the partition's registers 0.440 ns late at the slow corner. The
earlier rising nets of the tree, at levels 1, 3 and 5, lie 1,000 um and more from the pin.

The change moves the buffer's input to ``clknet_5_2_0_clk_core``, a level-5 net driven by an ``inv_16`` that
arrives at 1.34 ns and whose met4 wire ends at x = 1,950 um, about 340 um from the buffer. No spare buffer is needed.
The net feeds three level-6 inverters and, below them, 839 sinks with ten of the SRAM clock pins, so it keeps its
wires and its non-default rule: the new pin is reached by a branch that the router draws, under the same rule, from
a point on the net's met4 wire (x = 1,950.625 um, y = 1,176.0 um) to the buffer's input, and the branch's wiring is
joined to the net's. ``clknet_7_5_0_clk_core`` loses the buffer and is routed again, which shortens it. The hook
stays as 1.3 built it, since the base must rebuild unchanged. The next full layout lets the hook search every reach
and rank the candidates by the estimated arrival at the pin rather than at the driver.

Estimate
~~~~~~~~

Timing of the edited netlist and of the start, both on the placement's estimated parasitics (``make eco-estimate``):

========  ==================  ==================  ====================  ==================================
corner    pin, 1.3 (ns)       pin, 1.4 (ns)       registers' mean (ns)  partition late, expected (ns)
========  ==================  ==================  ====================  ==================================
ss        1.992               1.556               3.098 to 2.975        0.440 - 0.436 + 0.123 = +0.13
tt        1.180               0.927               1.792 to 1.717        0.259 - 0.253 + 0.075 = +0.08
ff        0.832               0.655               1.253 to 1.197        0.171 - 0.177 + 0.056 = +0.05
========  ==================  ==================  ====================  ==================================

The registers' mean moves too, because ``clknet_7_5_0_clk_core`` loses the long branch to the buffer and
``clknet_5_2_0_clk_core`` gains one. On the new paths the worst setup slack at the slow corner is +1.09 ns (into
``response[4]``) and the worst hold slack at the fast corner +0.34 ns, which is the shift path from ALIGN_LOST into
gem_label[0]. Every pin that the plan wires is reported, the new flip-flop's reset (+3.37 ns of removal slack at the
slow corner) and the moved rebuffer inputs included. Across the partition's boundary, paths from the partition into
the top lose hold at the fast corner and paths into the partition lose setup at the slow corner, since the
partition is clocked earlier than in 1.3. The whole top's setup falls from +0.787 to +0.699 ns on these parasitics,
so a margin somewhat below 1.3's +0.883 ns is expected from the moved tree. The placement's parasitics do not see the
routed clock wire, so the lateness across the boundary is taken from the flat timing of the routed layout, not from
this table.

Five spares are used (one each of inv_2, a22o_2, sdfrtp_1, mux2_2 and o22a_2). 17 nets are routed again: the 5 new
nets, the unit's tie net, the 10 nets that gain or lose a pin and ``clknet_7_5_0_clk_core``. The branch adds wire to
an 18th, ``clknet_5_2_0_clk_core``. The sign-off goal allows 27 rerouted nets. The routed nets had 2,920 um of wire,
and about 1,200 um more are expected, a third of it the branch.

Checks
~~~~~~

The ECO is judged by its own configuration (``signoff/sora_lct_eco.toml``), which includes the top's locked limits.
Its frozen table starts from the 1.3 top that ``make`` builds, so ``make eco-base`` first holds that top and the
partition to the release's cells with their masters and places, the power grid and the die (``views/1.3/base.txt``,
written from the release layouts of 1.3). The mask list (``make eco-masks``) compares the GDS of 1.4 with 1.3's layer
by layer, flat wherever the cells differ, and fails if a layer below mcon, via4 or met5 differs. The li1 pad check
(``make eco-pads``) shows every li1 pad of the rerouted nets on a li1 pin of its own net. The spare check takes the
used spares, the chain trace counts the used spare flip-flop and fails if it is on no chain, and every path through
the used spares is reported on the sign-off parasitics (``make eco-spare-paths``). Each of these checks has a bad case
that it must refuse.
