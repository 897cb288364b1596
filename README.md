# Sora-LCT

Sora-LCT is the GEM-CSC stub correlator of an endcap muon trigger ASIC, in sky130 (sky130_fd_sc_hd and
sky130_sram_macros) at 80.16 MHz. It pairs the GEM pad clusters of one chamber into copads, looks up each copad's
cathode and anode windows in SEC-DED protected tables, matches them against the chamber's CSC stubs over three
crossings and sends the two best LCTs of every bunch crossing, eleven core cycles after the stubs. It is built as
two levels: the top `sora_lct` with eight SRAMs, and the hardened match array `sora_match`.

![Routed sora_lct, release 2.1](doc/sora_lct_route_2.1.png)

The routed top of release 2.1 (run p129, `make picture-final-sora_lct`, reduced to 16 colours): the lookup field of
six 512x32 SRAMs, one column per table copy, the LCT tables and `sora_match` in one column in the east, and the
input logic in the west band, in a die of 2,411.28 x 1,607.52 um.

## Release 2.1

Release 2.1 is release 2.0 with a planned clock tree at the top, and a drop-in for it: the same function and ID
(0x5C7A03), outline, ports, pin shapes and order, supply points, spare plan and partition (1.3's). Sign-off's frozen
table holds ports, pins, pin order and outline against 2.0's slot, which `make slot-2.0` wrote from the release
layout of 2.0 (`views/2.0/sora_lct_slot.def`).

2.0's tree spread the top's registers over 0.457 ns at ss. The tree builder had balanced them to 0.136 ns on
placement estimates, with many weak delay cells, and the routed branches through the crowded row channels ran later
than those estimates foretold. The plan (Sora-LCT floorplan notes, Clock tree) builds a shorter tree, 8 to 10 cells
deep at a slew aim of 0.25 ns, evens it out on a global route with the extraction rules within the tree step, trims
its leaves by size on the routing step's global routes and again on the extracted wires, and aims the partition's
feed again once routed. A reading of the plan with its first layout at hand gave R71 to R79 of the design review.
Scan capture is now simulated on the routed netlists (`make capture`, with four bad cases), and the trial
metal-only fix was made on the 2.x spare base. The run record is `runs/p105_clock_tree.rst`.

![Clock nets of release 2.1](doc/sora_lct_clock_2.1.png)

The clock nets of 2.1 over the macros and cells (run p129, `make picture-clock-sora_lct`): the trunk runs from the
ports on the west edge along the west band and the port-0 channels to the column gap and the east region.

Release 2.1 is commit `e950a59`. A first candidate, `3df2786`, passed `make signoff` on clean clones twice (p130 and
p131, 39 minutes; p135 and p136 on a faster host, 17 minutes): exit 0, SIGNOFF PASS at `sora_match` (28 passed) and
at `sora_lct` (34 passed), every own check passing, and the figures below to the last digit. Its release runs passed
at `sora_match` (p132 and p137, 28 passed) but not at the top: p133 was cut during DRC when its machine shut down,
and p138 failed `faults` (18 of 19 caught). Its release-only fault `sram_writes_in_shift` rebuilds the top from
patched RTL, and that build stopped in the clock tree step: there the feeds of the SRAM gates left leaf nets of the
new tree without a sink, and the next feed took such a net for a candidate. `e950a59` passes over and removes such nets
in the feed script, which the release build never meets, and adds the directed patterns of the capture simulation.
On a clean clone of `e950a59`, `make signoff` (p141 and p142, 19 minutes) exited 0: SIGNOFF PASS at `sora_match` (28 passed) and at `sora_lct` (34 passed; rebuilt 6 of 6, so the views and spare maps built from it equal the committed ones of p129, frozen 4 of 4, goals 10 of 10), every own check passing, the directed capture and its four bad cases among them, and the figures below to the last digit; its tree step removed no net. `signoff run --release` then passed at both levels: `sora_match` (p143, 28 passed) and `sora_lct` (p144, 34 passed, all 19 planted faults caught). The commits after `e950a59` change only this file, the notes and the run records. The figures below are
those of run p129, `make signoff` with `--record` on a clean clone of `f3fc843`, whose layout the release commit
keeps.

| target | specification or goal | 2.0 (p97) | 2.1 (p129) | source |
|---|---|---|---|---|
| clock_skew_ns (top's clk_core registers, ss) | at most 0.25 ns (goal) | 0.457 ns | 0.178 ns (tt 0.129, ff 0.097; clk_gem 0.050) | sign-off goals; clock tree report |
| mean clk_core arrival, ss | not above 2.0's | 3.609 ns | 3.105 ns (estimate at global route 3.012 ns) | sign-off clocks; clock tree report |
| clock power at the workload | | 5.28 mW | 4.07 mW | sign-off power |
| clock slew at the registers, tt | at most 150 ps | 101.7 ps | 136.2 ps | sign-off clocks |
| outline, ports, pins, pin order | as 2.0 | | unchanged (4 of 4) | sign-off frozen |
| clk_core, ss 1.60 V 100 C, 5% OCV | setup not below 1.4's +0.874 ns, hold >= 0 | +1.069 ns, +0.133 ns | +1.115 ns, +0.111 ns | sign-off |
| scan shift | 20 MHz | setup +2.949 ns | setup +3.389 ns; chains as 2.0 | sign-off and scan simulation |
| scan capture | every chain, both clocks, gates' test enables | not run | 251,520 bits compared, none wrong; with directed patterns every gate seen open and closed; four bad cases fail (p142) | capture simulation |
| port registers to their mean, ss | within 0.5 ns | 0.258 ns | 0.112 ns | sign-off clocks |
| partition's port registers to the top's | within 0.3 ns | +0.076 / -0.052 / -0.116 ns | -0.047 / +0.003 / -0.012 ns at ss / tt / ff | flat target check |
| across the boundary: setup ss, hold ff | >= 0 | +1.401, +0.317 ns | +1.114, +0.460 ns | flat timing |
| SRAM clock pins to their registers | within 0.5 ns | 0.305 ns | 0.312 ns | flat target check |
| SRAM data out to the first load | about 100 um | 80.4 um | 74.9 um | SRAM dout check |
| SRAM paths at twice the typical arc | slack >= 0 | +1.317 ns | +1.606 ns, an estimate | review paths |
| global route over the adjusted capacity | no worse than 2.0's | 2,836 edges by 3,475 tracks | 2,759 edges by 3,550 tracks, none short of tracks | router |
| power at the workload (`power_mw`) | at most 85 mW (goal) | 82.84 mW | 81.26 mW | sign-off power and goals |
| static drop, DRC, LVS, antennas | 2%, clean | 0.247%, clean | 0.246%, 0 markers, LVS clean, 0 antenna nets | sign-off |
| spares | about 2%, every register within 250 um | 435 cells, 2.57%, 246.1 um | 435 cells, 2.61%, 246.1 um | spare check |
| wire length, cell area | | 1.87 m, 222,852 um2 | 1.85 m, 213,999 um2 | sign-off |
| trial metal-only fix from the spare islands | base layers, ports, pins, outline unchanged | SIGNOFF PASS (p104) | SIGNOFF PASS, 31 passed; 0 cells added, removed, resized or moved, 7 nets rerouted, mcon to met4 | trial sign-off, p134 |

### Status of release 2.1

Closed: the analysis of 2.0's spread by region and level; the plan, its reading (R71 to R79) and the tree built to
it, with `clock_skew_ns` at most 0.25 ns as a goal in the top's configuration and the project's own measure by clock
and corner (`make clock-tree`, `make clock-latency`); the mean arrival 0.50 ns below 2.0's; the partition's and
SRAMs' feeds within their limits at all three corners; the frozen table against 2.0's slot; scan capture on the
routed netlists with its bad cases, every clock gate with flops seen open and closed; the trial metal-only fix on the 2.x spare base, on 2.0's layout (p104) and on
2.1's (p134), each signed off by its own configuration; the impersonal wording of the notes; 2.0's views moved to
`views/2.0/` and 2.1's in `views/`; `make signoff` on a clean clone of the release commit and the release runs at
both levels (p141 to p144).

Open:
- The global route's overflow over the adjusted capacity is 2,759 gcell edges by 3,550 tracks, 75 tracks (2%) more
  than 2.0's and 77 edges fewer, from the new tree's and repair's cells in the row channels; no edge is short of
  tracks and detailed routing ends clean. The pending row `global-route-overflow` stands with that figure.
- The evening within the tree step stops at 0.171 ns against its aim of 0.08 ns (R74), and the trim on the global
  routes foretells the routed arrivals only to about 0.1 ns (R77); the trim on the extracted wires closes the gap.
  The SRAM clock pins are still fed on placement estimates (R72), within 0.312 ns of their registers.
- The clock slew at the registers is 136.2 ps at tt against the 150 ps limit, up from 101.7 ps with the slew aim;
  hold at ff is +0.111 ns against 2.0's +0.133 ns.
- In the capture simulation the SRAM read data are forced and the resets stay inactive; the configuration check
  gate is seen open only in the directed patterns (p139, p142), since drawn bits alone never opened it in 48
  patterns. A GEM reset within the setup window of a phase-B edge (R54) is stated and not simulated.
- The feed script's removal of tree nets left without a sink has run only on a changed design, the rebuilt fault of
  the release run (p140, p144), where it removed 14 buffers; the release build never meets it.
- The spare plan depends on a routed top existing; `make signoff` uses the committed plan.

## Release 2.0

Release 2.0 is release 1.4's function, bit for bit and with its ID 0x5C7A03, in a die a quarter smaller: 3,876,181
um2 against 5,192,079 um2, at aspect 1.5, with the partition of 1.3 as released and every pin on its edge and in its
order. The top is laid out again from RTL with a new floorplan, grid, clock tree and spare plan (Sora-LCT floorplan
notes). 1.4's patches are folded into `rtl/` and `tests/`, whose bench and cases now equal the locked ones, and 1.4
stays the product for 1.x's slot, built from its release commit.

The plan came first: the routing demand of each channel of the macro field, taken from the 1.3 top's global route,
against the tracks of the new widths, and from that the arrangement, the pins, keep-outs, grid, clock feeds and spare
islands. A reading of the plan with the first layout at hand gave R58 to R70 of the design review; the serious one,
R58, found that since 1.2 the scan chains had been stitched on an unplaced netlist, in name order across the die.
The run record is `runs/p69_area.rst`, with the channel use of the release layout and its congestion map.

![Congestion of the global route, release 2.0](doc/sora_lct_congestion_2.0.png)

The gcells of the release layout's global route over the router's adjusted capacity, yellow for one track over and
red for ten or more (run p96, `make channel-use`): the row channels at the column gap's mouths and copy 1's port-0
channel.

Release 2.0 is commit `4f6a7e3`. On a clean clone of it, `make signoff` (runs p100 and p101, 35 minutes) exited 0:
SIGNOFF PASS at `sora_match` (28 passed) and at `sora_lct` (34 passed; lock, record, rebuilt, frozen, goals, equiv,
rtl, faults, DRC and LVS included), and every own check of `make signoff-checks` passed, with the figures of p97
below to the last digit. `signoff run --release` at both levels (runs p102 and p103) then gave SIGNOFF PASS at both levels (28 and 34
passed): the rebuilt views and spare maps equalled the committed ones, the record, goals and frozen table held, and
all 19 planted faults of the top were caught. The
commits after `4f6a7e3` change only this file, the run records and the pending list.

| target | specification or goal | 1.4 (p63, p66) | 2.0 | source |
|---|---|---|---|---|
| die area | at most 3,894,000 um2 (goal), aspect 1.49 to 1.51 | 5,192,079 um2 | 3,876,181 um2 (2,411.28 x 1,607.52 um), aspect 1.5 | sign-off goals, p97 |
| ports, pin edges and order | as 1.4 (1.1's slot) | unchanged | 0 changes | sign-off frozen, p97 |
| utilization (cells, taps, macros over the core) | | 49.9% | 66.6% (macros alone 60.1%) | floorplan check, p97 |
| wire length | | 2.09 m | 1.87 m | sign-off, p97 |
| global route over the adjusted capacity | none | 4,642 edges by 7,818 tracks (1.3) | 2,836 edges by 3,475 tracks, none short of tracks | router, p96 |
| clk_core, ss 1.60 V 100 C, 5% OCV | setup and hold >= 0 | +0.874 ns, +0.126 ns | +1.069 ns, +0.133 ns | sign-off, p97 |
| scan shift | 20 MHz | setup +3.231 ns | setup +2.949 ns; chains 975, 981, 407, 407, 409, 417, 822, 822 | sign-off and scan simulation, p97 |
| clock skew at the registers | against 1.3's 0.257 ns | 0.354 ns | 0.457 ns (port registers 0.258 ns) | sign-off clocks, p97 |
| partition's port registers to the top's | within 0.3 ns | +0.014 / +0.023 / +0.016 ns | +0.076 / -0.052 / -0.116 ns at ss / tt / ff | flat target check, p97 |
| partition's clock pin, ss / tt / ff | | 1.910 / 1.103 / 0.742 ns | 2.257 / 1.197 / 0.740 ns | flat target check, p97 |
| across the boundary: setup ss, hold ff (both modes) | >= 0 | +1.661, +0.255 ns | +1.401, +0.317 ns | flat timing, p97 |
| SRAM clock pins to their registers | within 0.5 ns | 0.368 ns | 0.305 ns | flat target check, p97 |
| SRAM data out to the first load | about 100 um | 83.0 um (1.3) | 80.4 um | SRAM dout check, p97 |
| SRAM paths at twice the typical arc | slack >= 0 | +1.236 ns | +1.317 ns, an estimate | review paths, p97 |
| power at the workload (`power_mw`) | at most 85 mW (goal) | 83.02 mW | 82.84 mW | sign-off power and goals, p97 |
| static drop | 2% | 0.301% | 0.247% | sign-off ir, p97 |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0 markers, LVS clean, 0 antenna nets | sign-off, p97 |
| spares | about 2% of the placed cells, every register within 250 um | 435 cells, 2.64% (1.3) | 435 cells in 23 islands, 2.57%, worst register 246.1 um | spare check, p97 |
| coverage, mutants | 90%; 85% and 70% | 99.6% / 98.9%; 30/30, 17/20 | 99.6% / 98.9%; 30/30, 17/20 | sign-off, p97 |
| planted faults | every one caught | 16 of 16; 19 of 19 at the release | 16 of 16; 19 of 19 at the release | sign-off faults, p97 and p103 |

### Status of release 2.0

Closed: the fold of 1.4 with its two planted faults; the plan and its reading (R58 to R70), each finding settled;
the die at 74.7% of 1.4's with the goal in the top's configuration; the scan stitch on placed flops with its guard;
the clock hook's feeds of the partition and of the SRAM gates, each within 0.1 ns of its aim at the tree; the spare
plan on the routed places with islands of their own for the counter clear; the supply points with their check; the
router's own commands and options behind `tools/hooks.tcl`, so that the layout scripts keep to OpenROAD's;
the views of 2.0 in `views/` and 1.4's in `views/1.4/`; the integration notes of 2.0; `make signoff` on a clean
clone of `4f6a7e3` exits 0, and the release runs pass at both levels (p100 to p103).

Open:
- The global route of the release layout is not free of overflow: 2,836 gcell edges are over the router's adjusted
  capacity by 3,475 tracks, most of it met1 in the row channels, though no edge is short of tracks and detailed
  routing ends with no violation (1.3: 4,642 edges by 7,818 tracks). At 1.3's demand the row channels need about
  21 um more of height, a die of about 3.98 mm2, above the target. Five different floorplan and placement changes
  (p71, p72, p73, p76, p80) did not bring it down further (Sora-LCT floorplan notes, Channel plan). It stands in
  `signoff/pending` as the project's own row `global-route-overflow`, which sign-off does not judge.
- The skew at the registers is 0.457 ns against 1.3's 0.257 ns. The tree was built anew, and where the spread comes
  from was not analysed; the port registers lie within 0.258 ns of their mean, inside the 0.5 ns limit. The worst
  setup path is the packet check, from the stub input registers to `u_config.bad_packet_pending`, about 700 um
  along the port-0 channel; the setup margin is 0.195 ns above 1.4's.
- Scan capture and test patterns for the new chain lengths are not run; only shift is simulated. A GEM reset within
  the setup window of a phase-B edge (R54) is stated and not simulated, as in 1.4.
- The trial metal-only fix of 1.3 (`make spare-trial`) names nets of the 1.3 layout and was not run on 2.0; the
  metal-only ECO stage is kept and takes its plan as a variable.
- Releases 1.2 to 1.4 were stitched on an unplaced netlist (R58); their chains shift correctly, as their shift
  simulations showed, but run across the die.

## Release 1.4

Release 1.4 is a metal-only change on the routed top of release 1.3. It adds STATUS[4] (ALIGN_LOST), which holds a
fall of STATUS[3] until a clear or a core reset, reads ID 0x5C7A03 (Sora-LCT interface, Changes from release 1.3),
and clocks the partition's port registers with the top's, which 1.3 had 0.440 ns late at the slow corner. The
change uses five spare cells of island 13 (an inverter, an `a22o`, the scan flip-flop, a mux and an `o22a`), moves
the partition's clock buffer onto a level-5 net of the clk_core tree by a routed branch, and routes only the 17
changed nets with every other wire held (Sora-LCT specification, Release 1.4 plan). Every cell of 1.3 keeps its master
and place, and only mcon and met1 to met4 change. The partition is 1.3's.

At its release commit `7b7fba3` the RTL and test changes are patches of the 1.3 sources in `eco/`, so 1.3 still
builds from its commit; release 2.0 folds them into the sources, and the paragraphs below describe 1.4 as built at
`7b7fba3`. `make
signoff` builds the partition and the 1.3 top from the sources, holds the rebuilt top to the released one (`make
eco-base`), lays the ECO out on it (`make eco-metal`) and judges it by `signoff/sora_lct_eco.toml`, which includes
the top's locked limits, a frozen table with `base_layers` and goals of no cell added, removed, resized or moved. The
run record is `runs/p62_eco_metal.rst`.

![Changed nets of 1.4](doc/sora_lct_eco_nets.png)

The rerouted nets and the level-5 clock net with its branch (orange), from the partition's clock buffer at the lower
right to island 13 (run p63, `make picture-eco-1.4`, reduced to 16 colours).

Release 1.4 is commit `7b7fba3`. On a clean clone of it, `make signoff` (runs p65 and p66, 54 minutes) exited 0:
SIGNOFF PASS at `sora_match` (28 passed) and at `sora_lct_eco` (34 passed; lock, record, rebuilt, frozen, goals,
equiv, rtl, faults, DRC and LVS included), and every own check of `make eco-checks` passed, the flat target check
at all three corners among them, with the figures of p63 below to the last digit. `signoff run --release` at both
levels (runs p67 and p68) then gave SIGNOFF PASS at both levels (28 and 34 passed): the rebuilt views and
spare maps equalled the committed ones, the record, goals and frozen table held, and all 19 planted faults of the
top were caught. The commits after `7b7fba3` change only this file, the run
records and the design review table.

| target | specification or goal | 1.3 (p56, p58) | 1.4 | source |
|---|---|---|---|---|
| cells added, removed, resized, moved | 0 (metal only) | | 0, 0, 0, 0 | sign-off frozen and goals, p63 |
| base layers, ports, pins, pin order, outline; via4 and met5 | as 1.3 | | unchanged (7 of 7) | sign-off frozen, p63 |
| masks that change | mcon to met4 only | | mcon, met1, via, met2, via2, met3, via3, met4; li1 and below, via4, met5 unchanged | mask list, p63 |
| nets rerouted | at most 27 (1.5 x the estimate of 18) | | 18 (17 routed again, 1 with a branch) | sign-off goals, p63 |
| spares used | mapped onto islands near the registers | | 5 in island 13; the 430 others pass the spare check | spare check, p63 |
| the change seen | each release's bench fails on the other's netlist at ID and STATUS only | | 1.3 bench fails config and fifo on 1.4, 1.4 bench fails config and align on 1.3; both planted faults caught | eco-cross and sign-off faults, p63 |
| partition's port registers to the top's | within 0.3 ns | +0.440 / +0.259 / +0.171 ns at ss / tt / ff | +0.014 / +0.023 / +0.016 ns | flat target check, p63 |
| partition's clock pin, ss / tt / ff | | 2.322 / 1.332 / 0.893 ns | 1.910 / 1.104 / 0.742 ns | flat timing, p63 |
| across the boundary: setup ss, hold ff (both modes) | >= 0 | +1.327, +0.302 ns | +1.661, +0.255 ns | flat timing, p63 |
| clk_core, ss 1.60 V 100 C, 5% OCV | setup and hold >= 0 | +0.883 ns, +0.126 ns | +0.874 ns, +0.126 ns | sign-off, p63 |
| scan shift | 20 MHz | setup +3.232 ns | setup +3.231 ns; chain 2 shifts 412 | sign-off and scan simulation, p63 |
| clock skew | | 0.257 ns | 0.354 ns | sign-off clocks, p63 |
| SRAM clock pins to their registers | within 0.5 ns | 0.268 ns | 0.368 ns | flat target check, p63 |
| SRAM paths at twice the typical arc | slack >= 0 | +1.283 ns | +1.236 ns, an estimate | review paths, p63 |
| power at the workload (`power_mw`) | at most 85 mW (goal) | 83.01 mW | 83.02 mW | sign-off power and goals, p63 |
| DRC, LVS, antennas, static drop | clean, 2% | clean, 0.300% | 0 markers, LVS clean, 0 antenna nets, 0.301% | sign-off, p63 |
| coverage, mutants (patched copy) | 90%; 26 of 30 and 14 of 20 | 99.6% / 98.9%; 30/30, 17/20 | 99.6% / 98.9%; 30/30, 17/20 | sign-off, p63 |
| planted faults | every one caught | 14 of 14; 17 of 17 at the release | 16 of 16; 19 of 19 at the release | sign-off faults, p63 and p68 |

### Status of release 1.4

Closed: the plan in the specification and its review (R49 to R57), each finding settled; the patched model, cases and
align run with their two planted faults, and the cross check of the two benches; the ECO stage, with the estimate
before routing, the branch that keeps the clock net's wires and rule, and metal jumpers for antennas; the base
check, the mask list, the li1 pad check, the spare check of the unused spares, the chain trace with the used spare,
each with its bad case; the partition's clock within 0.3 ns at every corner, so that every own check passes; 1.4's
views in `views/`; `make signoff` on a clean clone of `7b7fba3` exits 0, and the release runs pass at both levels
(p65 to p68).

Open:
- The setup margin is +0.874 ns, 0.009 ns below 1.3's, and the skew at the registers 0.354 ns against 0.257 ns: the
  subtree of `clknet_7_5_0_clk_core` is clocked earlier without its branch to the partition's buffer and that of
  `clknet_5_2_0_clk_core` later with it. The worst path is 1.3's, from `u_config.check_opcode[0]` into the
  alignment's offset.
- The SRAM clock pins of copy 1 bank 1 sit 0.368 ns from their registers at ss (0.268 ns in 1.3), within the 0.5 ns.
- The clock hook that fed the partition in 1.3 is unchanged, since the base must rebuild as released; the next full
  layout should let it search every reach and rank the nets by the arrival at the pin (Sora-LCT specification,
  Release 1.4 plan).
- Scan capture of the new flip-flop and patterns for chain 2 at its new length are not run; only shift is
  simulated. A GEM reset that asserts within the setup window of a phase-B edge can set ALIGN_LOST (R54), which is
  stated and not simulated.
- The trial fix and the counter-clear mapping of 1.3 were not run again. The 8.5 um margin of the top's worst register
  to its island is unchanged, as a metal-only change moves nothing.
- Everything open for 1.0 to 1.3 below holds, but the partition's late clock, which 1.4 mends.

## Release 1.3

Release 1.3 keeps the function of release 1.2 at the ports, its place in the chip and its power, and adds islands
of spare cells to both levels, so that a fix found later can be made in the metal and via layers alone (Sora-LCT
specification, Spare cells). Each unit of the mix holds 15 cells of the approved list (gates for counters, compares
and selects, a buffer, a delay cell and a scan flip-flop with reset) and a tie cell that holds every spare input
low. Every register lies within 250 um of an island at the top and 150 um in the partition, and the islands nearest
the registers of 1.1's counter clear hold that change's cone cells, mapped onto the mix. The top's islands are placed
from a committed plan before global placement; dropped onto the placement they had cost 0.32 ns of setup. A trial fix
wires spares into two nets by metal alone and passes sign-off's frozen table with the base layers kept. The run record
is `runs/p50_spares.rst`.

![Spare islands of sora_lct](doc/sora_lct_spares.png)

The routed top of 1.3 with its 435 spare cells and 29 tie cells highlighted (run p56, `make picture-spares`).

`make signoff-sora_match` and `make signoff-sora_lct` with `SIGNOFF_FLAGS=--record` on a working copy of commit
`fea5e9d`, rebuilt from synthesis (runs p55 and p56), gave SIGNOFF PASS at `sora_match` (27 passed) and at `sora_lct`
every check but `rebuilt` (32 passed), since 1.3's views were committed from that run's hand-off afterwards.
`runs/signoff.csv` holds its figures.

Release 1.3 is commit `186356b`. On a clean clone of it, `make signoff` (runs p57 and p58, 47 minutes) gave SIGNOFF
PASS at `sora_match` (28 passed) and at `sora_lct` (34 passed), lock, record, rebuilt, frozen and goals included,
with the figures of p55 and p56. Of the project's own checks every one passed but one item of the flat target check:
at ss the partition's port registers are clocked 0.440 ns after the top's registers that talk to them, against a
limit of 0.3 ns (+0.259 ns at tt, +0.171 ns at ff); flat timing across the boundary passes with +1.327 ns of setup
at ss and +0.302 ns of hold at ff. So `make signoff` exits with that failure. `signoff run --release` at both levels
(runs p59 and p60) then gave SIGNOFF PASS at both levels with nothing open (28 and 34 passed): the rebuilt views and
spare maps equalled the committed ones, the record, goals and frozen table held, and all 17 planted faults of the
top were caught. The commits after `186356b` change only the run records, the design review table, this file and the
tool list.

| target | specification or goal | 1.2 (p44) | 1.3 | source |
|---|---|---|---|---|
| spare cells | about 2% of each level's placed cells; every island the whole mix | | top 435 in 23 islands (29 units), 2.64%; partition 225 in 15 islands, 2.65%; every island complete | spare check, p57 and p58 |
| register to island | 250 um (top), 150 um (partition) | | worst 241.5 um and 128.1 um | spare check, p57 and p58 |
| islands of the counter clear | its 33 cells (47 spares with its repair buffers) near its registers | | every group found in the islands within 250 um of its registers | spare check, p57 and p58 |
| spares at the workload | leakage only | | no switching or internal power; 2.38 nW (top), 1.23 nW (partition) | sign-off power, p55 and p56 |
| metal-only trial fix | base layers, ports, pins, outline unchanged | | 0 cells added, moved or removed, 7 nets rerouted; frozen, equiv, routing, antenna, slack, electrical, LVS and DRC pass | trial fix, p61 |
| power at the workload (`power_mw`) | at most 85 mW (goal) | 82.97 mW | 83.01 mW | sign-off power and goals, p56 |
| ports, pins, pin order, outline | as in 1.1's slot | unchanged (4 of 4) | unchanged (4 of 4) | sign-off frozen, p56 |
| clk_core, ss 1.60 V 100 C, 5% OCV | setup and hold >= 0 | +0.921 ns, +0.121 ns | +0.883 ns, +0.126 ns | sign-off, p56 |
| flat timing of both levels | the same | +0.920 / +0.102 ns | +0.882 / +0.126 ns; across the partition boundary +1.327 ns setup at ss, +0.302 ns hold at ff | flat timing, p58 |
| scan shift | 20 MHz | setup +3.435 ns | setup +3.232 ns; every chain shifts its length; every flip-flop but the spares on a chain | sign-off and scan simulation, p56 and p58 |
| throughput, latency | 2 cycles a crossing, 11 cycles | 2.000, 11 / 11 | 2.000, 11 / 11 | bench, p56 |
| SRAM clock pins to their registers | within 0.5 ns | 0.344 ns worst | 0.268 ns worst at ss | flat target check, p58 |
| partition's port registers to the top's | within 0.3 ns | +0.259 ns at ss | +0.440 ns at ss (missed), +0.259 ns at tt, +0.171 ns at ff | flat target check, p58 |
| SRAM paths at twice the typical arc | slack >= 0 | +1.487 ns worst | +1.283 ns worst, an estimate | review paths, p58 |
| SRAM dout to its first load | about 100 um | 80.1 um worst | 78.4 um worst (92.5 um routed) | sram dout check, p58 |
| clock skew | | 0.400 ns | 0.257 ns | sign-off clocks, p56 |
| DRC, LVS, antennas | clean | clean | 0 markers, LVS clean, 0 antenna nets | sign-off, p56 |
| static IR drop | 2% | 0.30% | 0.30% | sign-off ir, p56 |
| cells, area | | 12,336 synthesized, 211,452 um2, 49.8% | 12,336 synthesized, 217,386 um2, 49.9% of the core | sign-off, p56 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.6% / 98.9%; 30/30, 17/20 | 99.6% / 98.9%; 30/30, 17/20 (90 and 103 failed by the port clock check, 104 changes no output) | sign-off, p56 |
| planted faults | every one caught | 14 of 14; 17 of 17 at the release | 14 of 14; 17 of 17 at the release | sign-off faults, p56 and p60 |

### Status of release 1.3

Closed: the spare plan in the specification, its review (R35 to R48) and every finding's fix; the spare islands of
both levels and the spare check with its seven bad cases; the full-scan count of the chain trace; the committed plan
of the top's islands and its generator; the spare maps; the trial metal-only fix and its two bad cases; the slot, the
power goal and the whole sign-off of both levels with the spares in; the single-bank form of mutant 90, now a bad case
of the SRAM port clock check; the transistor-level slice for R29 at ss and ff.

Open:
- The trial fix is neutral (an inverter pair and a buffer). No functional fix, no spare flip-flop stitched into a
  chain, and no fix inside the partition has been tried; the counter clear's mapping onto the spares is a count of
  cells, not a routed change.
- The partition's clock arrives late at ss: its port registers are clocked 0.440 ns after the top's registers on
  the other side, beyond the 0.3 ns that its port budgets allow (flat target check, p58). The top's tree in 1.3
  reaches its registers about 0.6 ns sooner than in p53, and the clock hook found no tree net near the partition's
  pin early enough: the best missed its aim by +0.398 ns at placement. Setup and hold across the boundary pass in
  flat timing with more than 0.3 ns to spare, and the partition's own sign-off passes. No fix was tried for this
  release; a feed from a higher tree net, with its own buffers, is the next step.
- The top's committed plan leaves 8.5 um of the 250 um limit on its worst register (241.5 um): a placement that
  moves that register further would fail the spare check, and the plan would have to be made again.
- The spare share is 2.6% at both levels, above the 2% of the sizing: the cover of every register sets the islands'
  count, and the counter clear's enlarged islands add six units at the top.
- The setup margin, +0.883 ns, is 0.038 ns below 1.2's +0.921 ns, in a new layout of the same netlist. The worst
  path runs from `u_config.check_opcode[0]` into the alignment's offset (`u_align.keep_offset[0]`), the family of
  1.2's worst path; the packet CRC, which had fallen to +0.565 ns with the islands dropped onto the placement, has
  +1.045 ns.
- R29: the slice settles the stored data (every bit as written at ss and ff with the design's edges; without them a
  write is lost at ss). Its read data out is not judged, since the slice's sense enable fires after the next edge at
  back-to-back reads, and tt was not run.
- R31 (the power saving is the SRAM views'), the rtl check's ten random points (proved by `make rtl-rest`), and
  everything open for 1.0, 1.1 and 1.2 below holds.


## Release 1.2

Release 1.2 keeps the function of release 1.1 at the ports and its place in the chip, and lowers the power at the
sustained workload from 105.0 to 82.97 mW. Each SRAM port's clock passes a clock gate that is open only in the
cycles that use the port (Sora-LCT specification, Memories), since the SRAMs' views charge every clock edge alike.
1.1's RTL and test patches are folded into the sources, whose bench and cases equal the locked ones, and both levels
are laid out afresh. The pins are placed as in 1.1's slot, and sign-off's frozen table holds the ports, pins, pin
order and outline against a DEF of 1.1's die, rows, macros and pins (`views/1.1/sora_lct_slot.def`, `make
slot-1.1`). The partition's timing views are now timed on sign-off's extraction, as the top's are. The run record
is `runs/p36_power.rst`.

`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit `f4c66a6` (runs p43 and p44) gave SIGNOFF PASS at
`sora_match` (27 passed) and at `sora_lct` every check but `rebuilt` (32 passed), since 1.2's views were committed
from that run's hand-off afterwards; every own check passed on both layouts. `runs/signoff.csv` holds its figures.
The figures below are from p44, with the partition's 10.70 mW of p43 in `power_mw`.

Release 1.2 is commit `632bf7f`. On a clean clone of it, `make signoff` (runs p46 and p47, 44
minutes) gave SIGNOFF PASS at `sora_match` (28 passed) and at `sora_lct` (34 passed), lock, record, rebuilt, frozen
and goals included, and every own check passed on both layouts. `signoff run --release` at both levels (runs p48
and p49) then gave SIGNOFF PASS with nothing open: the rebuilt views equalled the committed ones, the goals and the
frozen table held, and all 17 planted faults of the top were caught. The figures of all four runs equal p43's and
p44's. The commits after `632bf7f` change only the run record and this file.

| target | specification or goal | 1.1 (p32) | 1.2 | source |
|---|---|---|---|---|
| power at the workload (`power_mw`) | at most 85 mW (goal) | 105.0 mW | 82.97 mW | sign-off power and goals, p44 |
| the block's own power | at most 45 mW | 65.0 mW | 42.97 mW: SRAMs 10.22, top cells 22.04, partition 10.70 | sign-off power, p43 and p44 |
| ports, pins, pin order, outline | as in 1.1's slot | | unchanged (4 of 4) | sign-off frozen against 1.1's slot, p44 |
| clk_core, ss 1.60 V 100 C, 5% OCV | setup and hold >= 0 | +0.753 ns, +0.125 ns | +0.921 ns, +0.121 ns | sign-off, p44 |
| flat timing of both levels | the same | +0.752 / +0.122 ns | +0.920 / +0.102 ns | flat timing, p44 |
| scan shift | 20 MHz | setup +3.122 ns | setup +3.435 ns; every chain shifts its length | sign-off and scan simulation, p44 |
| throughput, latency | 2 cycles a crossing, 11 cycles | 2.000, 11 / 11 | 2.000, 11 / 11 | bench, p44 |
| SRAM port clocks | only in the cycles that use the port | | no other edge; 0 unneeded selects | port clock check, p44 |
| SRAM clock pins to their registers | within 0.5 ns | | 0.344 ns worst at ss | flat target check, p44 |
| SRAM paths at twice the typical arc | slack >= 0 | | +1.487 ns worst, an estimate | review paths, p44 |
| SRAM dout to its first load | about 100 um | | 80.1 um worst | sram dout check, p44 |
| DRC, LVS, antennas | clean | clean | 0 markers, LVS clean, 0 antenna nets | sign-off, p44 |
| static IR drop | 2% | 0.38% | 0.30% | sign-off ir, p44 |
| cells, area | | 12,304 synthesized, 212,599 um2 | 12,336 synthesized, 211,452 um2, 49.8% of the core | sign-off, p44 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.6% / 98.9%; 30/30, 19/20 | 99.6% / 98.9%; 30/30, 17/20 (each survivor failed by an own check or changing no output) | sign-off, p44 |
| planted faults | every one caught | 2 of 2 (ECO), 11 of 11 | 14 of 14; 17 of 17 at the release | sign-off faults, p44 and p49 |

### Status of release 1.2

The statements below are those of release 1.2; for R29, see release 1.3.

Closed: the folding of 1.1 into the sources, with the locked bench passing on them and failing on 1.0's
`sora_config`; the SRAM port clock gates and their faults, the SRAM port clock check and its bad cases; the review
of the plan (R29 to R34); the power goal, the frozen slot and the whole sign-off of both levels; every own check on
the new layouts; the proof of the rtl check's remainder; 1.2's views in `views/`.

Open:
- R29 in part: between two edges of its port an SRAM read stays open, word line on, for as long as the port is
  idle, as at a slower clock. The macro's views do not describe it, and a transistor-level simulation of that
  state was set up and did not finish. The write that could meet it is kept apart by the release edges.
- R31: the power saving is the SRAM views', which charge a flat energy for each clock edge. In silicon a deselected
  edge costs less, so the saving is smaller than sign-off shows. The 85 mW goal is met on the views.
- Sign-off's rtl check leaves ten compare points to random simulation (SEC-DED parity and a pad count, wide XOR
  cones beyond its SAT budget). `make rtl-rest` proves them at a larger budget, and the equivalence check proves the
  RTL equal to the synthesized netlist with no random part (Sora-LCT verification, Release 1.2).
- The setup margin, +0.921 ns, is below 1.0's +0.985 ns (and above 1.1's +0.753 ns). The worst path is the
  alignment's offset arithmetic, the family of 1.0's worst path, in a new layout; the SRAM gates are not on it.
- Everything open for 1.0 and 1.1 below holds, but the ECO's own items, since 1.2 is a new layout.

## Release 1.1

Release 1.1 keeps the events of a counter clear's own edge and reads ID 0x5C7A02 (Sora-LCT interface, Changes from
release 1.0). It is an ECO on the routed 1.0 top: at its release commit the RTL and test changes are patches in
`eco/`, and `make eco-layout` copies the changed registers' new input cones into a copy of the routed 1.0 database, sweeps the gates
that then drive nothing, places and repairs only the new cells and routes only the changed nets with every other
wire held. The partition is untouched. Its sign-off configuration `signoff/sora_lct_eco.toml` has the top's limits,
a `[frozen]` table and the ECO's own goals. The run record is `runs/p28_eco.rst`.

Release 1.1 is commit `804ba1b`. On a clean clone of it, `make signoff` (runs p30 to p32) gave
SIGNOFF PASS at both levels and on the ECO, lock and record included, and every own check passed on both layouts.
`signoff run --release` at both levels and on the ECO then (runs p33 to p35) gave SIGNOFF PASS with nothing open:
the rebuilt views equalled the committed ones, the goals and the frozen table held, and all eleven faults of the top
and both of the ECO were caught. The ECO's layout in that clone equals p29's byte for byte, and the 1.0 top rebuilt
there gave the figures of p25. The commits after `804ba1b` change only the run record and this file.

![ECO cells of 1.1](doc/sora_lct_eco_band.png)

The band that holds the ECO's cells (x 200 to 1,650 um, y 1,120 to 1,320 um), with the 42 added cells and the
router's two antenna diodes highlighted. The 1.1 figures below are from run p29, in a working build on the files of
the release commit, and from p32 and p35 on a clean clone of it, which gave the same figures.

| target | specification or goal | 1.0 (p25) | 1.1 | source |
|---|---|---|---|---|
| start cells moved | 0 | | 0 | sign-off frozen and goals, p29 and p32 |
| ports, pins, pin order, outline, clock tree, met5 | unchanged | | unchanged; 31 swept gates listed as removed | sign-off frozen, p29 and p32 |
| cells added | at most 49 (1.5 x the estimate of 33) | | 42 (33 in the cones, 9 repair buffers) | sign-off goals, p29 and p32 |
| cells removed | at most 46 (1.5 x 31) | | 31 | sign-off goals, p29 and p32 |
| nets rerouted | at most 217 (1.5 x 145) | | 195 | sign-off goals, p29 and p32 |
| clk_core, ss 1.60 V 100 C, 5% OCV | setup and hold >= 0 | setup +0.985 ns, hold +0.125 ns | setup +0.753 ns, hold +0.125 ns | sign-off, p29 and p32 |
| flat timing of both levels | the same | +0.962 / +0.119 ns | +0.752 / +0.122 ns | flat timing on the ECO's layout, p29 and p32 |
| scan shift | 20 MHz | setup +3.334 ns | setup +3.122 ns; every chain shifts its length | sign-off and scan simulation, p29 and p32 |
| throughput, latency | 2 cycles a crossing, 11 cycles | 2.000, 11 / 11 | 2.000, 11 / 11 | bench on the patched copy, p29 |
| DRC, LVS, antennas | clean | clean | 0 markers, LVS clean, 0 antenna nets | sign-off, p32 and p35 |
| static IR drop | 2% | 0.38% | 0.38% | sign-off ir, p29 and p32 |
| power at the workload | | 105.0 mW | 105.0 mW | sign-off power, p29 and p32 |
| coverage, mutants (patched copy) | 90%; 26 of 30 and 14 of 20 | 99.6% / 98.9%; 30/30, 19/20 | 99.6% / 98.9%; 30/30, 19/20 | sign-off, p29 and p32 |
| the tests see the change | each release's bench fails on the other's netlist | | 1.0 bench fails config on 1.1, 1.1 bench fails config and bc0 on 1.0; both planted faults caught | eco-cross and sign-off faults, p32 and p35 |

## Release 1.0

Both levels are signed off. `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit `f5c7856` gave
SIGNOFF PASS at `sora_match` (run p24) and at `sora_lct` (run p25), and every check of the project's own passed.
The figures below are from those runs, and `runs/signoff.csv` holds them for the record check.

Release 1.0 is commit `88f9c21`. On a clean clone of it, `make signoff` and then
`signoff run --release` at both levels (runs p26 and p27) gave SIGNOFF PASS at both levels with nothing open: every
check passed, lock and record included, all eleven planted faults were caught, the rebuilt views equalled the
committed ones, and the figures equalled those of p24 and p25. The commit after it, `fdddcdf`, changes only the run
record and this file. The 1.1 release runs rebuilt the same 1.0 layouts with the same figures (p30, p31, p33 and
p34), and the 1.0 timing models, now in `views/1.0/`, are regenerated from that layout (Status of release 1.0). The SRAMs have
typical-only timing views, so every figure on an SRAM path is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| clk_core, ss 1.60 V 100 C, 5% OCV | 12.475 ns, setup and hold >= 0 | setup +0.985 ns, hold +0.125 ns (top); +0.964 and +0.139 ns (partition) | sign-off, p24 and p25 |
| flat timing of both levels | the same | setup +0.962 ns, hold +0.119 ns over all modes and corners | flat timing, p25 |
| clk_gem | 24.95 ns | met in both modes | sign-off, p25 |
| scan shift | 20 MHz on both clocks | setup +3.334 ns, hold +0.125 ns; every chain shifts its length | sign-off and scan simulation, p25 |
| throughput | one crossing every two cycles, all copad slots full | 2.000 cycles a crossing, 1,200 full crossings | bench, +test=workload, p25 |
| latency | at most 11 cycles, equal on every crossing | 11 minimum, 11 maximum | bench, +test=workload, p25 |
| cells | planned 20,000 at 8 copad slots; ceilings 44,000 top, 24,000 partition | 12,233 top, 7,710 partition, 19,943 in all | synthesis, p24 and p25 |
| die area | at most 5,192,079 um2, the outline of RTL freeze | 5,192,079 um2 (2,790.72 x 1,860.48 um) | sign-off goals, p25 |
| die aspect | width over height 1.49 to 1.51 | 1.500 | sign-off goals, p25 |
| core and utilization | 46% starting utilization | core 2,771.96 x 1,838.72 um (5.10 mm2), 45.8% at freeze, 49.8% routed | target check and sign-off, p25 |
| signal layers | met1 to met4, grid on met4 and met5 | met1 to met4; partition pins on met4, top straps on met5 | sign-off routing, p25 |
| static IR drop | 2% top, 1% partition, SRAMs at 5 mW | 0.38% top, 0.03% partition | sign-off ir, p24 and p25 |
| approved cells | only the approved list, every netlist | all 14 netlists from synthesis to routing | cell check, p25 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna nets | sign-off, p24 and p25 |
| no reset pin reaches an SRAM input | design review R19 | no path to the 468 SRAM input pins | reset path check, p25 |
| SRAM dout to its first load | about 100 um | 83.0 um worst, 83.5 um routed (LCT table 0, dout1) | sram dout check, p25 |
| SRAM paths at twice the typical arc | slack >= 0 | +1.240 ns worst (512x32 dout0), an estimate | review paths, p25 |
| power at the workload | | 105.0 mW top, of which 33.0 mW the SRAMs' own, 40 mW added for the drop at 5 mW a SRAM, 10.7 mW the partition; 21.3 mW top cells | sign-off power, p24 and p25 |
| RTL coverage, mutants | 90% lines and branches | 99.6% lines, 98.9% branches (top), 100% (partition); 30 of 30 and 19 of 20 mutants at each level | sign-off, p24 and p25 |
| planted faults | every one caught | 8 of 8 in every run, 11 of 11 at a release | sign-off faults, p25 and p27 |

### Status of release 1.0

RTL freeze: the RTL was frozen at commit `dc457dc` and opened twice after it for the design review: for R19 (core
reset sequence) and R21 (stub labels after a strobe restart) at commit `184500d`, and for R24 (the test enable of the
lookup and LCT builder clock gates) at commit `410ad3b`, which also stops elaboration at any COPAD_SLOTS but 8 (R28).
The outline stays as fixed from the frozen RTL's synthesized area at commit `b3dbbff`: die 2,790.72 x 1,860.48 um
(5,192,079 um2) and core 2,771.96 x 1,838.72 um (5,096,858 um2), which hold 247,582 um2 of standard cells of both
levels and 2,088,636 um2 of SRAM at 45.8%. The present RTL synthesizes to 247,499 um2 (floorplan check, p25), and
the specification's limits hold the die's area and aspect as goals.

Closed: the specification, interface, floorplan, verification and integration notes and the review table with R1 to
R28; the reference model, the twelve bench runs, mutants, coverage and planted faults at both levels; synthesis on the
approved cell list with equivalence proofs; floorplan, power grid, scan, clock trees, routing and GDS of both levels;
the whole sign-off of both levels and the project's own checks (flat timing, scan shift simulation, four-state reset
check, clock targets, reset paths into the SRAMs, SRAM dout distance, SRAM paths at twice their arc, floorplan, cell
and size checks); the hand-off views, with the top's abstract and timing models committed in `views/` (kept in `views/1.0/` since release 1.2).

Open:
- The SRAM timing rests on typical-only views and is an estimate. Metal fill and the density rules are not run; the
  block is delivered without fill.
- Two mutants survive that cannot change an output, and the command sets three aside by its rule;
  `doc/verification.rst` gives the reasons. Mutants 102 (top) and 106 (partition), set aside without a proof, were
  worked through after the release: neither can change an output with scan_en at 0 (a formal check of the lookup
  for 102, an equivalence proof of the partition for 106).
- Of the five clock gates of the lookup and the LCT builder, only the word gate's enable can be seen at the ports.
  The capture-mode run covers it; the other four enables are tested by scan capture alone.
- The core reset needs clk_core running while `rst_core_n` is low, and takes effect three edges after the pin
  (Sora-LCT specification, Resets).
- In two-state simulation from a random start, the output register, which has an asynchronous clear behind a clock
  gate, is cleared only by an edge of the clear or an opening of the gate. The bench passes from every start that
  the sign-off command draws, but a start in which neither comes before the checked cycles would show random
  outputs. The silicon's clear acts on the level.
- Settled after the release: the 1.0 timing models were timed on the router's own extraction, which put the clock
  tree 3 to 7% early, so their hold and clock-to-output arcs were up to 0.20 and 0.22 ns optimistic at ss. The
  models are now written on the extraction that sign-off uses, and 1.0's models in `views/1.0/` were regenerated from
  the same layout (Sora-LCT integration notes, Timing model and abstract). The 1.0 layout, abstract and GDS are
  unchanged.

### Status of release 1.1

Closed: the change in the specification and interface notes; the patched model, generator, cases and bench; the
ECO stage on the routed 1.0 top and its proof against the patched synthesis; the whole sign-off of the ECO with its
frozen table and goals; every own check on the ECO's layout; the tests seen to fail across the releases and on the
planted faults; 1.1's abstract and timing models in `views/1.1/`.

Open:
- Everything open for release 1.0 above holds for 1.1 too, but the timing models.
- A FIFO_OVERFLOW event at a clear's own edge depends on the synchronizers' timing and has no directed case.
- The ECO costs setup margin: the worst path is now a frozen path whose start net the ECO loads more, +0.753 ns
  against 1.0's +0.985 ns. 1.1's timing models differ from 1.0's by up to 0.10 ns on the setup arcs of
  `stub_strobe` and `stub_bc0` at ss (Sora-LCT integration notes, Release 1.1).
- The abstract's antenna figures of four stub_word pins change, since the ECO routed their nets inside the block
  again.

## Use

The test command, which CI runs on a clean clone:

    make -k ci

It runs the model's self-test, the bad cases of the project's own checks, the four-state reset check, the SRAM
port clock check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, synthesis and
equivalence of both levels, the reset path check on the synthesized top, both flows through placement with the
floorplan check, the equivalence of the placed partition and `signoff run --early` on both placed layouts. It took
7 minutes 6 seconds on a clean clone of `f3fc843`.

`make signoff` builds the partition to GDS and signs it off, builds the top to GDS with its hand-off views and signs
it off by `signoff/sora_lct.toml`, and then runs the project's own checks (`make signoff-checks`), the scan capture
simulation and the clock reports (`make clock-tree`, `make clock-latency`) among them. It took 39 minutes in runs
p128 and p129, most of them the top's sign-off, whose DRC is its longest check. `make handoff` writes the views for chip assembly (GDS, LEF, Liberty and SPEF
per corner, netlist, SDC) into `build/handoff/`, and `make views-release` copies the abstract, timing models and
spare maps into `views/`, where they are committed. `make spare-plan-sora_lct` plans the top's spare islands on a
placement without a plan and the register places of the routed top, and writes `flow/sora_lct/spare_plan.txt`. `make
channel-use` measures the channels of the macro field on the top's global route and draws its congestion map. `make
picture-clock-sora_lct` draws the top's clock nets, and `make clock-tree-estimate` reports the tree on a flow database
with estimates from its global routes. `make spare-trial` makes the trial metal-only fix on the routed top, and `make
slot-2.0` wrote 2.0's slot at its release commit. `make sram-slice` runs the SRAM slice, about half an hour on four
cores.

Releases 1.0 to 2.0 build from their release commits (`88f9c21`, `804ba1b`, `632bf7f`, `186356b`, `7b7fba3`,
`4f6a7e3`; tags
do not travel with every copy of the repository, the commits do): `make signoff` at `88f9c21` rebuilds 1.0, at
`804ba1b` also lays out the ECO on the rebuilt 1.0 top and signs it off, at `632bf7f` rebuilds 1.2, at `186356b`
rebuilds 1.3, at `7b7fba3` rebuilds 1.3 and lays out and signs off 1.4's metal-only change on it, and at `4f6a7e3`
rebuilds 2.0. 1.0 and 1.1
were signed off against the specification's limits and the locked bench of their time; the lock has changed since,
and their lock check was not run again against today's.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts, the sky130A PDK and the tools that
`tools/README.rst` lists with the step each one runs. `build/` holds every result and is never committed.

| path | contents |
|---|---|
| doc/ | specification, interface, floorplan, verification and integration notes, design review |
| rtl/ | SystemVerilog of both levels |
| tests/ | reference model, case generator and cases, testbenches, SRAM port watch, planted faults |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and hook scripts of both levels, the spare mix and the top's plan of spare islands |
| scripts/ | approved cell list, SRAM run-time views, slots, spare planner, spare check and map, supply points, channel use and congestion map, clock tree and insertion reports, scan chain trace and capture map, SRAM slice, the project's own checks and measurements |
| views/ | abstract LEF and Liberty timing models of the routed top of 2.1 and the spare maps of both levels, written by `make handoff`; those of 1.0 to 2.0, as released, in `views/1.0/` to `views/2.0/`, with the slots of 1.1 and 2.0 and 1.3's base print |
| signoff/ | sign-off configurations (with the trial fix's), the specification's locked limits, pending list |
| runs/ | table and records of the layout runs, and the sign-off figures |
| tools/ | tool calls, synthesis script, versions |
