# Sora-LCT

Sora-LCT is the GEM-CSC stub correlator of an endcap muon trigger ASIC, in sky130 (sky130_fd_sc_hd and
sky130_sram_macros) at 80.16 MHz. It pairs the GEM pad clusters of one chamber into copads, looks up each copad's
cathode and anode windows in SEC-DED protected tables, matches them against the chamber's CSC stubs over three
crossings and sends the two best LCTs of every bunch crossing, eleven core cycles after the stubs. It is built as
two levels: the top `sora_lct` with eight SRAMs, and the hardened match array `sora_match`.

![Routed sora_lct](doc/sora_lct_route.png)

The routed top (run p20): the lookup field of six 512x32 SRAMs, one column per table copy, `sora_match` between the
two LCT tables in the east, and the input logic in the west band.

## Targets and results

Both levels are signed off: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit `3762997` gave
SIGNOFF PASS at `sora_match` (run p19) and at `sora_lct` (run p20), and every check of the project's own passed. The
figures below are from those runs, and `runs/signoff.csv` holds them for the record check. A repeat on a clean clone
of commit `7309659` (runs p21 and p22, design and flow unchanged) gave SIGNOFF PASS at both levels with the record
check passing on every figure. The SRAMs have typical-only timing views, so every figure on an SRAM path is an
estimate.

| target | specification | measured | source |
|---|---|---|---|
| clk_core, ss 1.60 V 100 C, 5% OCV | 12.475 ns, setup and hold >= 0 | setup +0.427 ns, hold +0.115 ns (top); +0.964 and +0.139 ns (partition) | sign-off, p19 and p20 |
| flat timing of both levels | the same | setup +0.424 ns, hold +0.114 ns over all modes and corners | flat timing, p20 |
| clk_gem | 24.95 ns | met in both modes | sign-off, p20 |
| scan shift | 20 MHz on both clocks | setup +2.993 ns, hold +0.115 ns; every chain shifts its length | sign-off and scan simulation, p20 |
| throughput | one crossing every two cycles, all copad slots full | 2.000 cycles a crossing, 1,200 full crossings | bench, +test=workload |
| latency | at most 11 cycles, equal on every crossing | 11 minimum, 11 maximum | bench, +test=workload |
| cells | planned 38,000; ceilings 44,000 top, 24,000 partition | 12,300 top, 7,710 partition, 20,010 in all | synthesis, p19 and p20 |
| outline | 1.5:1, 46% starting utilization | die 2,790.72 x 1,860.48 um (5.19 mm2), core 2,771.96 x 1,838.72 um (5.10 mm2), 45.8% | target check, p20 |
| signal layers | met1 to met4, grid on met4 and met5 | met1 to met4; partition pins on met4, top straps on met5 | sign-off routing |
| static IR drop | 2% top, 1% partition, SRAMs at 5 mW | 0.38% top, 0.03% partition | sign-off ir, p19 and p20 |
| approved cells | only the approved list, every netlist | all 14 netlists from synthesis to routing | cell check, p20 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna nets | sign-off, p19 and p20 |
| no reset pin reaches an SRAM input | design review R19 | no path to the 468 SRAM input pins | reset path check, p20 |
| power at the workload | | 105.4 mW top (83.7 mW of it the SRAMs), 10.7 mW partition | sign-off power |
| RTL coverage, mutants | 90% lines and branches | 99.6% lines, 98.9% branches (top), 100% (partition); 30 of 30 and 19 of 20 mutants at each level | sign-off |

## Status

RTL freeze: the RTL was frozen at commit `dc457dc` and opened once after it, for the design review's cases R19 (core
reset sequence) and R21 (stub labels after a strobe restart), at commit `184500d`, its last change. The outline stays
as fixed from the frozen RTL's synthesized area at commit `b3dbbff`: die 2,790.72 x 1,860.48 um (5,192,079 um2) and
core 2,771.96 x 1,838.72 um (5,096,858 um2), which hold 247,582 um2 of standard cells of both levels and
2,088,636 um2 of SRAM at 45.8%. The changed RTL synthesizes to 247,701 um2 (floorplan check, p20). Later RTL changes
need a reason from a report, a review or a failing test.

Closed: the specification, interface, floorplan and verification notes and the review table with R1 to R22; the
reference model, the twelve bench runs, mutants and coverage at both levels; synthesis on the approved cell list
with equivalence proofs; floorplan, power grid, scan, clock trees, routing and GDS of both levels; the whole sign-off
of both levels and the project's own checks (flat timing, scan shift simulation, four-state reset check, clock
targets, reset paths into the SRAMs, floorplan and cell checks).

Open:
- The total cell count is about half of the planned 38,000 with COPAD_SLOTS at its top value of 8. Nothing was
  added to reach it.
- The SRAM timing rests on typical-only views and is an estimate. Metal fill and the density rules are not run.
- The distance from each SRAM dout pin to its first buffer is not measured.
- Two mutants survive that cannot change an output, and a third is set aside by the command's rule;
  `doc/verification.rst` gives the reasons.
- The core reset needs clk_core running while `rst_core_n` is low, and takes effect three edges after the pin
  (Sora-LCT specification, Resets).
- In two-state simulation from a random start, the output register, which has an asynchronous clear behind a clock
  gate, is cleared only by an edge of the clear or an opening of the gate. The bench passes from every start that
  the sign-off command draws, but a start in which neither comes before the checked cycles would show random
  outputs. The silicon's clear acts on the level.

## Use

The test command, which CI runs on a clean clone:

    make -k ci

It runs the model's self-test, the bad cases of the project's own checks, the four-state reset check,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, synthesis and equivalence of both levels,
the reset path check on the synthesized top, both flows through placement with the floorplan check, the
equivalence of the placed partition and `signoff run --early` on both placed layouts. `make signoff` rebuilds both
levels to GDS and runs the whole sign-off and the project's own checks; it took 36 minutes in runs p19 and p20, most
of it the top's DRC. `make handoff` then
writes the views for chip assembly (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) into `build/handoff/`.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts, the sky130A PDK and the tools that
`tools/README.rst` lists with the step each one runs. `build/` holds every result and is never committed.

| path | contents |
|---|---|
| doc/ | specification, interface, floorplan, verification and integration notes, design review |
| rtl/ | SystemVerilog of both levels |
| tests/ | reference model, case generator and cases, testbenches |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and hook scripts of both levels |
| scripts/ | approved cell list, SRAM run-time views, the project's own checks |
| signoff/ | sign-off configurations, the specification's locked limits, pending list |
| runs/ | table and records of the layout runs, and the sign-off figures |
| tools/ | tool calls, synthesis script, versions |
