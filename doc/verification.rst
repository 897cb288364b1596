Sora-LCT verification notes
===========================

The block is verified against a reference model written from the specification. The model
(``tests/model/sora_model.py``) is cycle-exact at the ports and works at crossing level inside. Its generator
(``tests/model/gen_cases.py``) writes every bench case under ``tests/cases/``: the inputs of both clocks cycle by
cycle and the outputs expected in every core cycle. The top-level testbench (``tests/tb/sora_lct_tb.sv``) replays a
case, compares every checked output cycle and measures latency, crossing rate and full crossings from the ports on
its own. It runs in both simulators and in the sign-off command's bench check, which also tests the partition
where it stands (``dut.u_match``).

Bench runs
----------

================  =======  ==================================================================================
run               cycles   what it shows
================  =======  ==================================================================================
workload          2,646    every copad slot full on 1,200 crossings with matches; the throughput and latency
                           figures
random            2,602    random traffic over all formats and windows, register windows changed; dense
                           competing matches over every selection-tree node; ORBIT_LENGTH writes
config            1,052    every register and counter read back, bad key, check and address, stale-field
                           empty crossings (R3); copad formation over every cluster pair and eta step
tables            658      table writes under full traffic, displaced slots, same-word bypass, single and
                           double errors in both tables
review            750      winners in N-1, N and N+1 (R1), two muons in every quality order (R2), bends of
                           -127 and +127 (R10), wide clusters (R11), illegal pads (R14), the centre clamp,
                           clusters past pad 191 at eta 2 and 7 (R20)
reset_core        1,098    core reset alone in mid-traffic, in phase A and phase B, and an access in the
                           first cycle after it; table writes at the second and third edge after the pin
                           falls (R19); a packet in the first cycle with the pin high and one after the
                           first lct_strobe (R22); at the end, capture mode (test_mode 1, scan_en 0),
                           entered while the last LCTs of crossings with a copad in every slot are in
                           the builder, with registers read back and a reset that the pin applies
                           directly; a source that first strobes on a marker crossing two orbits after a
                           core reset, and one that strobes an orbit after a reset released just before a
                           GEM marker crossing, the FIFO's kept words never aligned (R80)
reset_gem         376      GEM reset alone in mid-traffic, and a word at the first edge the FIFO takes
align             1,980    alignment from reset, crossing identity checked through matches (R4); GEM
                           markers two late and six early, a single one 16 late, and ORBIT_LENGTH written
                           below the labels, none aligned and the offset counted each orbit (R81)
align_phase2      356      the same alignment from reset at another clk_gem phase
bc0               2,694    bc0 late, early, missing and shifted on both streams, with short orbits (R5);
                           both markers moved by +1, +2 and -1 with no LCT from another crossing (R82);
                           GEM markers two late at a lead of 11.5 cycles (R81); a label restart at
                           ORBIT_LENGTH 0
strobe            1,103    single and double out-of-phase crossings, restart and relock (R12), copad table
                           writes cancelled by a restart, LCTs only after the next stub marker, restarts
                           after a strobe one cycle early and three cycles late (R21); words that waited
                           through an unlocked phase or a silence never aligned, the source back on its
                           marker or one crossing before it (R80)
fifo              1,154    FIFO full with the strobe held off, kept words never aligned (R80), GEM labels
                           kept through the stall, a bc0 word kept across a drop, FIFO empty (R5),
                           FIFO_OVERFLOW read back after every stall and across a GEM reset (R83)
================  =======  ==================================================================================

All twelve runs take about 1 s together in Verilator. The workload run gives 2.000 core cycles a crossing, 1,200 full
crossings and a latency of 11 cycles on every crossing.

Unchecked outputs
-----------------

The model cannot know the exact cycle in which a Gray pointer or the overflow toggle is taken by the other clock.
It runs every outcome of the synchronizers, eight runs in all, and a field is checked where all of them agree.
Where they do not, the runs are grouped into outcome branches by their outputs in those cycles. Each branch has
its own file (``expect.hex``, then ``expect_1.hex`` and on, their number in value 7 of ``params.hex``) and is
checked where its own runs agree. A synchronizer delay is one value for the whole run, so the bench holds the
design to one branch from start to end. A cycle drops every branch that it contradicts, and it is an error only
when it contradicts every branch still held.

reset_gem, bc0 and fifo have two branches each. In reset_gem and bc0 they differ in the delay of a GEM write to
the read side (two or three clk_core edges), and in fifo in the delay of a pop to the write side (two or three
clk_gem edges). The design keeps to the first branch of each run in both simulators. In fifo the pop delay decides
whether the last GEM word dropped in each stall is a bc0 word, and with it the LCTs of the crossings after the
eight kept words and every FIFO_OVERFLOW readback. Those 84 cycles were unchecked before, and the ten readbacks
were checked to within one count (bit 70 of an expected line). All are now checked exactly. The bench keeps the
allowance of one more for bit 70, and no run sets it.

The first two output cycles of every run are not checked, because the core reset reaches the outputs only at the
third clock edge. reset_core leaves a third, the cycle in which the pin falls in capture mode, where it clears
the core at once. No other cycle is unchecked in any run.

Clock gates in capture mode
---------------------------

Every clock gate takes scan_en as its test enable, so in capture cycles (test_mode 1, scan_en 0) the gates follow
their enables. test_mode also holds the SRAM selects off, so a table read in capture mode returns no data, and the
model refuses a case that reads a table in test mode. reset_core therefore raises test_mode after the LCT table
read of its last crossing with LCTs (edge E(N)+7) and before the phase-B edge E(N)+9. At that edge the pairing and
quality registers behind ``u_word_gate`` of the LCT builder must hold their values for the LCT at E(N)+10.

With that gate opened by test_mode, as it was before, the run fails in both simulators with four errors (both
words of that output crossing, in its two cycles). The other four gates of the lookup and the builder cannot be
seen at the ports in any mode. Their registers are read only at the next clock edge, at which a gate open in
every cycle changes nothing, and ``u_rank_gate`` would load again at a phase-B edge the match outputs that it
took at the phase-A edge before. With those four gates open in every cycle, all twelve runs still pass in
Verilator, so only scan capture tests their enables.

Mutants and coverage
--------------------

The sign-off command's mutant check passes at both levels with its default draw: 30 of 30 mutants and 19 of 20 in
control logic at each level (runs p24 and p25, as in p19 and p20). The two survivors, and the partition's mutant 95
that the command sets aside, cannot change an output. The command also set aside, by its rule and without a proof,
mutant 102 of the top and mutant 106 of the partition. Both were analysed, and neither can change an output
while scan_en is 0.

- Mutant 102 of the top holds the bank compare of slot 0 against bank 1 of copy 0 at 1, so a valid slot 0 also
  reads port 0 of that bank in phase A, whatever bank its index names. The data of that read lasts only until 1 ns
  after the next rising edge, where the macro's model drives x. At that edge the only register that takes port-0
  data is the phase-A holding register of slot 0. It selects the bank of slot 0's own index, and that index cannot
  change at a phase-A edge, because the pop register loads in phase-B cycles only. A formal check of the original
  and the mutated lookup side by side, behind the stub input and the copad builder, proves the read words and
  displaced flags equal in every cycle with scan_en at 0. It gives both designs the same read data where both read
  a port, and the same arbitrary value where a port is not read. A false claim and a harmful variant fail that
  check, so it is not vacuous. If a macro held its output from read to read, the words of a slot that was not
  valid at its read could differ. Those reach only the centre and distance of pairings without a match, which the
  LCT builder drops. That case rests on this argument and on simulation, not on a proof. The twelve runs give the
  same ports in every cycle with either macro model, while the mutant more than doubles the port-0 reads of that
  macro.
- Mutant 106 of the partition loads ``older_match`` at every edge without a flush instead of at phase-A edges. Its
  readers are ``pair_match``, which loads at phase-B edges, and the output data registers behind the phase-B gate.
  Every phase-B edge directly follows a phase-A edge without a flush, where both designs load the same value, so
  the outputs agree. Only scan_en can open the output gate at another edge. The equivalence checker proves the
  mutated partition equal to the RTL at every output in every cycle after reset with scan_en held at 0, and finds
  a difference at ``pair_centre`` when scan_en is left free.

The survivors:

- ``u_stub_in.phase_a`` with its reset lost (top). The core reset clears the lock, and with the lock clear the
  register loads 0 at the first clock edge in reset, so it agrees with the design from then on. Before that edge it
  can only clock data registers whose valid bits are held in reset.
- ``anode_valid`` in the partition loading at every edge instead of phase B. The stub register's valid bits change
  between a phase-B edge and the next phase-A edge only at a lock or a flush, when every cathode valid bit is 0,
  and the only reader is the AND of a cathode and an anode valid bit.
- ``compare_match`` in the partition loading at every edge instead of phase A (its enable stuck at 1). Its only
  reader, the level-2 register, loads at phase-B edges, and the partition's phase B is phase A registered, so every
  phase-B edge directly follows a phase-A edge, at which both designs load the same value. The extra loads are
  overwritten before any phase-B edge. The command set this mutant aside by its rule in p19, and counted it as a
  survivor in one run on the working build before it.

A mutant that held the capture-mode reset bypass of ``sora_core_reset`` at 0 survived the first draw after the
core reset was sequenced, because no run set test_mode. The reset_core run now ends in capture mode and catches
it.

A second draw (``--seed 2``) passed both bars at the top level before the core reset was sequenced, with 30 of 30
and 19 of 20. Its one survivor inverts the bank bit with which a pending copad table write asserts the port-0 read
enable. That only adds a read on an idle port of another macro, whose data no slot takes, so no output can show
it. It was not repeated on the present RTL.

Coverage of the RTL by all runs is 99.6% of lines and 98.9% of branches at the top level, and 100% of both in the
partition (sign-off coverage check). The two lines not reached are the special case of one- and two-crossing orbits
in the alignment.

Own checks
----------

==========================  ======================================================  ==========================
check                       what it does                                            bad case it refuses
==========================  ======================================================  ==========================
four-state reset check      from an unknown start, no control output is unknown     copads that read an
                            after reset, in the four-state simulator                unwritten table
scan shift simulation       shifts through every chain of each routed netlist       one broken scan link, and
                            and watches every SRAM write enable (R8)                shift with test_mode low
scan capture simulation     loads every chain of the routed levels by shift,        a gate's test enable tied
                            captures on one clock with scan_en low and unloads,     low, another's tied high,
                            against the netlists before scan insertion              a flop taken off its chain
flat timing                 both routed levels linked with their parasitics, every  clk_core at 6 ns
                            mode and corner
target check                clock arrival at the SRAMs and the partition against    late SRAM and partition
                            the registers that talk to them                         clocks
floorplan check             outline, utilization, macros, pins, chains, layers      an output pin on the west
                                                                                    edge
cell check                  every netlist on the approved cell list                 a 4-stack and a drive-1
                                                                                    gate
reset path check            no path from a reset pin to an SRAM input through the   a register cleared from
                            registers' clear arcs, and no clear that the pins       its reset pin that drives
                            reach changing an input of a register or clock gate     an SRAM select, and one
                            that it leaves running, but the samplers it accepts,    sampled by a flip-flop
                            on the synthesized and the routed top (R19, R84)        without a clear
SRAM port clock check       the bench's workload, config and reset_core runs with   port-1 gates of the copad
                            watches bound in: no SRAM port clocked in a cycle that  tables held open, and bank
                            does not select it outside scan shift, no copad table   0 selected for every valid
                            port selected but for a slot or a table write in its    slot (R30)
                            place of the schedule, and every port's edges counted
rtl proof remainder         the compare points that sign-off's rtl check leaves to  a miter whose output is
                            random simulation, proved at 200,000 conflicts          the AND of two inputs
==========================  ======================================================  ==========================

Planted faults
--------------

Every serious finding of the design review whose case a bench run or an own check covers is also kept as a
fault in ``tests/faults/``, a patch that brings the row's failing case back. The sign-off command's fault check
plants each one in a copy of the project and requires the covering run or check to pass on the design and fail
on the fault. The faults that need synthesis or a layout are planted only in a release run. R6 is held by the
routed timing alone and has no fault.

=========================  ==========  ===============================================  ============
fault                      review row  must fail                                        release only
=========================  ==========  ===============================================  ============
payload_one_crossing_off   R1          review run                                       no
slot_one_by_rank           R2          review run                                       no
packet_unchecked           R3          config run                                       no
head_by_fixed_delay        R4          align run                                        no
marker_moves_at_once       R5          bc0 run                                          no
full_fifo_overwrites       R5          fifo run                                         no
restart_keeps_labels       R21         strobe run                                       no
word_gate_open_in_capture  R24         reset_core run, in its capture-mode tail         no
asynchronous_core_reset    R19         reset path check on the synthesized top          yes
tables_on_core_edge        R7          floorplan check                                  yes
sram_writes_in_shift       R8          scan shift simulation of the top, on a layout    yes
                                       made again from the faulty netlist
lookup_read_gate_late      1.2 gates   random run                                       no
lookup_port0_gate_off      1.2 gates   tables run                                       no
table_read_gate_late       1.2 gates   review run                                       no
table_write_gate_off       1.2 gates   config run                                       no
lookup_read_gate_stuck_on  R30         SRAM port clock check, workload run              no
align_lost_never_set       1.4         align run                                        no
identifier_of_1_3          1.4         config run                                       no
words_kept_past_age        R80         strobe run                                       no
head_seen_at_once          R81         bc0 run                                          no
pops_during_label_move     R82         bc0 run                                          no
aged_word_popped_aligned   R80, 2.3    reset_core run                                   no
drops_lost_at_gem_reset    R83         fifo run                                         no
asynchronous_read_clear    R84         reset path check on the synthesized top          yes
=========================  ==========  ===============================================  ============

The four faults marked 1.2 gates put each kind of SRAM port clock gate (copad table and LCT table, port 0 and
port 1) one cycle late or stuck off. Each fails every one of the twelve runs in both simulators; the table names the
run that the fault check holds it to.

The R24 fault puts ``test_mode`` back on the test enable of ``u_word_gate`` in the LCT builder, the one
gate of the lookup and the builder whose enable the ports show (see Clock gates in capture mode).

Release 1.1
-----------

Release 1.1 changes the counter clear and the ID (Sora-LCT interface, Changes from release 1.0). Its RTL and test
changes are patches in ``eco/`` that ``make eco-src`` applies to a copy of the sources in ``build/eco/src``, and the
sign-off configuration ``signoff/sora_lct_eco.toml`` runs the bench, gate simulation, coverage and mutants on that
copy. The frozen sources still build and test release 1.0.

The patched model starts every counter after a clear from the events counted at the clear's edge, saturated at
255. The patched generator adds these sections, and regenerates the config, bc0 and random cases:

- config: ILLEGAL_PAD saturated at 255 across a clear and read again afterwards, LCT events at E(M)+1 dropped by
  a clear at E(M)+2 and later ones kept, a stub marker mismatch at E(M)+1 dropped, and a bad packet after the clear
  kept.
- bc0: a late GEM stream whose marker mismatch comes from a word discarded in the phase-A cycle of the clear's edge,
  which the counter must keep (1.0 reads 0 there, 1.1 reads 1).

A clear always falls on a phase-A edge, so of all counter events only a GEM word discarded in phase A
(GEM_BC0_MISMATCH) and FIFO_OVERFLOW can be counted at a clear's own edge. The bc0 section covers the first.
FIFO_OVERFLOW at a clear's edge depends on the synchronizers' timing and is not covered by a directed case. A
STROBE_FAULT event can never meet a clear.

Each release's bench fails on the other release's routed netlist (``make eco-cross``, in the four-state simulator
with the kit's cell models). The 1.0 bench fails the config run on the ECO's netlist on the ID readback
(``expected 405c7a01 seen 405c7a02``), and the 1.1 bench fails the config run on the 1.0 netlist on the ID and the
bc0 run on the kept marker mismatch (``expected 56000001 seen 56000000``). The check passes only when every error
of a failing run is such a readback, and it fails when the 1.0 netlist stands in for the ECO's
(``make test-eco-cross``).

The ECO configuration plants two faults in the patched copy: ``clear_drops_own_edge`` puts the clear of the
pending events back and must fail the bc0 run, and ``identifier_of_1_0`` puts the 1.0 ID back and must fail the
config run.

Every own check of the top also runs on the ECO's layout (``make eco-checks``): flat timing with the unchanged
partition, the scan shift simulation, the target, floorplan and cell checks, the reset paths, the SRAM dout distance
and the SRAM paths at twice their arc. The four-state reset check runs there on the routed netlists of the ECO and
the partition, with the kit's cell models (``make eco-xcheck``), and its bad case fails on them too. Two checks
belong to the ECO's build. The comparison of the frozen and the patched synthesis must find changed registers, and
fails on a synthesis compared with itself (``make test-eco-compare``). The ECO's final netlist is proved equal to
the patched synthesis before sign-off (``make eco-equiv-layout``), and the proof fails on the 1.0 netlist
(``make test-eco-equiv-layout``).

Release 1.2
-----------

Release 1.2 keeps the function of release 1.1 at the ports and lowers the power at the workload. Release 1.1's
RTL and test patches are folded into the sources, and the bench and its twelve case folders equal the locked ones.
The locked bench passes all twelve runs on the folded RTL, and fails the config, random and bc0 runs when
``sora_config`` is taken back to release 1.0 (``expected 405c7a02 seen 405c7a01`` on the ID readback first), in
the Verilator runs of ``make sim-verilator`` at commit ``b3c0914``.

The change for power is a clock gate on each SRAM port (Sora-LCT specification, Memories). Five checks see it:

- The bench runs are unchanged and pass in both simulators. A gate that is one cycle late or stuck off fails every
  run; four planted faults keep one such gate of each kind (Planted faults).
- A gate held open changes no output, and sign-off's mutant check proves such a mutant changes no output and
  replaces it. The SRAM port clock check (``make port-clocks``) runs the workload, config and reset_core runs with
  a watch bound into each SRAM wrapper that fails on a port clock edge in a cycle that does not select the port,
  outside scan shift. Its bad case holds the port-1 gates of the copad tables open (R30).
- A lookup that selects a bank for a slot that addresses another bank reads a word that no register keeps, and
  also changes no output. The mutant ``index[k][10:9] == 2'(b)`` stuck at 1 in the lookup's hits is such a case
  (102 in 1.0 and 1.1, 103 in run p44): in 1.0 the mutant check set it aside by its rule for SRAM pins, and with
  the gates it survives. A second watch in the port clock check holds every copad table port to its place of the
  schedule: port 0 takes slot 0 of a copy in phase A and slot 3 in phase B, or a table write, and port 1 slots 1
  and 2. It fails that mutant (copy 0's hits stuck at 1) on the workload and config runs, and its bad case selects
  bank 0 of each copy for every valid slot.
- The edges that keep the ports' accesses apart (port 1 at a write, port 0 after it) change no output in the
  model either. The port clock check requires both. Mutant 90 of run p44 (``wrote0`` stuck at 0 in bank 1 of
  copy 1 alone) survives the bench; the check fails it on the workload, config and reset_core runs, at that bank's
  watch only, and its fourth bad case plants it. Its third bad case leaves the LCT tables' port 1 unclocked at a
  write.
- The port clock check counts each port's edges in the workload run (2,646 cycles): 699 to 1,002 on a lookup
  port, 1,239 on an LCT table's port 1 and 50 on its port 0 (the 25 table writes before the traffic and the edge
  after each).
- Scan shift and capture are unchanged in the scan shift simulation: the gates' test enable is ``scan_en``, and
  ``test_mode`` holds every port deselected.

Sign-off's rtl check leaves ten of the top's compare points to 20,000 random cycles (10 of 11,586 on the folded 1.1
design in run p36, 10 of 11,602 on 1.2 in run p44), and proves the rest: the
overall parity bit of the SEC-DED encoder (``din0[0]`` of the eight SRAMs and ``u_lookup.held_write_word[0]``)
and bit 1 of the copad builder's count of illegal pads (``u_config.illegal_pending[1]``). Both are wide XOR
functions that synthesis restructures, and the check's SAT budget of 3,000 conflicts does not settle their
comparison. Writing the parity from the data bits alone and the count as a tree of pairs, the form synthesis gives
them, left the same ten points open, so the RTL keeps its clearer form. The remainder that the check writes is
proved with 200,000 conflicts in about 5 s (``make rtl-rest``, in ``make signoff``), and the same remainder fails
at 3,000. The RTL is also proved equal to the synthesized netlist by the equivalence check (``make equiv``, a
checked certificate with no random part), and sign-off's equiv check proves the synthesized netlist equal to the
final one, where an undecided point fails.

In run p44 the top's mutants gave 30 of 30 and 17 of 20 in control logic. The three survivors are the two above
and 104 (``u_stub_in.phase_a`` never reset), which is 103 of 1.0 and cannot change an output (Mutants and
coverage). Coverage is 99.6% of lines and 98.9% of branches, as in 1.1.

Release 1.3
-----------

Release 1.3 adds spare cells at both levels (Sora-LCT specification, Spare cells) and keeps the RTL, the bench and
its cases of release 1.2. The spares enter at layout and serve no function, so the checks of the function are
those of 1.2, run again on the new layouts:

- Sign-off's equiv and rtl checks compare the final netlists, spares included, with the synthesized netlists and the
  RTL, and pass with no setting for the spares: a spare has no fanout, and a spare flip-flop with its clock tied low
  is matched by nothing and compared by nothing. The rtl check leaves the same ten compare points of the top to random
  cycles as in 1.2 (10 of 11,626), and ``make rtl-rest`` proves them.
- Sign-off's gatesim runs the bench on both final netlists from random starts and from all ones. The spare
  flip-flops are held reset, and their outputs are open, so no X from them reaches a port.
- The scan shift simulation shifts every chain its length on both routed netlists. The chain trace now also counts
  every flip-flop of both levels and fails if one but a spare is on no chain (5,239 on chains, 44 spare flip-flops
  left out). Its bad case renames a spare of the partition, which is then found on no chain.
- The structure check finds no constant output, unread input or undriven net from the spares, whose outputs are
  unconnected and whose inputs all sit on a tie cell.

The spare check (``make spare-check``) holds the layouts to the plan, and its seven bad cases each fail with their
own message (Sora-LCT specification, Spare cells, Checks).

Mutant 90 of run p44 (``wrote0`` stuck at 0 in bank 1 of copy 1 alone) was run against the port clock check in its
single-bank form: the check fails it on the workload, config and reset_core runs at that bank's watch only, and the
fourth bad case of ``make test-port-clocks`` plants it.

The SRAM slice (``make sram-slice``, design review R29) holds a port-1 read open for 3 us with the port's clock low,
writes that row and another from port 0, holds a port-0 write open for 3 us, and reads the rows back. With the
release edges of the design every stored bit is as written at ss and at ff. Without them the write under the held
read is lost at ss, and a bit of the next written row flips; at ff the writes win. The read data out of the slice's
sense amplifiers is not judged: at back-to-back reads its sense enable fires after the next clock edge, which the
slice's lumped wire and decoder loads may cause.

Release 1.4
-----------

Release 1.4 adds STATUS[4] and ID 0x5C7A03 (Sora-LCT interface, Changes from release 1.3) as patches of the 1.3
sources in ``eco/``, which ``make eco-src`` applies to a copy. The patched model records each fall of STATUS[3] at a
phase-B edge and stops with an error on a case in which a clear and a fall meet. The sign-off command takes at most
twelve bench runs, so the new cases form a section of the align run (356 to 1,018 cycles):

- alignment lost and regained between two STATUS reads (0x0F, then 0x1F)
- a GEM reset while aligned, with STATUS[4] set (0x13 during the reset, 0x1F after) and clear (0x03, then 0x0F)
- a core reset with STATUS[4] set (0x03, then 0x0F)
- a clear at the phase-A edge just before a fall (0x1F, the fall kept) and just after one (0x0F)
- strobe restarts that lock again on the marker crossing (no fall) and between markers (0x15, then 0x1F)

The generator checks that the fall crossings and the clears next to them agree in all eight timings of the
synchronizers. The config, random and fifo cases change only in their ID and STATUS readbacks; the other eight runs
are unchanged.

Two faults are planted in the patched copy: ``align_lost_never_set`` (the set term held at 0) fails the align run,
and ``identifier_of_1_3`` (ID 0x5C7A02) fails the config run. The bench faults of 1.3 are written again for the copy
and caught as before. ``make eco-cross`` runs the 1.3 bench and cases (config and fifo) on the 1.4 netlist and the
1.4 bench and cases (config and align) on the 1.3 netlist, and each run must fail on readbacks of ID and STATUS
alone, every error that the bench counted being printed and accepted. Its bad case gives the 1.3 top for both, so
that the 1.3 bench passes and the check must fail, and ``make test-eco-cross-readback`` holds the pattern to 2 lines
that it must take and 9 that it must refuse.

On the patched copy the mutants gave 30 of 30 and 17 of 20 in control logic, with the survivors of 1.3, and no
mutant of the sign-off draw fell in the new logic. Ten mutations of the new logic made by hand were run on the align
run, and nine fail it. The tenth, a clear that also drops a fall of its own edge, cannot change an output, since a
clear and a fall never meet. Coverage is 99.6% of lines and 98.9% of branches, as in 1.3.

The ECO's netlist carries the new register as the spare flip-flop ``spare_i13_u0_sdfrtp_1_0``. Sign-off's equiv
check proves it equal to the resynthesized netlist, in which the register is ``u_config.align_lost``, and its rtl
check proves it against the patched RTL. The chain trace counts the used spare on chain 2 and fails if it is taken
off its chain (``make test-eco-full-scan``), and the scan shift simulation shifts chain 2 at its new length of 412.

Release 2.0
-----------

Release 2.0 folds 1.4's patches into ``rtl/`` and ``tests/``, so the bench and the twelve case folders equal the
locked ones, and its two planted faults join the top's configuration. The bench, coverage and mutants ran on the
folded sources at both levels in CI (7 minutes on a clean clone) and in the sign-off of the release layout (p97):
16 of 16 bench items, 99.6% of lines and 98.9% of branches, and the mutant survivors 90, 103 and 104 of 1.2 to 1.4,
all 16 planted faults outside a release caught. The cross check of the 1.3 and 1.4 benches builds at 1.4's release
commit and is not run on 2.0, whose function is 1.4's.

On the layout of 2.0 every own check ran and passed (p97): the scan shift of all eight chains in their new lengths
(975, 981, 407, 407, 409, 417, 822 and 822), the four-state reset check, flat timing at three corners in both
modes, the target check at three corners, the floorplan and cell checks, the reset paths, the SRAM port clocks, the
read data distances, the SRAM paths at twice their arcs, the rtl proof remainder, the spare check with its bad cases,
the partition against 1.3's released layout, and the supply points. Three checks are new with 2.0: the supply
points (``make supply-points``, bad case 1.x's list), the die area in the floorplan check (bad case 1.x's die and
rows) and the scan stitch's guard against unplaced flops, which stopped the stitch on the unplaced netlist once. Scan
capture and test patterns for the new chain lengths are not run; only shift is simulated.

Release 2.1
-----------

Release 2.1 changes only the top's clock tree, so the bench, coverage and mutants are 2.0's and ran again in the
sign-off of the release layout. Scan capture is simulated for the first time since 1.4's change (``make capture``,
``scripts/scan_capture.py``, ``tests/tb/sora_capture_tb.sv``). The routed top with the routed partition is loaded by
shift, takes one capture edge with scan_en low, on clk_core for even patterns and on clk_gem for odd ones with the
other clock held low, and is unloaded by shift. Every unloaded bit is compared with the synthesized netlists of both
levels before scan insertion, which keep the layout's flop names and are loaded directly with the same pattern in the
same run. Both designs take the same inputs, drawn again for each pattern with the resets held inactive and
test_mode at 1. Every fourth pattern, a clk_core capture, loads the flops listed in
``tests/cases/scan_capture_directed.txt`` with fixed bits and draws the rest: the crossing locked in phase B and no
stub valid bit, the state in which the configuration check gate (``u_config.u_check_gate``) opens, which drawn bits
give in one clk_core capture of 32. The SRAM read data are forced to the same random words in both, since the models drive unknown data
while test mode keeps the macros deselected; the flops behind them are compared, the macros' read path is not.

On 2.1's layouts (p129) 48 patterns of drawn bits alone compared 251,520 bits over the eight chains (975, 981, 407,
407, 409, 417, 822 and 822 flops) with none wrong and none unknown in the reference. Each of the 24 clock gates that
clock flops was seen closed with its flops holding, and all but the configuration check gate were also seen open.
With the directed patterns, on the layouts of the release commit's clean-clone sign-off (p139), the same count of
bits was compared with none wrong, and that gate was open at 12 of the 24 clk_core captures, where its 47 flops took
290 new bits; each of the 24 gates is now seen both open and closed, and the bench fails a gate with flops that no
capture shows open. No SRAM write enable rose in any netlist. The bad cases (``make test-capture``) fail with their
own messages: a gate's test enable tied low misses shift clocks, another's tied high captures where its enable is
low, a flop taken off chain 4 makes that chain differ, and the real layout without the directed bits (48 patterns)
never shows the configuration check gate open. The simulation has
no delays, so it does not judge the capture edge's timing, which sign-off's hold check in shift mode does; resets
are held inactive throughout. Both runs took about 3 minutes for p129, and 74 s and 55 s for p139.

Every own check ran and passed on 2.1's layout (p129), the capture simulation among them. A GEM reset within the
setup window of a phase-B edge (R54) is stated and not simulated, as in 1.4 and 2.0.


Release 2.2
-----------

Release 2.2 mends the alignment and the GEM reset of 2.1 (Sora-LCT interface, Changes from release 2.1; design
review, R80 to R84). The model follows the mended rules: a word is seen one edge later than the synchronizer shows
it, leaves at the latest at age 8, pops are held off from a GEM marker that sets or moves the labels to the next
confirming stub marker, ORBIT_LENGTH writes at or below a label in force make both label sets invalid, the offset
of a marker word that leaves unaligned is counted, drop events outlive a GEM reset, and the read side is cleared two
edges after a pin falls. Every case was written again from it, and each new scenario was seen to fail on 2.1's RTL
in its own rows and to pass on 2.2's (run p147):

- strobe: words that waited in the FIFO through an unlocked phase, the source back on a marker crossing two orbits
  on, whose stubs the kept words' identity copads match;
- reset_core: the same after a core reset alone with the GEM link running;
- fifo: the words kept over each full-FIFO stall never aligned (this replaces 2.1's check that they were), STATUS
  read in the locking crossing with the GEM labels kept, and FIFO_OVERFLOW across a GEM reset that falls just after
  a dropping clk_gem edge;
- align: GEM markers two late and six early, one count an orbit and STATUS 0x07, a single GEM marker 16 crossings
  late while the labels are invalid, and ORBIT_LENGTH written below the labels in force;
- bc0: both markers moved by +1, +2 and -1 crossings with GEM words that only a pairing off by the move would match,
  and GEM markers two late at a lead of 11.5 cycles, where only the third pointer register keeps the word on target
  from aligning.

Expectations that the mend changes everywhere were made again from the model: the three crossings held off after a
GEM marker sets or moves the labels (reset_gem, align), and a word taken one edge later. The fifo case's stalls run
at an orbit of 8 crossings, below the supported 16, only to bring a marker after every stall.

The asynchronous clear of R84 cannot be shown by a zero-delay simulation. The reset path check stands for it: it
fails on 2.1's synthesized top with 349 endpoints behind the read side's clear and passes on 2.2's (run p147).
Five faults keep the failing cases of R80 to R84 (Planted faults), and ``full_fifo_overwrites``, which showed at no
output once the kept words leave unused, is caught again through the STATUS read in the fifo case.

Sign-off's mutant check gives the survivors 90, 104 and 105, which are 2.1's 90, 103 and 104 renumbered. No timed or
gate-level simulation of a GEM reset in mid-cycle was run.

Every own check ran and passed on 2.2's layout (run p154). The capture simulation of the routed netlists compared
253,104 bits on the eight chains (976, 982, 414, 415, 415, 427, 822 and 822 flops) at both clocks with none wrong,
and with its directed patterns saw every clock gate that drives flops open and closed; its four bad cases failed.
Sign-off's fault check passed 20 of 20 items there; the four faults that need synthesis or a layout are planted
only in a release run.


Release 2.3
-----------

Release 2.3 never pops a FIFO word of age eight as aligned (Sora-LCT interface, Changes from release 2.1; design
review, R80). The model leaves such a word unused, and the cases were made again from it. Two new scenarios were
seen to fail on 2.2's RTL, each on an LCT built from a kept word, and to pass on 2.3's, in both simulators (run
p160):

- reset_core: a core reset alone, released six crossings before a GEM marker crossing, so that the marker word is
  the first word the FIFO keeps, with the source back on the marker crossing an orbit later;
- strobe: two strobe faults and a silence of 25 crossings, the source back one crossing before its marker, the kept
  words carrying the copads of the stub crossings an orbit on.

Every other case is unchanged but for the ID readbacks of config and random. The fault ``aged_word_popped_aligned``
takes the age term out of the aligned pop again, and both runs fail on it; the fault check holds it to reset_core
(Planted faults). The fault patches that edit the aligned term were written again on the mended line.

A marker word of age 8 that the valid GEM labels give label 0 now leaves unaligned while the stub labels are valid,
and is counted in GEM_BC0_MISMATCH, where 2.2 popped it as aligned. The model and the RTL agree on the count in every
case, but no case reads the counter in that situation.

The lead window was swept on the model alone (``tests/model/lead_sweep.py``, run p159): a steady stream aligns at
every synchronizer outcome from 9 to 14 cycles, at some between 8 and 9 and between 14 and 15 cycles, and at none
below 8 or above 15. The RTL runs only at the leads of the bench's cases.

Two of the project's checks changed with 2.3's layout. The reset path check found the write side's reset
synchronizer stage stitched ahead of a FIFO register's scan data input. Such an input is taken only while its scan
enable is 1, and the functional SDC holds scan_en at 0, so the check now leaves out SCD pins whose SCE simulates to
0 under the loaded case analysis (3,659 on 2.3's top), and a third bad case, a cleared register feeding the SCD of
a flop whose scan enable no case analysis holds, is refused. The capture simulation's 24 clk_gem captures never
selected FIFO entry 6 on 2.3's chains, so its gate was never seen open; it now runs 96 patterns, 48 on each clock.

Every own check ran and passed on 2.3's layout (run p165). The capture simulation compared 506,208 bits on the eight
chains at both clocks with none wrong, and saw every clock gate that drives flops open and closed; its four bad cases
failed. Sign-off's fault check passed 20 of 20 items there, and 21 of 21 with the new fault (``signoff run --only
faults`` on the same build). Its mutant check gives the survivors 90, 104 and 105 on the same lines as in 2.2.
