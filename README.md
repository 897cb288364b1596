# Sora-LCT

Sora-LCT is the GEM-CSC stub correlator of an endcap muon trigger ASIC, in sky130 (sky130_fd_sc_hd and
sky130_sram_macros) at 80.16 MHz. It pairs the GEM pad clusters of one chamber into copads, looks up each copad's
cathode and anode windows in SEC-DED protected tables, matches them against the chamber's CSC stubs over three
crossings and sends the two best LCTs of every bunch crossing, eleven core cycles after the stubs. It is built as
two levels: the top `sora_lct` with eight SRAMs, and the hardened match array `sora_match`.

![Routed sora_lct, release 2.3](doc/sora_lct_route_2.3.png)

The routed top of release 2.3 (run p165, `make picture-final-sora_lct`): the lookup field of six 512x32 SRAMs, one
column per table copy, the LCT tables and `sora_match` in one column in the east, and the input logic in the west
band, in a die of 2,411.28 x 1,607.52 um.

## Targets and results

Release 2.3 is commit `a6195b3`. It completes the alignment mend of 2.2: a FIFO word whose age has reached eight is
never popped as aligned, so words kept through an unlocked phase no longer deliver copads while the FIFO empties
after a relock (Sora-LCT interface notes, Changes from release 2.1; Sora-LCT design review, R80). It reads ID
0x5C7A05 and is laid out again in 2.0's slot. On a clean clone of it, `make signoff` (runs p166 and p167, 23
minutes) exited 0: SIGNOFF PASS at `sora_match` (28 passed) and at `sora_lct` (34 passed; lock, record, rebuilt,
frozen and goals among them), every project check passing, and the figures of p165 to the last digit. `signoff run
--release` then passed at both levels (p168, 28 passed; p169, 34 passed, with all 25 fault items, the release-only
faults among them). The figures below are read from the reports of p165 (`make signoff-sora_lct
SIGNOFF_FLAGS=--record` and `make -k signoff-checks` on the working build of `6636175`, whose RTL, flow and checks
the release commit keeps) and of p162 for `sora_match`. Timing is the worst of both modes at every corner with
extracted parasitics; ss is 1.60 V, 100 C and ff 1.95 V, -40 C. The SRAMs have typical-only views, so every figure
on an SRAM path and the power are estimates.

| target | specification | release 2.3 | source, run |
|---|---|---|---|
| clk_core 80.16 MHz (12.475 ns) at ss with 5% OCV, uncertainty 0.37 ns setup and 50 ps hold | setup and hold >= 0 | setup +1.004 ns at ss, hold +0.108 ns at ff (+0.397 ns at ss); partition +0.970 / +0.140 ns | sign-off slack, p165 and p162 |
| clk_gem 40.08 MHz (24.95 ns), asynchronous, uncertainty 0.75 ns setup and 50 ps hold | setup and hold >= 0 | setup +10.826 ns (the synchronizers' first stage under its bound), hold +0.114 ns at ff | sign-off timing tables, p165 |
| scan shift at 20 MHz on both clocks | setup and hold >= 0, every chain shifts | setup +3.267 ns at ss, hold +0.108 ns at ff; all 8 chains shift exactly their lengths | sign-off slack, scan shift simulation, p165 |
| GEM clusters, 11.2 ns input delay | met | paths from the GEM inputs: setup +11.432 ns at ss, hold +0.114 ns at ff | sign-off timing tables, p165 |
| stub word, 5.0 ns input delay | met | paths from the stub inputs: setup +2.209 ns at ss (`stub_strobe`), hold +0.108 ns at ff | sign-off timing tables, p165 |
| LCT outputs, 6.2 ns output delay | met | output setup +3.945 ns at ss (`lct_strobe`), output hold +0.289 ns at ff | sign-off timing tables, p165 |
| port registers on each clock | within 0.5 ns of their mean | clk_core 0.100 ns, clk_gem 0.027 ns at ss | sign-off clocks, p165 |
| latency, stub input register to LCT output register | at most 11 core cycles, the same on every crossing | 11 on every crossing (spread 0) | bench workload, sign-off goals, p165 |
| throughput | one crossing every two core cycles, all copad slots full | 2.000 cycles a crossing over 1,200 full crossings | bench workload, sign-off goals, p165 |
| size | 8 copad slots; about 38,000 cells (estimate); eight SRAMs | 8 slots; 12,556 cells synthesized at the top and 7,710 in the partition (12,548 and 7,707 buffers and ties aside); six 512x32 and two 256x32 SRAMs | synthesis, sign-off size, p165 and p162 |
| outline | rectangle at aspect 1.5; 46% starting utilization at RTL freeze; since 2.0 a die of at most 3,894,000 um2 | die 2,411.28 x 1,607.52 um, 3,876,181 um2, aspect 1.500. The 1.0 outline held 45.8% at RTL freeze; 2.0's is set by the macro field within the die goal, the macros alone taking 60.1% of its core. Reached: 66.6% of the core (cells, taps and macros) | floorplan check, sign-off goals, p165 |
| pin edges | GEM and stub inputs west, LCT outputs east | 395 signal pins on their planned edges; ports, pins, pin order and outline as in 2.0's slot (4 of 4) | floorplan check, sign-off frozen, p165 |
| layers | signals on met1 to met4; grid on met4 and met5 | 0 signal nets above met4 at both levels; supply on met4 and met5 (the partition's on met4) | sign-off routing and grid, p165 and p162 |
| static IR drop, each SRAM at 5 mW | at most 3% per rail, shared 2% top and 1% partition | top 0.247% VDD, 0.245% VSS; partition 0.025% VDD, 0.026% VSS | sign-off ir, p165 and p162 |
| approved cells | only the approved list, in every netlist from synthesis to routing | 14 netlists, every instance approved | cell check, p165 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna nets at both levels | sign-off, p165 and p162 |
| full scan and clock gating | every flop on a chain; gated clocks | 5,273 flops on 8 chains (976, 982, 414, 415, 415, 427, 822, 822) and 40 clock gates; capture simulated on both clocks, 506,208 bits with none wrong, every gate with flops seen open and closed | chain trace, capture simulation, p165 |
| flat timing across the hierarchy | the same as each level's | setup +0.967 ns at ss, hold +0.102 ns at ff; across the boundary +1.516 and +0.297 ns; the partition's port registers within 0.021 ns of the top's | flat timing, flat target check, p165 |
| SRAM paths at twice their typical arc | slack >= 0 | +1.360 ns (read data), an estimate | review paths, p165 |
| power at the workload (`power_mw`), goal of 1.2 | at most 85 mW | 81.84 mW, an estimate; 40 mW of it the eight SRAMs at 5 mW | sign-off power and goals, p165 |
| die area, goal of 2.0 | at most 3,894,000 um2 | 3,876,181 um2 | sign-off goals, p165 |
| `clock_skew_ns`, goal of 2.1 | at most 0.25 ns | 0.202 ns at ss (tt 0.139, ff 0.102) | sign-off goals, clock tree report, p165 |

The scan chains of 2.3 have 2.2's lengths but another order, so 2.2's test patterns do not apply (Sora-LCT
integration notes, Release 2.3). The commits after `a6195b3` change only the documents and the run records; the
README's figures come from p165, which p166 and p167 reproduced.

## Closed and open

Closed: every target above, at both levels, with `signoff run --release` passing at both (p168, 28 passed; p169, 34
passed), and the project's own checks with their bad cases. The five defects of 2.1 are mended, each with a test
that fails on 2.1's RTL and passes on 2.2's and a planted fault (Sora-LCT verification notes, Release 2.2), and the
kept words of age eight that 2.2 still popped as aligned have two bench scenarios that fail on 2.2's RTL and pass on
2.3's (run p160; Sora-LCT verification notes, Release 2.3).

Open:
- The global route's overflow over the router's adjusted capacity stands in `signoff/pending` as the project's row
  `global-route-overflow`, with p129's figure of 2,759 gcell edges by 3,550 tracks, none short. 2.3's layout ends
  2,550 edges over by 3,067 tracks, 180 of them short of tracks (2.2: 3,050 by 3,566, 660 short); detailed routing
  ends clean (run p165). The pending list is locked and keeps p129's figure.
- The clock tree's margins: `clock_skew_ns` 0.202 ns against 0.25, the earliest registers the LCT builder's in the
  east region (2.994 ns) and the latest the lookup's hold registers in the west gap (3.196 ns); slew at the
  registers 139.6 ps against 150 ps at tt; the SRAM clock feeds on placement estimates (Sora-LCT release notes,
  Status of release 2.3; Sora-LCT design review, R72, R74 and R77).
- A layout of the mended top on 2.2's spare plan (p163) came out with a clock arrival 1.1 ns above the others at ss
  and twice the hold buffers; it was replaced by the layouts on new spare plans and not looked into (run record
  p159 to p169).
- SRAM timing and power rest on typical-only views. Metal fill is not run (Sora-LCT integration notes, Fill and
  density). R29, an SRAM read left open between port edges, is settled for the stored data only (Sora-LCT release
  notes, Status of release 1.3).
- Stated and not simulated: a GEM reset at any point of the cycle; the reset path check stands for it (Sora-LCT
  design review, R84). A single marker misplaced by one crossing while its labels are invalid pairs one crossing
  off until the next marker. The lead window (every synchronizer outcome from 9 to 14 cycles) comes from the
  model's sweep (run p159); the RTL runs only at its cases' leads. No case reads GEM_BC0_MISMATCH after a marker
  word of age 8 on label 0 leaves unaligned, which 2.3 counts and 2.2 popped as aligned. The bench's FIFO stall section runs at an orbit
  of 8 crossings, below the supported 16 (Sora-LCT verification notes, Release 2.2). The capture simulation forces
  the SRAM read data, holds the resets inactive and has no delays.
- The trial metal-only fix from the spare islands (`make spare-trial`, judged by `signoff/sora_lct_trial.toml`) was
  not made on 2.2's or 2.3's layout: its two edits name nets of the 2.0 and 2.1 netlists, and on 2.2's the first
  has no load, so the trial stops after routing; it was not tried on 2.3's. Its scripts stay in the tree, outside
  the build and CI, and run on the layouts of `e950a59` (2.1, p134) and `4f6a7e3` (2.0, p104).
- Mutants that survive the bench (p165, p162): 90, 104 and 105 of the top, which are 2.1's 90, 103 and 104 on the
  same lines, and 108 of the partition. Their analysis on the RTL of 1.2 to 2.1 (the port clock check fails the
  first two; the others cannot change an output) stands in the Sora-LCT verification notes (Mutants and coverage,
  Release 1.2) and was not repeated on 2.2's or 2.3's RTL. The other open items of earlier releases stand in the
  Sora-LCT release notes, each under its release's status.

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
| 2.2 | `e78d9f7` | the alignment and GEM reset of 2.1 mended in 2.0's slot, ID 0x5C7A04 |
| 2.3 | `a6195b3` | no FIFO word of age eight popped as aligned, ID 0x5C7A05 |

Each release's text, figures, pictures and status are in the Sora-LCT release notes.

## Use

The test command, which CI runs on a clean clone:

    make -k ci

It runs the model's self-test, the bad cases of the project's own checks, the four-state reset check, the SRAM
port clock check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, synthesis and
equivalence of both levels, the reset path check, both flows through placement with the floorplan check, the
equivalence of the placed partition and `signoff run --early` on both placed layouts. It took 2 minutes 41 seconds
(`.ci/run` with an empty HOME) on a clean clone of `a6195b3`.

`make signoff` builds the partition to GDS and signs it off, builds the top to GDS with its hand-off views and signs
it off by `signoff/sora_lct.toml`, and then runs the project's own checks (`make signoff-checks`). It took 23
minutes in runs p166 and p167. `make handoff` writes the views for chip assembly into `build/handoff/`: GDS, LEF,
Liberty and SPEF per corner, netlist and SDC; the abstract, timing models and spare maps of each release are
committed in `views/` (2.3) and `views/1.0/` to `views/2.2/`. Earlier releases build from their release commits:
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
| views/ | abstract LEF, Liberty timing models and spare maps of 2.3; those of 1.0 to 2.2 in `views/1.0/` to `views/2.2/` |
| signoff/ | sign-off configurations, the specification's locked limits, pending list |
| runs/ | table and records of the layout runs, and the sign-off figures |
| tools/ | tool calls, synthesis script, versions |
