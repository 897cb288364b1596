p50 to p61: release 1.3, spare cells for metal-only fixes
=========================================================

Release 1.3 adds islands of spare cells to both levels, so that a fix found after tape-out can be made by changing
only the metal and via layers (Sora-LCT specification, Spare cells). The function, the slot, the clocks, modes and
constraints of release 1.2 stay as they were, and both levels are laid out afresh with the spares in.

Plan and estimate
-----------------

The plan was written before the first layout. Its first estimate, on release 1.2's placements with a unit of 13
cells, was 23 islands of 27 units at the top (351 spares, 2.1%) and 15 islands in the partition (195, 2.3%). A
reading of the plan (R35 to R48 in the design review) found five serious gaps: no repair buffers in the mix, no
trial of a metal-only fix, a layer list without mcon, a spare check that passed a floating spare input and a tie
cell's high output on a functional net, and the counter clear's islands counted together although its cones lie up to
2,000 um apart. The unit then gained a ``buf_2`` and a ``dlygate4sd3_1``, the counter clear was split into groups by
register, with five units at the island of the response registers and three at that of ``illegal_pending``, the
partition's radius went from 120 to 130 um, and the planner measures the distances again from the placed islands.

=============================  ========================  =========================  ==================================
figure                         estimate (1.2 placement)  estimate after the review  1.3 (p56, p55)
=============================  ========================  =========================  ==================================
top: islands, units            23, 27                    21, 27                     23, 29
top: spare cells, share        351, 2.1%                 405, 2.3%                  435, 2.64%
partition: islands, units      15, 15                    15, 15                     15, 15
partition: spare cells, share  195, 2.3%                 225, 2.6%                  225, 2.65%
leakage of a unit, tt / ss     0.06 nW / 78 nW           0.07 nW / 89 nW            0.08 nW at tt (sign-off)
wire of a tie net              about 150 um              about 150 um               75.7 um (top), 74.0 um (partition)
=============================  ========================  =========================  ==================================

Runs
----

- p50 and p51 were the first layouts with spares (units of 13 cells), in a working build. The partition (p50) passed
  every check of ``make signoff-sora_match`` but ``record``, since its power moved from 10.70 to 10.41 mW. The top
  (p51) passed size, structure, equiv, crossings, gatesim, parasitics, electrical, corners, antenna, slack, grid,
  placement, frozen, macros, power, clocks, constrained, exceptions, sdc and rtl (setup +0.772 ns, hold +0.132 ns),
  and was stopped in LVS. Flip-flops with their clock tied low and gates with every input tied and their output open
  trip none of sign-off's checks.
- p52 and p53 are ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``e51a1d5``, with the plan after the
  review: SIGNOFF PASS at the partition (27 passed), and at the top every check but ``rebuilt`` (32 passed), every own
  check passing, spare check and its seven bad cases included. The top's setup fell to +0.565 ns (below).
- p54 is the top with its islands placed from a plan right after the power grid (``--only slack,clocks,electrical``):
  setup +0.883 ns.
- p55 and p56 are ``make signoff-sora_match`` and ``make signoff-sora_lct`` with ``--record`` on a working copy of
  ``fea5e9d``, rebuilt from synthesis, which gave 1.3's views and ``runs/signoff.csv``.
- p57 to p60 are the release runs on a clean clone of ``186356b``. ``make signoff`` (p57, p58, 47 minutes) gave
  SIGNOFF PASS at both levels (28 and 34 passed) with the figures of p55 and p56, and every own check passed but
  one item of the flat target check (below). ``signoff run --release`` at both levels (p59, p60) gave SIGNOFF PASS
  at both levels with nothing open (28 and 34 passed): the rebuilt views and spare maps equalled the committed
  ones, the record, goals and frozen table held, and all 17 planted faults of the top were caught.
- p61 is the trial fix on the routed top of the release.

Setup at the top
----------------

In p53 the top's worst path was the packet CRC, ``u_stub_in.fields[57]`` to ``u_config.check_valid``, at +0.565 ns,
where 1.2 had it at +0.943 ns behind the alignment's +0.921 ns. Its data took 0.30 ns longer and its clock 0.07 ns.
The CRC logic sits in the middle channel of the lookup field (x 1,045 to 1,211 um, y 1,159 to 1,219 um), and six
islands lie in that channel. Dropped onto the global placement, they pushed the logic aside in legalisation:

::

   p53  u_stub_in.fields[57]$_DFF_P_ -> u_config.check_valid   0.5652 slack (MET)
   p54  worst path of the top                                  0.88298 slack (MET)

The smaller islands of p51, dropped the same way, had left +0.772 ns. Placed from the same plan as p53 right after
the power grid (p54), the islands are obstacles that global placement plans around, and the top's setup came back
to +0.883 ns, with the clock skew at 0.257 ns (0.574 in p53, 0.400 in 1.2).
The release takes that form: the top's plan is committed (``flow/sora_lct/spare_plan.txt``, written by ``make
spare-plan-sora_lct``, which reproduced it byte for byte), and the partition, whose setup moved from +0.964 to +0.970
ns, plans its islands on its own global placement as before. Placed from the plan, the top's registers moved up to
42 um further from the islands (worst 241.5 against 199.6 um, limit 250 um).

The partition's clock
---------------------

The flat target check of p58 failed one item: at ss the partition's port registers are clocked 0.440 ns after the
top's registers on the other side, against the 0.3 ns that its port budgets allow (1.2: +0.259 ns).

::

   FAIL clocks: ss_100C_1v60 u_match: insertion 2.322 ns at its clock pin, 500 port registers inside at 3.901 ns
        mean, 343 outside at 3.460 ns mean (3.379 to 3.630), skew +0.440 ns (limit 0.3)
   PASS clocks: tt_025C_1v80 u_match: ... skew +0.259 ns (limit 0.3)
   PASS clocks: ff_n40C_1v95 u_match: ... skew +0.171 ns (limit 0.3)

The top's tree of 1.3 reaches the registers next to the partition at 3.46 ns (4.07 ns in p53). The clock hook
feeds the partition's pin from the tree net within reach that brings it nearest the registers' mean less the
partition's own insertion, and none was early enough:

::

   clock plan: u_match/clk_core from clknet_7_5_0_clk_core misses its aim by +0.398 ns

Flat timing across the boundary passes (+1.327 ns setup at ss, +0.302 ns hold at ff), and sign-off's clocks check
passes. No fix was tried for the release, since any change to the top's tree makes new views and a new release run.

1.3 against 1.2
---------------

=============================  ==============  ==============  ====================  ====================
figure                         top, 1.2 (p44)  top, 1.3 (p56)  partition, 1.2 (p43)  partition, 1.3 (p55)
=============================  ==============  ==============  ====================  ====================
spare cells, tie cells         --              435, 29         --                    225, 15
each logic kind; inv_2         --              29; 58          --                    15; 30
islands, units                 --              23, 29          --                    15, 15
register to island (limit)     --              241.5 um (250)  --                    128.1 um (150)
spare leakage at the workload  --              2.38 nW         --                    1.23 nW
power at the workload          82.97 mW        83.01 mW        10.70 mW              10.43 mW
setup, ss                      +0.921 ns       +0.883 ns       +0.964 ns             +0.970 ns
hold, ff                       +0.121 ns       +0.126 ns       +0.139 ns             +0.140 ns
setup, shift ss                +3.435 ns       +3.232 ns       +34.432 ns            +34.621 ns
clock skew                     0.400 ns        0.257 ns        0.159 ns              0.091 ns
placed cells                   16,816          17,064          8,575                 8,725
cell area                      211,452 um2     217,386 um2     109,878 um2           111,558 um2
utilization                    49.8%           49.9%           61.5%                 62.4%
wire                           2,085,107 um    2,085,371 um    383,293 um            381,547 um
static drop, VDD               0.296%          0.300%          0.028%                0.026%
DRC markers, LVS               0, clean        0, clean        0, clean              0, clean
=============================  ==============  ==============  ====================  ====================

Spare map and islands
---------------------

Each level holds every kind of the mix in every unit: ``inv_2`` twice, and ``buf_2``, ``dlygate4sd3_1``,
``nand2_2``, ``nor2_2``, ``and3_2``, ``o21ai_2``, ``a22o_2``, ``o22a_2``, ``o211a_2``, ``o221a_2``, ``xor2_2``,
``mux2_2``, ``sdfrtp_1`` and the tie cell ``conb_1`` once, 29 units at the top and 15 in the partition. The spare maps
are ``views/sora_lct_spares.csv`` and ``views/sora_match_spares.csv``.

.. image:: ../doc/sora_lct_spares.png

The routed top with its 464 spare and tie cells highlighted (p56): 23 islands, seven in the west band, the others in
the channels of the lookup field and in the east region, the enlarged ones beside the response registers (east) and
``u_config.illegal_pending`` (west).

Trial fix (p61)
---------------

The trial fix is a neutral change on the routed top of the release, made by ``make spare-trial`` on the layout of
p56 in its working copy, with the trial's scripts as committed in ``12d16e8``, ``c392bb1`` and ``e4c0864``. ``make spare-trial-pick`` listed the nets within 100 um of a free
``inv_2`` pair or ``buf_2`` with 2 ns of setup slack (6,550), and two were taken from islands that no group of the
counter clear draws on:

- ``_3508_``: ``spare_i04_u0_inv_2_0`` and ``_inv_2_1`` in series between the net's driver and its load (4.03 ns of
  slack, 40.7 um away);
- ``u_copad._3626_``: ``spare_i08_u0_buf_2_0`` between the net's driver and its load (7.58 ns, 8.7 um away).

The three spare inputs left their tie nets, their outputs took two new nets, and the 7 nets whose pins changed were
routed on met1 to met4 with the other 17,612 nets held as they were (152.4 um of wire before, 238.0 um after).
The router's check found no violation at the new wiring, and no antenna fault.

::

   frozen   PASS  base_layers 0 changes; ports, pins, pin_order, outline 0; layer/via4 and layer/met5 0
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
   equiv, structure, routing, antenna, slack, electrical, lvs, drc   PASS (9 passed)
   slack    setup +0.883 ns, hold +0.126 ns, as before the fix
   via pads PASS: start 84, trial 87 li1 pads of 7 nets on their nets' li1 pins
   spare check with --used (3 spares)   PASS

The frozen table held via4 and met5 and kept the base layers. A first table that named mcon to met4 under
``layers``, as the plan first said, failed on every routed layer: sign-off holds the layers that ``layers`` names.
Holding li1 too failed, since each mcon via carries a li1 pad the size of its cut, so the pad check stands in for
li1. The bad cases fail as they must: one buffer added to the trial layout (``make spare-trial-bad``, frozen fails
on base_layers with cells_added 1) and one li1 pad moved 1 um off its pin (``make spare-trial-pads-bad``). On a
development layout of the same plan, a buffer from ``spare_i03_u0`` left a met2 short between its two nets, which
the trial's own rule check caught, and another net was taken.

The trial was not judged on placement, macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained,
exceptions, crossings, rtl or gatesim, and no timing views or scan simulation were made of it.

SRAM slice (R29)
----------------

``make sram-slice`` builds a transistor-level slice of the 512x32 macro: rows 3, 4, 64 and 127, bits 0 and 1 (columns
0 to 7), both replica columns and dummy rows, both ports' precharge, column mux and sense amplifiers, port 0's write
driver and both control logic blocks whole. Every omitted row and column is one instance of the kit's own cell with a
multiplier, so each kept line carries the macro's load: 3,386 devices stand for 275,266. A port-1 read of a row is
held open for 3 us with its clock low, port 0 writes that row and another with the opposite data, a port-0 write is
then held open for 3 us while port 1 reads, and both ports read every row back. Each deck took 13 minutes at ss and
31 at ff.

==============================  ========================================  ========================================
stored bits                     ss, 1.60 V, 100 C                         ff, 1.95 V, -40 C
==============================  ========================================  ========================================
the design's edges              all 32 as written at every step           all 32 as written at every step
no edge at the write            the write under the held read is lost,    all 32 as written
                                and a bit of the next row flips
==============================  ========================================  ========================================

The held word line stays at the supply for the whole hold, the sense enable stays on and precharge off, and the
write driver times itself off after a write, so a held write leaves only the word line on. The supply current of the
held states was 0.35 to 2.1 uA for the whole macro. The read data at the sense amplifiers' outputs is not judged: at
back-to-back reads the slice's sense enable fires 1.0 to 1.7 ns after the next clock edge at ss, which its lumped wire
and decoder loads may cause, and tt was not run.

What failed on the way
----------------------

- The first top layout stopped in legalisation (DPL-0033): three tie cells stood next to tap cells without their
  padding. The planner now keeps a free site on each side of a tie cell.
- The planner first took 6.6 minutes for the top, sliding a window site by site over the SRAMs; a table of the next
  free run for each width brought it to 15 s. It first also found no room for an island in the west band, since the
  rows there are cut around the macros into several rows at one height; it now merges them.
- The layout database does not take FIXED as a placement status; the spares are FIRM, which DEF writes as FIXED. A
  do-not-touch instance cannot be connected, so the mark is set after the tie nets.
- Planting the islands on the first global placement, before IO placement, gave one island for the whole top, since
  that placement has every cell near the centre.
- The spare check passed two bad layouts before the review (R38).
- A release run was started on ``346b9f6``, with the islands dropped onto the global placement; it was stopped once
  p54 showed the setup that the plan gives back. Its partition had passed with the recorded figures.

Not checked
-----------

- The trial fix is a neutral change (an inverter pair and a buffer). No functional fix, no spare flip-flop stitched
  into a chain and no fix in the partition were tried.
- The spares add no switching power at the workload, and their leakage is sign-off's at the typical corner.
- The top's committed plan leaves 8.5 um of the limit on its worst register (241.5 of 250 um).
