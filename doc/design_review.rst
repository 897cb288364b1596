Sora-LCT design review
======================

The plan was reviewed before any design work, by reading only, in three parts: ordinary operation, limits with
errors and mode changes, and budgets. Each finding below comes with the case that fails it and its fix in
Sora-LCT specification. The status says whether the covering test or run exists and passes.

R19 to R22 came from a second reading of the plan after the RTL freeze. Each case was first written as a test or
a check and run on the design as it then stood. R19 and R21 failed there and were fixed in the RTL, R20 passed
unchanged, and R22 was settled in the specification.

R23 to R28 came from a reading of the signed-off design before hand-off. R24 reopened the frozen RTL, and R28
added a stop at elaboration. The others were settled by new checks and tests, each first seen to fail on a bad
input.

R29 to R34 came from two readings of the plan for release 1.2 (a clock gate on each SRAM port, for power) before
its first layout that was signed off, against the specification's ordinary operation, resets, table writes, scan
shift and capture, the first access after each reset, and the budgets. The function at the ports was found
unchanged in every case.

R35 to R48 came from a reading of the spare-cell plan for release 1.3 (Sora-LCT specification, Spare cells) and of
its flow hook and check, before the layouts that were signed off, against ordinary operation, scan shift and
capture, resets, hold at the fast corner, the power goal, the slot, sign-off's logic checks and whether a metal-only
fix can be made and judged. A development layout of the partition with spares had passed sign-off but for its
record. Each finding was settled in the plan, the hook or the check before the release layouts.

R49 to R57 came from a reading of the plan for release 1.4 (Sora-LCT specification, Release 1.4 plan), of its RTL
and test patches, of the ECO stage and of a first development layout of it, against ordinary operation, the clear,
resets and restart, scan shift and capture with chain 2 one flip-flop longer, hold at the fast corner, the slot and
the equivalence. The reading evaluated the mapped cones on the 1.3 netlist and timed both layouts with extracted
parasitics. The function, resets and scan stitching were found as the plan says. The first layout had routed the
level-5 clock net again whole, which R49 changed before the release layouts.

R58 to R70 came from a reading of the floorplan plan of release 2.0 (Sora-LCT floorplan notes, from Outline to
Channels and keep-outs) and of the scripts that carry it out, with a first full layout of the plan (p79) at hand:
the data flow across the field, channel capacity against demand, the boundary's timing, the clock at the partition
and the SRAM clock pins, the drop with the new grid, the spares' reach, scan order and pin access on the shorter
edges. The reading recomputed the plan's arithmetic, measured the layout with the project's channel and supply
scripts and timed it with the flow's parasitics. Each finding was settled before the layout that was signed off
(p96).

R80 to R84 are defects of the alignment and the GEM reset in release 2.1, each shown by a case run on its RTL, or
for R84 by a check run on its synthesized netlist, and mended in release 2.2 (Sora-LCT interface, Changes from
release 2.1). Release 2.2 mended R80 only in part, and release 2.3 completes it, with two more cases that fail on
2.2's RTL.

R71 to R79 came from a reading of the clock-tree plan of release 2.1 (Sora-LCT floorplan notes, Clock tree) and
of the scripts that carry it out, with its first full layout (p124) at hand: skew against the data paths that used
it, hold at the fast corner, the feeds of the partition and the SRAMs, scan shift across both clocks, and clock
power. The reading timed both the 2.0 and the p124 layouts flat, top and partition, on sign-off's parasitics. R71,
R73, R75 and R76 changed the flow before the layouts that were signed off; the others were settled in the notes or
by a check that already stood.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The window shifts every crossing, but the payload was read three cycles after the compare. A winner from
       crossing N-1 was gone and other indices pointed one crossing off, so LCTs took another copad's position and
       bend.
     - serious
     - The window holds four crossings, and the payload stage offsets the winner's index by the shift in between.
     - ``+test=review`` (only match in N-1, N or N+1 with an unrelated copad in the same slot of another crossing)
     - passes
   * - R2
     - Two muons whose four stubs all match one copad. Ranking alone sent c0a0 and c0a1, so cathode 1 never left the
       block and a ghost went out.
     - serious
     - Slot 1 takes the complementary pairing of slot 0, and a pairing that shares a stub only when the
       complementary one forms no LCT.
     - ``+test=review`` (two muons in every quality order), ``+test=random``
     - passes
   * - R3
     - An empty crossing whose source cleared the valid bits but left stale fields decoded as a configuration
       packet and overwrote a table or register in mid-run, unseen by SEC-DED.
     - serious
     - Every field of an invalid stub is zero. A packet carries a key and a CRC-8, and a word that fails them is
       ignored and counted (BAD_PACKET).
     - ``+test=config`` (stale-field crossings and corrupted packets)
     - passes
   * - R4
     - The buses carry no crossing marker, and the pointer synchronization varies by a core cycle, so no fixed delay
       can pick the GEM word of a given crossing.
     - serious
     - ``gem_bc0`` and ``stub_bc0`` are sideband pins timed with their buses, with ``stub_strobe`` and
       ``lct_strobe`` for the phase.
     - ``+test=align``, ``+test=align_phase2``
     - passes
   * - R5
     - A stub bc0 one crossing late for one orbit made the read side hold a word that it could never discard, so
       every copad met the wrong crossing until reset. An early bc0 failed at once, and a long wait after reset
       filled the FIFO.
     - serious
     - The read side can hold, and can discard a second word in phase B. It moves only when a new offset repeats,
       counts single mismatches, and delivers copads only while aligned. A write into a full FIFO is dropped and
       counted.
     - ``+test=bc0`` (late, early, missing and shifted bc0), ``+test=fifo`` (full and empty FIFO, counters read
       back)
     - passes
   * - R6
     - Pop, pair test and nearest-partner choice took 11.9 to 18.4 ns at ss against 11.5 ns, and the lead from the
       FIFO write to the stub register is 11.5 cycles, not 12, so a second build cycle did not fit either.
     - serious
     - The pop cycle registers only the centre pad and table index. The partner test finishes in the next cycle
       beside the lookup, and the decode feeds the window register directly, so the path needs 9 of its 10.5
       cycles.
     - routed timing of sora_lct at ss, run p20: pop register +3.541 ns; ``+test=align`` and
       ``+test=align_phase2`` (two clk_gem phases)
     - passes
   * - R7
     - Two rows of three 512x32 macros, the partition and the LCT tables needed 2,939 to 2,979 um across a core of
       about 2,934 um, and put 42 pins of each LCT table against the core edge.
     - serious
     - The lookup field is three rows of two macros, one column per copy. The east region holds the partition with
       the LCT tables in its corners and a channel on their outer edge.
     - floorplan script and its CI check, routed layout at the frozen outline (run p20)
     - passes
   * - R8
     - In scan shift the flops that drive csb0, web0, addr0 and din0 carry scan data while the SRAMs are clocked,
       so every test wrote random words into the tables.
     - serious
     - The SRAM wrappers hold csb0, csb1 and web0 inactive while ``test_mode`` is 1, and the tables are written
       again after a test.
     - scan shift simulation (no write enable reaches a macro)
     - passes
   * - R9
     - At 6 slots a copy's third slot read port 0 in phase B and met table writes. At 7 slots the split was not
       defined.
     - minor
     - COPAD_SLOTS is 6 or 8, and a copy's slots take (port 0, A), (port 1, A), (port 1, B), (port 0, B) in that
       order, so at 6 slots a write displaces nothing.
     - ``+test=tables`` (table writes under full traffic)
     - passes
   * - R10
     - A 4-bit half-width bounded every matched bend to 15 half-strips, so 225 of 256 LCT table words could not be
       reached and the bend clamp never acted.
     - minor
     - The entry holds a 7-bit half-width, a 6-bit low wire group and a 5-bit span. The bend spans -127 to 127
       with no clamp.
     - ``+test=review`` (bends at both ends of the range)
     - passes
   * - R11
     - A wide cluster was looked up by its first pad, so a narrow cluster two pads away could win a stub at the wide
       cluster's centre.
     - minor
     - The table is addressed by the centre pad, pad + size / 2.
     - ``+test=review`` (wide clusters)
     - passes
   * - R12
     - Realigning the phase on one bad strobe moved in-flight work onto the other phase, where table writes meet
       reads, and about half of all resets counted a false error.
     - minor
     - The first strobe after reset sets the phase. Two bad strobes in a row restart the core pipeline and keep the
       LCTs invalid for 11 cycles.
     - ``+test=strobe``
     - passes
   * - R13
     - Valid bits in the clock-gated window and pipelines were not reset, so stubs after a mid-traffic reset could
       meet copads from before it, and LCT valid bits were unknown after power-up.
     - minor
     - Every valid bit in the window and the pipelines is reset.
     - four-state simulation after reset, ``+test=reset_core``, ``+test=reset_gem``
     - passes
   * - R14
     - A pad above 191 indexed the next eta partition's entry, or selected no macro and registered an undefined
       word.
     - minor
     - The copad builder drops such clusters and counts them (ILLEGAL_PAD).
     - ``+test=random`` (illegal pad addresses)
     - passes
   * - R15
     - The 512x32 macro has most of its address and control pins on its side edges, not on its data edges.
     - minor
     - Column gaps of 60 to 80 um are kept as address channels.
     - floorplan script and its CI check, routed layout
     - passes
   * - R16
     - Sign-off derates the typical-only SRAM views by 10%, while the kit's cells are 1.3 to 2.0 times slower at ss.
     - minor
     - SRAM paths are planned at twice their typical delay, and every dout pin is buffered within about 100 um.
     - routed timing of sora_lct at ss, run p20: SRAM read data +1.502 ns against a 0.470 ns arc, SRAM
       inputs +1.204 ns against a 0.103 ns setup. The distance from each dout pin to its first buffer is
       not measured.
     - passes
   * - R17
     - The estimates were 5,000 cells for the copad builder, which needs 7,000 to 10,000, and 18,000 for the
       partition, which needs about 10,000 to 12,000.
     - minor
     - The estimates are 22,000 for the top and 12,000 for the partition, and the ceilings follow from them.
     - cell counts at the first synthesis: copad builder 4,078, partition 7,812, both below the estimates
     - done
   * - R18
     - Three selection levels with an 8-bit distance took about 11.7 ns, more than a cycle.
     - minor
     - The levels are split 2, 2 and 1 over edges E(N)+3 to E(N)+5, with the payload read after level 5.
     - routed timing of sora_match at ss, runs p14 and p19: setup +0.964 ns
     - passes
   * - R19
     - ``rst_core_n`` falls a few hundred picoseconds before the clock edge at which a table write to row 100 is at
       the SRAM pins, while slot 3 holds row 300. The asynchronous clears drop the write request and turn the
       address multiplexer while web0 is still rising, so the SRAM can write a mix of both rows with valid check
       bits, which SEC-DED never reports. Setup and hold analysis does not time the clear.
     - serious
     - ``sora_core_reset`` samples the pin in two synchronizer stages and a third register. The SRAMs are
       deselected from the second stage, and the core's clears follow one cycle later, at a clock edge.
     - reset path check on the synthesized top in CI and on the routed top after sign-off (no path from a reset
       pin to an SRAM input through clear arcs; on the netlist before the fix it found rst_core_n reaching web0,
       csb0 and addr0 of the copad macros). ``+test=reset_core`` (a table write at the second edge after the pin
       falls is carried out, the one a cycle later is lost)
     - passes
   * - R20
     - A layer-1 cluster at eta 2 with pad 190 and size 5 has a legal pad, but pad + size / 2 = 192 gives index 576,
       eta 3 pad 0. At eta 7 the index 1,536 selects no macro. Dropping every cluster that runs past pad 191 would
       give other LCTs and counts.
     - minor
     - None needed. The centre pad is min(pad + size / 2, 191), so the index stays in the cluster's own eta
       partition, and only a pad above 191 drops a cluster (specification and RTL before this reading).
     - ``+test=review`` (pad 190, size 5 at eta 2 and 7, with different table words at indices 575, 576 and 1,535)
     - passes
   * - R21
     - Strobes at cycles 0, 2 and 4, then one cycle early at 5, 7 and 9. The restart unlocked the phase but kept
       the stub labels, so stub crossing N+1 carried label N and met GEM crossing N as aligned. Wrong LCTs left as
       valid until the marker offset repeated on the next orbit. A strobe three cycles late moves the count the
       other way.
     - serious
     - A strobe restart makes the stub labels invalid, so copads enter the window again only after the next
       ``stub_bc0`` has set them.
     - ``+test=strobe`` (restarts after a strobe one cycle early and one three cycles late, with only crossing N
       matched, and STUB_BC0_MISMATCH read back)
     - passes
   * - R22
     - A source that sends a window-register write in the first cycle after ``rst_core_n`` rises loses it without a
       count, because the core is still in reset, and the stub port has no ready signal to wait for.
     - minor
     - ``lct_strobe`` stays low until 11 cycles after the first crossing that the core takes, and sources send
       configuration packets only after the first ``lct_strobe`` pulse after a release (Sora-LCT interface, Resets
       and restarts).
     - ``+test=reset_core`` (a packet in the first cycle with the pin high is ignored without a count, and one
       sent after the first ``lct_strobe`` is taken)
     - passes
   * - R23
     - The outline was fixed at RTL freeze, but no sign-off limit held it. A rebuild that grew the die or changed
       its aspect would still pass.
     - minor
     - The specification's limits carry goals on the die area (at most 5,192,079 um2, the frozen die) and on the
       aspect (die width over height between 1.49 and 1.51).
     - sign-off goals of ``sora_lct`` (runs p25 and p27)
     - passes
   * - R24
     - The clock gates of the lookup (hold, read) and the LCT builder (rank, word, check) took test_mode as their
       test enable, so they were open in capture cycles. The read gate's enable stuck at 1 changed no captured
       value in test mode, and capture patterns tested none of their enables.
     - serious
     - Both units take scan_en as the test enable, as every other gate does. The gates are still open in shift.
     - ``+test=reset_core`` (capture mode entered while LCTs are in the builder, so the word gate's registers must
       hold at a phase-B edge); scan shift simulation (every chain shifts through the gated registers). Only the
       word gate can be seen at the ports; the other four enables are tested by scan capture alone.
     - passes
   * - R25
     - Each SRAM dout pin is to be buffered within about 100 um, but the distance was never measured. A read data
       register placed across the macro field would add wire delay to the half-cycle read path unseen.
     - minor
     - ``make sram-dout`` measures the nearest load and the routed length of every used dout pin on the routed top,
       and fails past 100 um. No pin was beyond it, so the placement was not changed.
     - sram dout check in make signoff (runs p25 and p27, worst 83.0 um on an LCT table's dout1)
     - passes
   * - R26
     - The SRAM views are typical only, and the plan holds every SRAM path to twice its typical delay, but the
       review paths gave only the worst slack and one arc. A path with a larger arc and less slack could fail
       with its arc doubled.
     - minor
     - ``make review-paths`` times every SRAM pin of each group (address, select and write enable of port 0,
       address and select of port 1, dout0, dout1) on both macro types, and fails when any slack less one more
       arc is negative.
     - review paths in make signoff (runs p25 and p27, worst +1.240 ns on a lookup dout0, an estimate)
     - passes
   * - R27
     - The fifo run left 86 output cycles unchecked, because the pointer synchronization decides whether the last
       dropped GEM word is a bc0 word. A wrong LCT after a stall would pass there.
     - minor
     - The model's synchronizer outcomes are grouped into branches, each with its own expected file, and the
       bench holds the design to one branch for the whole run.
     - ``+test=fifo``, ``+test=bc0``, ``+test=reset_gem`` (two unchecked cycles each, after reset)
     - passes
   * - R28
     - The top took COPAD_SLOTS from 6 to 8, but the copad builder compacts into eight slots only and the
       partition is hardened at eight. A top built at 6 would elaborate into an untested block.
     - minor
     - The top stops at elaboration, with a message, for any size other than 8, and the specification names 8
       as the built size.
     - size check in CI (6 and 7 stop, 8 elaborates)
     - passes
   * - R29
     - OpenRAM's control logic registers the select on the port's own clock and keeps the word line, the sense
       enable and (after a write) the write driver on while the clock is low. With the port's clock gated low after
       an access, that row's word line stays on, with precharge off, until the port's next access: an LCT table's
       port 0 after its last table write for the rest of operation. The macro's views do not describe that state.
     - serious
     - A reading of the macro's netlist found the failing case: a read held open on port 1, its word line on a row
       that port 0 then writes (a copad table write after a port-1 read of the same row, whose own read the bypass
       drops; an LCT table write after a port-1 read), so that the write fights the cell's held port-1 side.
       Port 1 now takes an edge in every cycle that writes on port 0, and port 0 the edge after each write, so the
       ports' accesses stay apart as with a free clock. A read stays open between its port's edges, as at a slower
       clock: the write driver and the sense enable end after the replica delay, the bit lines float as they do
       when idle, and no static path shows in the netlist.
     - ``make port-clocks`` requires both edges (fault ``table_read_kept_at_write``); ``make sram-slice``, a
       transistor-level slice of the macro (3,386 devices standing for 275,266) with a port-1 read and a port-0
       write each held open for 3 us, at ss and ff
     - passes for the stored data at ss and ff (without the release edges a write is lost at ss); the slice's
       read data out is not judged
   * - R30
     - A port's gate enable held at 1 changes no output: scan capture holds every port deselected, sign-off's
       mutant check replaces such a mutant as changing no output, and a stuck port adds only about 1.5 mW.
     - minor
     - The SRAM port clock check runs the bench with a watch that fails on a port clock edge in a cycle that does
       not select the port, and with the copad tables' schedule held to the specification's table.
     - ``make port-clocks`` in CI and make signoff; fault ``lookup_read_gate_stuck_on``; bad cases with the gates
       held open and bank 0 selected for every slot
     - passes
   * - R31
     - The SRAMs' view charges a flat 13.8 pJ (512x32) or 9.6 pJ (256x32) on each edge of each port clock,
       selected or not. In the macro's netlist a deselected edge fires no word line, sense amplifier, precharge or
       write driver, and a simulation of its control logic and input registers gave about 3.7 pJ for a port. The
       saving in silicon is then about 3.4 mW, not the 23 mW that sign-off shows, and the 65 mW of release 1.1 is a
       figure of the same view.
     - serious (for the power goal)
     - None in the design: the goal is the specification's sign-off figure, which rests on the kit's view. The
       specification, the integration notes and the README state the SRAM power and its saving as estimates of that
       view.
     - sign-off power (the SRAMs' figures are the view's)
     - open, stated
   * - R32
     - A top run without the partition's own sign-off report counts ``sora_match`` at 0 mW, so a power goal of
       85 mW would pass a block of up to about 55 mW of its own.
     - serious
     - ``make signoff`` signs off the partition before the top, and the top's levels check needs the partition's
       passing report on the same GDS, so every full sign-off of the top counts the partition's own 10.70 mW. The
       run records give the power by part with the partition's figure.
     - make signoff (the partition's 10.70 mW in ``power_mw``)
     - passes
   * - R33
     - The specification said that no register takes dout in a cycle after a deselected edge. An LCT table that is
       not read for slot 1 still has its dout taken into ``word[1]``, and the lookup's holding registers take dout
       for invalid slots.
     - minor
     - The specification now says that such words are masked by their valid bits (``word_valid``,
       ``formed_read``), which was already the case and is what the bench sees.
     - every bench run, with a held or an undefined dout
     - passes
   * - R34
     - The fault ``sram_writes_in_shift`` applied to the gated wrappers only with a fuzz factor, since its context
       still had the macro clock on ``clk``.
     - minor
     - Its context is taken from the present wrappers.
     - sign-off fault check at a release
     - passes
   * - R35
     - Release 1.1's counter clear, the plan's worked example, needed nine repair buffers beside its 33 logic cells,
       and its cones were 2 ns short before repair. A fix on spares at fixed islands needs as much repair, and the
       mix had no buffer or delay cell, which a metal-only fix cannot add.
     - serious
     - Each unit holds a ``buf_2`` and a ``dlygate4sd3_1``, and the nine repair buffers are a group of the counter
       clear that the check must find near its registers. An antenna fault of a fix is mended by a jumper, since no
       diode can be added.
     - spare check (group repair); trial fix
     - passes (spare check, p58)
   * - R36
     - Nothing showed that a metal-only fix can be made and judged: the project's fix flow of 1.1 adds and places
       cells.
     - serious
     - A trial fix on the routed 1.3 top wires spare cells into a functional net by metal alone, routes only the
       changed nets with every other wire held, and is judged by the frozen table with ``base_layers`` kept.
     - trial fix (run record of 1.3)
     - passes (trial fix, p61)
   * - R37
     - Every cell pin is on li1 and reached through mcon, and a spare's output or a tie's high output has no mcon yet.
       A frozen table whose layers are met1 to met4 with via to via3 would fail every real fix.
     - serious
     - The plan names the wiring layers of a fix: mcon, met1, via, met2, via2, met3, via3 and met4. The trial fix
       showed that the frozen table's ``layers`` holds the layers it names, so a fix's table holds via4 and met5,
       and a check of the project shows that the li1 pads of the new mcon vias lie on their nets' li1 pins.
     - trial fix, frozen check; pad check with its bad case
     - passes (trial fix, p61)
   * - R38
     - The spare check passed a layout with a spare's clock pin left open and one with a tie cell's high output on a
       functional net, since it looked only at pins found on nets and skipped tie cells.
     - serious
     - The check reads each spare's pins from the cell library's LEF: every input must be on its unit's tie net,
       every output and each tie's high output open, and a tie net must reach its own unit only. Each rule has a bad
       case.
     - ``make test-spare-check`` (seven bad cases) in make signoff
     - passes (seven bad cases fail, p58)
   * - R39
     - The counter clear's islands were counted together, but its cones belong to registers up to 2,000 um apart,
       so a group could pass on cells from an island far from its registers.
     - serious
     - The cones were traced per register in 1.1's routed netlist. Each group takes its cells from the islands
       within 250 um of its registers, and the islands nearest the response and ``illegal_pending`` registers hold
       five and three units.
     - spare check, groups of the counter clear; bad case without the response island's ``o22a_2``
     - passes (p58); bad case fails
   * - R40
     - Joining a spare register to "the nearest clk_core leaf" could put it behind the wrong clock gate or on
       clk_gem, and its do-not-touch mark stops any reconnection.
     - minor
     - The plan clocks a spare register from a leaf of the same clock and gate as the registers it joins, clears
       the mark of each spare that a fix uses, and runs clocks, slack and the partition's views again.
     - sign-off of the fix (clocks, slack)
     - stated in the plan
   * - R41
     - A spare register stitched into a chain needs shift hold at the fast corner, and the longer chain changes the
       test patterns.
     - minor
     - The unit's delay cell can sit on the new SCD link, sign-off times shift hold at ff, and the plan states that
       the chain grows by one.
     - sign-off shift mode of the fix; scan shift simulation
     - stated in the plan
   * - R42
     - An island can land off its centre (54.6 um in a development run), and the margins assumed it on its centre.
     - minor
     - The planner measures every register's distance again from the placed islands and adds an island for any
       register beyond the radius.
     - spare check distances
     - passes (worst 241.5 um top, 128.1 um partition, p58)
   * - R43
     - The spare check could never pass after a first fix, since used spares leave the tie net.
     - minor
     - The check takes the list of used spares (``--used``) and holds only the others to the tie-off.
     - trial fix, spare check with ``--used``
     - passes (trial fix, p61)
   * - R44
     - Listing the used spares under the frozen table's ``except`` would also hide a spare that was moved or
       swapped.
     - minor
     - A used spare keeps its cell and place, so ``except`` stays empty.
     - trial fix, frozen check
     - passes (trial fix, p61)
   * - R45
     - The usual fix round removes fill and legalises, which moves cells and changes the base layers.
     - minor
     - The plan forbids both in a metal-only fix.
     - trial fix, frozen check
     - passes (trial fix, p61)
   * - R46
     - The spares are FIRM in the database, which DEF writes as FIXED, while the plan said fixed.
     - note
     - The plan says so. The check holds each spare to its planned place and to FIXED in the DEF.
     - spare check
     - passes
   * - R47
     - A tie net has 42 pins, not 39, and the plan's counts came from 1.2's placement, with the partition's record
       power moved (10.41 against 10.70 mW) and the top's power to be measured again.
     - note
     - The plan gives the figures of the 1.3 layouts, and both levels are recorded again.
     - record check of 1.3
     - passes (p55, p56)
   * - R48
     - Nothing checked that every flip-flop but the spares is on a chain.
     - note
     - The chain trace of the scan shift simulation counts every flip-flop and fails if one but a spare is on no
       chain. Its bad case renames a spare of the partition.
     - ``make scan``, ``make test-full-scan`` in make signoff
     - passes (p58)
   * - R49
     - The ECO stage routed ``clknet_5_2_0_clk_core`` again whole to add the partition's feed: 1,476 um against
       878 um, 183 um of it without the clock's routing rule, and the level-6 inputs 0.05 to 0.14 ns later with
       slew up from 0.28 to 0.46 ns at the slow corner, ten SRAM clock pins among its 839 sinks.
     - serious
     - The net keeps its wires and rule, and the feed is a branch routed under the same rule from a point on its met4
       wire, joined to it in the splice (1,253 um, 5.3 um of taper at pin access).
     - ECO stage, sign-off clocks and slack, ``make eco-check-targets``
     - passes (p63, p66)
   * - R50
     - The frozen table, the mask list and the pad check compare with the 1.3 top that ``make`` rebuilds. A rebuild
       that differed in a fill or tap cell would pass them, and the metal would be made for a base that was never
       released.
     - serious
     - The base check holds the rebuilt top and partition to the release's cells, masters and places, grid and die,
       fingerprinted from the 1.3 release layouts, before the ECO starts.
     - ``make eco-base``, bad case ``make test-eco-base`` (one fill cell swapped)
     - passes (p63, p66)
   * - R51
     - With the partition clocked earlier, paths from the partition into the top lose hold at the fast corner and
       paths into it lose setup at the slow corner (0.16 and 0.29 ns on one pair of paths), and the placement's
       estimate overstates the pin's gain (0.32 ns with extracted parasitics against 0.44).
     - minor
     - The estimate reports the boundary's worst paths, and the plan takes the lateness from flat timing of the
       routed layout.
     - ``make eco-estimate``, ``make flat-timing`` on the ECO, ``make eco-check-targets``
     - passes (p63, p66)
   * - R52
     - The estimate covered only paths through the spares' outputs, not the new flip-flop's scan input and reset or
       the moved pins.
     - minor
     - Every pin that the plan wires is reported, and every path through the used spares is reported and judged on
       the sign-off parasitics.
     - ``make eco-estimate``, ``make eco-spare-paths``
     - passes (p63, p66)
   * - R53
     - The mask list accepted a change of via4 or met5, which the frozen table holds.
     - minor
     - Only mcon to met4 may differ.
     - ``make eco-masks``, bad case ``make test-eco-masks`` (a met5 rectangle)
     - passes (p63, p66)
   * - R54
     - A GEM reset asserts asynchronously and can set ALIGN_LOST when it falls within the setup window of a phase-B
       edge, as it can disturb every register of the read side.
     - note
     - Release 2.2 clears the read side right after a clk_core edge (R84).
     - the reset path check (R84)
     - fixed in 2.2
   * - R55
     - Scan capture and test patterns of the longer chain are not exercised; only shift is simulated.
     - note
     - The integration notes give chain 2 as 412 flip-flops with the new one after aligned_status.
     - ``make scan`` (shift of the new length)
     - passes (p63, p66)
   * - R56
     - The plan counted 12,372 cells for 1.4's synthesis against 12,336, but the first figure holds the 9 macros.
     - minor
     - 12,363 standard cells against 12,336.
     - none
     - corrected
   * - R57
     - The views of 1.4 were not yet committed, so the rebuilt check could not pass.
     - note
     - They are committed from the hand-off of p63, and the clean-clone build of the release rebuilds them equal.
     - sign-off rebuilt
     - passes (p66, p68)
   * - R58
     - The top's pins are placed at the floorplan, so the flow skipped its placement without pins and the scan
       stitch saw every flop at one point. The chains came out in name order (108.7 mm of scan wiring, hops of up to
       2,486 um, chains 2 and 4 across the whole die) and pulled the placement: ``lct_bc0``'s register stood 1,170 um
       from its pin. The same held for 1.2 to 1.4, whose pins came from 1.1's slot.
     - serious
     - The stitch places the design first when every pin is placed, and stops with an error when a tenth of the
       flops share one place.
     - ``flow/scripts/scan_stitch.tcl``; the guard fails on the unplaced netlist (run record of 2.0); scan shift
       simulation and the floorplan check's chains
     - fixed; passes (p96, p97)
   * - R59
     - The power grid section and the supply points still described the 1.x die: 68 of the sign-off's 136 supply
       points lay east of the new die.
     - moderate
     - The section is redone for 2.0 (0.35% at mid-strap, about 0.48% beside the partition). The points come from the
       routed straps by ``scripts/supply_points.py``, and ``make supply-points`` holds the configuration to them.
     - ``make supply-points``, its bad case the 1.x list; sign-off ir
     - passes (p97)
   * - R60
     - The locked limits hold the 1.x die area, and 3,894,000 um2 stood only in the floorplan check.
     - moderate
     - A goal of at most 3,894,000 um2 in the top's configuration, beside the locked one.
     - sign-off goals; the floorplan check's outline, bad case the 1.x die
     - passes (p97)
   * - R61
     - Every SRAM clock pin stands behind its port's clock gate, and the clock hook skipped such pins, so its SRAM
       rule never acted: 7 of 16 pins were more than 0.15 ns off their registers, up to +0.522 ns.
     - moderate
     - A pin more than 0.15 ns off gets its gate's clock input fed from the tree net that brings the pin nearest
       its registers.
     - ``4_cts_macro_clocks.txt``; the flat target check (0.5 ns) at three corners
     - passes (p96, p97)
   * - R62
     - The partition's clock buffer hung on a level-3 trunk with 730 um of wire, whose other sinks it delayed; the
       candidates' estimates were 0.6 to 2.2 ns off what was measured.
     - moderate
     - A tap buffer at the candidate net's nearest pin or driver drives the wire to the buffer beside the pin, a
       net whose other sinks the feed delays by more than 0.05 ns is passed over, the clock port's net is a
       candidate, faster or slower tap cells are tried where a feed misses by more than 0.1 ns, and the log gives
       each estimate beside the measured arrival.
     - ``4_1_cts.log``; the flat target check at three corners; flat timing across the boundary
     - passes (p96, p97)
   * - R63
     - The blockage rule covered the east gap beside the partition and the band east of it, where the LCT builder
       and the output registers were to stand.
     - moderate
     - Only SRAMs bound channels for the rule.
     - ``placement_blockages.tcl``; the floorplan check's blockages
     - fixed (p96)
   * - R64
     - The channel table's arithmetic held, but its text misstated the widths after snapping, gave the soft halo
       tracks it does not free, and did not say that copy 0's channels carry as much as copy 1's.
     - moderate
     - The table gains the measured use of the signed-off layout and the text is corrected.
     - ``scripts/channel_use.py`` on the global route of p96
     - done
   * - R65
     - The stack needs 581 rows, not 583, and the snap took 5.2 um from the port-1 channel and gave it to the bands.
     - minor
     - The notes give 583 as 581 with two rows for the snap, and the slack that the bands kept.
     - the floorplan check's outline and channels
     - done
   * - R66
     - The SRAM read data within about 100 um were not shown for 2.0; three dout1 pins measured 100 to 106 um on the
       first layout.
     - moderate
     - Measured on the sign-off layout.
     - ``make sram-dout``
     - passes (p97): worst 80.4 um
   * - R67
     - Spare reach holds only as the placement follows the committed plan; with a plan given, the flow checks no
       distance.
     - minor
     - The plan is made on the register places of the routed top, with an island of its own for each group of the
       counter clear that needs more than one unit (Sora-LCT specification, Spare cells), and the spare check
       measures every register against the islands on the sign-off layout.
     - ``make spare-check``, with its bad cases
     - passes (p97): worst register 246.1 um, every group mapped
   * - R68
     - The west pins stand at the 1.36 um minimum for 293 of 320 gaps, against 271 in 1.1's slot; the specification
       still gave an average pitch of about 6 um.
     - minor
     - The notes give the pitch; DRC and antennas of the sign-off layout judge the access.
     - sign-off drc and antenna
     - passes (p97)
   * - R69
     - The partition's copad budget (7.8 ns) is exceeded by the top's copads (8.58 ns after launch), although the
       partition's abstract gives the top +2.04 ns.
     - minor
     - The boundary is judged flat: the partition's own paths from its pins are shorter than its budget assumes.
     - flat timing across the boundary in both modes
     - passes (p97)
   * - R70
     - The plan gave channel widths but no map of the data flow across the field.
     - minor
     - The floorplan notes give the flow of copads, stubs, table writes, addresses and outputs, and the run record
       the net groups at each channel's worst cut.
     - ``scripts/channel_use.py``
     - done
   * - R71
     - The partition's feed was aimed on placement estimates and never again: once routed, its port registers ran
       0.222 ns ahead of the top's registers that talk to them at ss (limit 0.3 ns, 2.0: +0.076 ns), and the top's
       paths into the partition lost about 0.33 ns.
     - moderate
     - The feed is aimed again on the extracted wires, by the sizes of its tap and of its buffer beside the pin.
     - ``make check-targets`` (flat clocks at ss, tt and ff)
     - passes (p129): -0.047, +0.003 and -0.012 ns
   * - R72
     - The SRAM feeds are decided on the same estimates; none was fed, and two clk0 pins of copy 0 came 0.26 ns off
       their registers' mean once routed (0.335 ns from the farthest, limit 0.5 ns).
     - minor
     - Left to the check; the floorplan notes say so.
     - ``make check-targets`` (SRAM clock pins) and ``make review-paths``
     - passes (p129): 0.312 ns at most
   * - R73
     - Both trims come after the last hold repair, and nothing repaired hold after them: at ff, 290 register
       endpoints had under 0.15 ns of hold slack (2.0: 44), the worst 0.119 ns.
     - moderate
     - The repair on the routed wires runs again after the trims and the feed.
     - sign-off slack, hold in both modes at ff; flat timing
     - passes (p129): +0.111 ns at ff in both modes
   * - R74
     - The evening misses its own aims without stopping (0.171 ns against 0.08 ns, slew 0.216 ns against
       0.21 ns), and the plan gave 0.08 ns as if reached.
     - moderate
     - The notes give the evening's result; the trims and sign-off's goal on clock_skew_ns carry the bound.
     - the tree step's log, and sign-off goals
     - done
   * - R75
     - Splitting four ``clk_gem`` leaves for slews of 0.227 to 0.234 ns widened that clock's spread from 0.030 to
       0.078 ns, and its shift hold paths under 0.15 ns at ff from 35 to 238.
     - minor
     - Leaves are split only over 0.24 ns of slew at ss.
     - the trim's report, and ``make clock-tree``
     - done (p129): no leaf split
   * - R76
     - The trim's slew guard took the worst slew before the trial as its limit, so one leaf over 0.225 ns freed the
       others; nine register clock pins were over it at ss and the typical corner read 138.8 ps.
     - moderate
     - No trial may take any leaf over 0.225 ns, or further over it.
     - sign-off clocks (slew at tt, limit 150 ps)
     - passes (p129): 136.2 ps
   * - R77
     - The trim on the global routes is not foretelling: the routed trim undid three of its thirteen changes, and a
       shared driver went back and forth within one pass.
     - minor
     - None; the routed trim is the last word, and the notes give the global-route trim's error.
     - the trims' reports
     - stated
   * - R78
     - The plan's text differed from the layout: 48 nets with the builder's rule, not 40; delay cells remain
       (``bufbuf_8``, ``buf_2``, ``clkbuf_2``); the trunk's slew reaches 0.48 ns at ss, since the aim binds at the
       registers only.
     - minor
     - The text is corrected.
     - the floorplan notes
     - done
   * - R79
     - The project's own checks had not run on p124, whose sign-off ran slack and clocks only.
     - minor
     - ``make signoff`` on the release commit runs them all.
     - ``make signoff-checks``
     - passes on the release runs
   * - R80
     - Words that waited in the FIFO while the phase was unlocked were popped as aligned an orbit later, after a
       restart or a core reset alone, when the source locked again on a marker crossing. In 2.2 a kept word of
       age 8 on its target was still popped as aligned while the FIFO emptied after a relock.
     - serious
     - Every word leaves at the latest at age 8, counted from the synchronized write pointer, and a word of that
       age is never popped as aligned (2.3).
     - bench runs strobe, reset_core and fifo
     - passes (2.3)
   * - R81
     - GEM markers two or more crossings off still aligned, or paired stale held words, and nothing was counted; so
       did a single misplaced marker while the labels were invalid, and an ORBIT_LENGTH write below the labels.
     - serious
     - The read side takes a word from age 2 to age 8 only, a marker word that the GEM labels, while valid, give
       label 0 and that leaves unaligned is counted, and such an ORBIT_LENGTH write makes both label sets
       invalid.
     - bench run align
     - passes (2.2)
   * - R82
     - A move of both markers paired the new GEM labels with the old stub target for three crossings.
     - serious
     - No pop is aligned from a marker that sets or moves the GEM labels until a stub marker on label 0 or one that
       sets or moves the stub labels.
     - bench run bc0
     - passes (2.2)
   * - R83
     - FIFO_OVERFLOW lost the drops still on their way into clk_core at a GEM reset.
     - moderate
     - The overflow toggle and its detector are cleared by the core reset only.
     - bench run fifo
     - passes (2.2)
   * - R84
     - The GEM reset cleared the FIFO read side asynchronously while the core registers that sample it kept running,
       so an edge inside the clear's spread could take a stale or mixed head as an aligned pop or count false
       events.
     - serious
     - The read side's clear comes from ``sora_reset_sample`` and acts right after a clk_core edge, and the read
       side reads the write pointer one register later than its synchronizer.
     - the reset path check, ``make reset-paths-synth`` and ``make reset-paths-layout``; its bad cases
       ``make test-reset-paths``
     - passes (2.2)
