# Sora-LCT

Sora-LCT is the GEM-CSC stub correlator of an endcap muon trigger ASIC, in sky130 (sky130_fd_sc_hd and
sky130_sram_macros) at 80.16 MHz. It pairs the GEM pad clusters of one chamber into copads, looks up each copad's
cathode and anode windows in SEC-DED protected tables, matches them against the chamber's CSC stubs over three
crossings and sends the two best LCTs of every bunch crossing, eleven core cycles after the stubs. It is built as
two levels: the top `sora_lct` with eight SRAMs, and the hardened match array `sora_match`.

![Routed sora_lct, release 2.1](doc/sora_lct_route_2.1.png)

The routed top of release 2.1 (run p129, `make picture-final-sora_lct`): the lookup field of six 512x32 SRAMs, one
column per table copy, the LCT tables and `sora_match` in one column in the east, and the input logic in the west
band, in a die of 2,411.28 x 1,607.52 um.

## Release 2.2 status

Release 2.2 mends the alignment and the GEM reset of 2.1 (Sora-LCT interface, Changes from release 2.1; Sora-LCT
design review, R80 to R84). ID reads 0x5C7A04. It is laid out in 2.0's slot from the mended RTL (`b7d89f6`) with the
top's spare plan made again (`eab3510`), and it is not signed off:

- `make signoff` on the working build of `9e831aa` (run p149): `sora_match` SIGNOFF PASS (28 passed); `sora_lct`
  SIGNOFF FAIL on one goal alone, `clock_skew_ns` 0.311 ns at ss against at most 0.25 (tt 0.164, ff 0.121), with
  32 checks passed, 20 of 20 planted faults caught and every project check passing (`make -k signoff-checks`).
  The first layout of 2.2 on 2.1's spare plan (p148) met the goal at 0.175 ns but failed the spare check. The
  tree's spread after the trim was not analysed further in this release; it is the open item of 2.2.
- Figures of p149 at ss/ff: setup +0.833 / hold +0.114 ns (func), shift setup +3.583 ns; GEM in +11.351 /
  +0.119 ns, stub in +1.479 (`stub_strobe`) / +0.122 ns, LCT out +3.783 / +0.307 ns; clk_gem +10.821 / +0.119 ns;
  port skew 0.150 ns; flat +0.834 / +0.107 ns; SRAM paths at twice the arc +0.955 ns (estimate); power 81.43 mW
  (estimate); static drop 0.247% (top), 0.026% (partition); 12,599 cells synthesized at the top; 5,273 flops on 8
  chains (976, 982, 414, 415, 415, 427, 822, 822), capture simulated on 253,104 bits with none wrong. The global
  route ends 3,050 gcell edges over by 3,566 tracks, 660 of them short; 2.1's layout rebuilt with today's router
  reads 3,887 edges by 4,632 tracks, 1,245 short, where p129 read 2,759 by 3,550 (the pending row's figure).
- The bench, coverage and mutants pass on the mended RTL (survivors 90, 104 and 105, which are 2.1's 90, 103 and
  104); every new scenario fails on 2.1's RTL and passes on 2.2's (run p147).

The rest of this README describes release 2.1, the last release signed off.

## Targets and results

Release 2.1 is commit `e950a59`, and both levels are signed off: `make signoff` on a clean clone of it gave SIGNOFF
PASS at `sora_match` (run p141, 28 passed) and at `sora_lct` (run p142, 34 passed), and every check of the project's
own passed. The figures below are read from the reports of those runs, which equal those of p129 (`make signoff
--record` on a clean clone of `f3fc843`, whose layout the release keeps). Timing is the worst of both modes at
every corner with extracted parasitics; ss is 1.60 V, 100 C and ff 1.95 V, -40 C. The SRAMs have typical-only
views, so every figure on an SRAM path and the power are estimates.

| target | specification | release 2.1 | source, run |
|---|---|---|---|
| clk_core 80.16 MHz (12.475 ns) at ss with 5% OCV, uncertainty 0.37 ns setup and 50 ps hold | setup and hold >= 0 | setup +1.115 ns at ss, hold +0.111 ns at ff (+0.351 ns at ss); partition +0.970 / +0.140 ns | sign-off slack, p142 and p141 |
| clk_gem 40.08 MHz (24.95 ns), asynchronous, uncertainty 0.75 ns setup and 50 ps hold | setup and hold >= 0 | setup +10.824 ns (the synchronizers' first stage under its bound), hold +0.119 ns at ff | sign-off timing tables, p142 |
| scan shift at 20 MHz on both clocks | setup and hold >= 0, every chain shifts | setup +3.389 ns at ss, hold +0.111 ns at ff; all 8 chains shift exactly their lengths | sign-off slack, scan shift simulation, p142 |
| GEM clusters, 11.2 ns input delay | met | paths from the GEM inputs: setup +11.364 ns at ss, hold +0.119 ns at ff | sign-off timing tables, p142 |
| stub word, 5.0 ns input delay | met | paths from the stub inputs: setup +1.383 ns at ss (`stub_strobe`), hold +0.111 ns at ff | sign-off timing tables, p142 |
| LCT outputs, 6.2 ns output delay | met | output setup +4.414 ns at ss, output hold +0.283 ns at ff | sign-off slack, p142 |
| port registers on each clock | within 0.5 ns of their mean | clk_core 0.112 ns, clk_gem 0.029 ns at ss | sign-off clocks, p142 |
| latency, stub input register to LCT output register | at most 11 core cycles, the same on every crossing | 11 on every crossing (spread 0) | bench workload, sign-off goals, p142 |
| throughput | one crossing every two core cycles, all copad slots full | 2.000 cycles a crossing over 1,200 full crossings | bench workload, sign-off goals, p142 |
| size | 8 copad slots; about 38,000 cells (estimate); eight SRAMs | 8 slots; 12,363 cells synthesized at the top and 7,710 in the partition (20,062 in both, buffers and ties aside); six 512x32 and two 256x32 SRAMs | synthesis, sign-off size, p142 and p141 |
| outline | rectangle at aspect 1.5; 46% starting utilization at RTL freeze; since 2.0 a die of at most 3,894,000 um2 | die 2,411.28 x 1,607.52 um, 3,876,181 um2, aspect 1.500. The 1.0 outline held 45.8% at RTL freeze; 2.0's is set by the macro field within the die goal, the macros alone taking 60.1% of its core. Reached: 66.4% of the core (cells, taps and macros) | floorplan check, sign-off goals, p142 |
| pin edges | GEM and stub inputs west, LCT outputs east | 395 signal pins on their planned edges; ports, pins, pin order and outline as in 2.0's slot (4 of 4) | floorplan check, sign-off frozen, p142 |
| layers | signals on met1 to met4; grid on met4 and met5 | 0 signal nets above met4 at both levels; supply on met4 and met5 (the partition's on met4) | sign-off routing and grid, p142 and p141 |
| static IR drop, each SRAM at 5 mW | at most 3% per rail, shared 2% top and 1% partition | top 0.246% VDD, 0.243% VSS; partition 0.025% VDD, 0.026% VSS | sign-off ir, p142 and p141 |
| approved cells | only the approved list, in every netlist from synthesis to routing | 14 netlists, every instance approved | cell check, p142 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna nets at both levels | sign-off, p142 and p141 |
| full scan and clock gating | every flop on a chain; gated clocks | 5,240 flops on 8 chains (the 44 unused spare flops aside) and 40 clock gates; capture simulated on both clocks, 251,520 bits with none wrong, every gate with flops seen open and closed | chain trace, capture simulation, p142 |
| flat timing across the hierarchy | the same as each level's | setup +0.967 ns at ss, hold +0.100 ns at ff; across the boundary +1.114 and +0.460 ns; the partition's port registers within 0.047 ns of the top's | flat timing, flat target check, p142 |
| SRAM paths at twice their typical arc | slack >= 0 | +1.606 ns (read data), an estimate | review paths, p142 |
| power at the workload (`power_mw`), goal of 1.2 | at most 85 mW | 81.26 mW, an estimate; 40 mW of it the eight SRAMs at 5 mW | sign-off power and goals, p142 |
| die area, goal of 2.0 | at most 3,894,000 um2 | 3,876,181 um2 | sign-off goals, p142 |
| `clock_skew_ns`, goal of 2.1 | at most 0.25 ns | 0.178 ns at ss (tt 0.129, ff 0.097) | sign-off goals, clock tree report, p142 |

The scan chain maps of 2.0 and 2.1 are equal flop by flop, so test patterns made for 2.0 shift into 2.1's chains bit
for bit (`make chain-compare`, runs p145 and p146). The commits after `e950a59` change only the documents, the run
records and that comparison (script and make target); the README's figures come from p141 and p142 at `e950a59`.

## Closed and open

Closed: every target above, at both levels, with `signoff run --release` passing at both (p143, 28 passed; p144, 34
passed with 19 of 19 planted faults caught) and the project's own checks with their bad cases.

Open:
- The global route's overflow over the router's adjusted capacity, 2,759 gcell edges by 3,550 tracks (p129), stands
  in `signoff/pending` as the project's row `global-route-overflow`; no edge is short of tracks and detailed routing
  ends clean (Sora-LCT floorplan notes, Channel plan; Sora-LCT release notes, Status of release 2.1).
- SRAM timing and power rest on typical-only views. Metal fill is not run (Sora-LCT integration notes, Fill and
  density). R29, an SRAM read left open between port edges, is settled for the stored data only (Sora-LCT release
  notes, Status of release 1.3).
- Stated and not simulated: a GEM reset within the setup window of a phase-B edge (Sora-LCT design review, R54). The
  capture simulation forces the SRAM read data, holds the resets inactive and has no delays (Sora-LCT verification
  notes, Release 2.1).
- The clock tree's margins: slew at the registers 136.2 ps against 150 ps at tt, the evening within the tree step and
  the SRAM clock feeds on placement estimates (Sora-LCT design review, R72, R74 and R77).
- Mutants that survive the bench (p142, p141): 90 and 103 of the top, which the SRAM port clock check fails, 104 of
  the top and 108 of the partition, which cannot change an output (Sora-LCT verification notes, Mutants and coverage
  and Release 1.2). The other open items of earlier releases stand in the Sora-LCT release notes, each under its
  release's status.

## Releases

| release | commit | change |
|---|---|---|
| 1.0 | `88f9c21` | first sign-off of both levels |
| 1.1 | `804ba1b` | ECO on the routed 1.0 top that keeps the events of a counter clear's own edge, ID 0x5C7A02 |
| 1.2 | `632bf7f` | clock gates on the SRAM ports, power at the workload from 105.0 to 82.97 mW |
| 1.3 | `186356b` | islands of spare cells at both levels for metal-only fixes |
| 1.4 | `7b7fba3` | metal-only change on the routed 1.3 top: STATUS[4] (ALIGN_LOST) and the partition's clock, ID 0x5C7A03 |
| 2.0 | `4f6a7e3` | 1.4's function in a die a quarter smaller, 3,876,181 um2 |
| 2.1 | `e950a59` | a planned clock tree at the top, `clock_skew_ns` 0.457 to 0.178 ns |

Each release's text, figures, pictures and status are in the Sora-LCT release notes.

## Use

The test command, which CI runs on a clean clone:

    make -k ci

It runs the model's self-test, the bad cases of the project's own checks, the four-state reset check, the SRAM
port clock check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, synthesis and
equivalence of both levels, the reset path check, both flows through placement with the floorplan check, the
equivalence of the placed partition and `signoff run --early` on both placed layouts. It took 2 minutes 43 seconds
on a clean clone of `4b85a91`.

`make signoff` builds the partition to GDS and signs it off, builds the top to GDS with its hand-off views and signs
it off by `signoff/sora_lct.toml`, and then runs the project's own checks (`make signoff-checks`). It took 19
minutes in runs p141 and p142. `make handoff` writes the views for chip assembly into `build/handoff/`: GDS, LEF,
Liberty and SPEF per corner, netlist and SDC; the abstract, timing models and spare maps of each release are
committed in `views/` (2.1) and `views/1.0/` to `views/2.0/`. Earlier releases build from their release commits:
`make signoff` at a release commit rebuilds that release (Sora-LCT release notes). `make chain-compare
CHAIN_BASE=<build folder>` compares this build's scan chains with another build's.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts, the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros, KLayout with its Python module, Python 3, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` lists with the step each one runs. `build/` holds every result and is
never committed.

| path | contents |
|---|---|
| doc/ | specification, interface, floorplan, verification and integration notes, design review, release notes |
| rtl/ | SystemVerilog of both levels |
| tests/ | reference model, case generator and cases, testbenches, SRAM port watch, planted faults |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and hook scripts of both levels, the spare mix and the top's plan of spare islands |
| scripts/ | approved cell list, SRAM views, slots, spare planner and check, supply points, channel use, clock tree reports, scan chain trace, maps and capture, the project's own checks |
| views/ | abstract LEF, Liberty timing models and spare maps of 2.1; those of 1.0 to 2.0 in `views/1.0/` to `views/2.0/` |
| signoff/ | sign-off configurations, the specification's locked limits, pending list |
| runs/ | table and records of the layout runs, and the sign-off figures |
| tools/ | tool calls, synthesis script, versions |
