p105 to p134: release 2.1, the top's clock tree planned and bounded
===================================================================

Release 2.1 is 2.0 with a planned clock tree at the top, in 2.0's slot, with the same function, ID, ports, pins and
partition (Sora-LCT floorplan notes, Clock tree). The plan came first, from an analysis of 2.0's tree, and one
reading of it (R71 to R79 of the design review) was made with the first full layout of the plan (p124) at hand. The
placement up to the tree is 2.0's: every run below starts from the same placed database, which the flow rebuilds
exactly (p105 reproduced 2.0's routed figures to the last digit).

Why 2.0 spread over 0.457 ns
----------------------------

Sign-off's ``clock_skew_ns`` is the spread of the top's ``clk_core`` registers' arrival at ss, each taken midway
between its early and late arrival (``make clock-tree``, ``scripts/clock_tree_report.tcl`` and
``scripts/clock_tree_table.py``). By region, on 2.0's layout (p97) and 2.1's (p129):

=======================  ====  ======================  =======  ======================  =======
region                   regs  2.0 range (ns)          2.0      2.1 range (ns)          2.1
                                                       mean                             mean
=======================  ====  ======================  =======  ======================  =======
west band                276   3.577 to 3.659          3.597    3.040 to 3.101          3.088
west gap                 90    3.586 to 3.675          3.611    3.044 to 3.129          3.082
copy 0 port-1 channel    115   3.527 to 3.812          3.593    3.084 to 3.177          3.118
copy 0 port-0 channel    83    3.649 to 3.709          3.664    3.048 to 3.218          3.102
column gap               54    3.530 to 3.867          3.655    3.081 to 3.217          3.119
copy 1 port-1 channel    115   3.531 to 3.787          3.615    3.133 to 3.166          3.145
copy 1 port-0 channel    411   3.611 to 3.790          3.686    3.079 to 3.203          3.119
east gap                 36    3.581 to 3.686          3.630    3.155 to 3.165          3.160
east region              460   3.410 to 3.614          3.532    3.051 to 3.195          3.089
all                      1640  3.410 to 3.867          3.609    3.040 to 3.218          3.105
=======================  ====  ======================  =======  ======================  =======

By tree level, the number of cells from the port to a register:

==========  =========================  =========================
cells       2.0 registers, range (ns)  2.1 registers, range (ns)
==========  =========================  =========================
8           --                         420, 3.040 to 3.218
9           --                         474, 3.067 to 3.151
10          --                         746, 3.078 to 3.168
12          32, 3.665 to 3.702         --
13          634, 3.410 to 3.867        --
14          804, 3.521 to 3.615        --
15          170, 3.649 to 3.790        --
==========  =========================  =========================

In 2.0 the earliest register, ``u_lct_builder.lct_pair[51]`` in the east region (3.410 ns), and the latest,
``u_lookup.gen_copy[1].gen_bank[0].u_ram.wrote0`` in the column gap (3.867 ns), share only the port's first four
cells. The latest branch runs through ``clkinv_4``, ``clkinv_4``, ``clkinv_16``, then three ``buf_2``, a
``buf_6``, a ``buf_2`` and a ``clkbuf_1`` leaf, delay cells that the builder had added to balance the branch on
placement estimates. The earliest runs east through ``inv_6``, ``inv_12``, ``clkinv_16`` and six buffers down to
a ``buf_6`` leaf. The builder balanced the whole tree to 0.136 ns on placement estimates; once routed, the
branches through the crowded row channels and the column gap ran longer, partly on met1 and met2, and each stage
grew by 10 to 60 ps, most at the weak cells. In 2.1 the earliest register, ``u_copad.slot_valid[6]`` in the west
band (3.040 ns), and the latest, ``formed_read[3]`` in copy 0's port-0 channel (3.218 ns), part after the fourth
cell: the earliest through a ``bufbuf_8``, a ``clkbuf_2`` and a ``buf_16`` to a ``buf_12`` leaf, the latest through
a ``buf_6``, a ``buf_4`` and a ``clkbuf_16`` to a ``clkbuf_16`` leaf, whose stage takes 0.56 ns. On 2.0's layout
the estimates followed sign-off's arrivals as follows:

===========================================  ==================  =========  =========
estimate                                     spread (ns)         error,     error,
                                                                 std. dev.  range (ns)
===========================================  ==================  =========  =========
placement, platform wire values              0.124               0.081      0.383
placement, extraction rules                  0.281               0.068      0.348
global routes, extraction rules              0.393               0.029      0.159
routed wires, the flow's extraction          0.452               0.022      0.114
sign-off                                     0.457
===========================================  ==================  =========  =========

So a tree balanced on placement cannot be held to 0.25 ns, and the plan balances it on global routes and trims it
on extracted wires.

Runs
----

Trees were judged after the tree step on the builder's own figures (placement estimates), and where they got that
far, on the flow's extraction of the routed layout and on sign-off's clocks and slack checks alone.

======  ======================================================  ==================  ==========  ======================
run     change                                                  builder: cells,     routed      sign-off: skew,
                                                                latency (ns)        spread      mean (ns), slew
                                                                                    (ns)        at tt (ps)
======  ======================================================  ==================  ==========  ======================
p105    2.0's settings (``-max_skew 0.2``)                      12-15, 3.39-3.44    0.452       (0.457, 3.609, 101.7)
p106    clock buffers only, no timing, skew 0.1 ns              10-13, 3.67-3.86    0.458       --
p107    tree step on the extraction rules' estimates            11-14, 4.00-4.17    0.350       --
p108    p107 with the trunk on met3 and met4                    11-14, 4.00-4.17    0.350       --
p109    longest stage 300 um                                    20-24, 4.18-4.22    0.313       --
p110    p109 with a cluster diameter of 60 um                   20-23, 5.02-5.11    --          --
p111    slew aim 0.25 ns at ss                                  8-10, 2.62-2.69     0.326       --
p112    p111 with 32 pins a leaf                                10-14, 3.47-3.53    --          --
p113    p111 with a ``clkbuf_16`` root, no timing               12-14, 4.30-4.36    --          --
p114    slew aim 0.22 ns                                        10-13, 3.49-3.54    --          --
p115    p111 with a register slew limit of 0.24 ns              10-13, 4.02-4.10    --          --
p116    p111, evened to 0.1 ns on a global route                8-10, 2.62-2.69     0.215       0.256, 3.294, 145.7
p117    p116 with eight rounds of evening                       8-10, 2.62-2.69     0.252       --
p118    p116 with gate copies and a list without x1 cells       9-12, 3.36-3.41     --          stopped
p119    p116 with the leaf trim on global routes                8-10, 2.62-2.69     0.157       0.141, 3.293, 164.3
p120    p119 with a slew guard of 0.23 ns                       8-10, 2.62-2.69     0.170       0.146, 3.287, 143.2
p121    evened to 0.08 ns, guard 0.21 ns                        8-10, 2.62-2.69     0.145       0.144, 3.255, 149.8
p122    p121 with leaves split under the guard                  8-10, 2.62-2.69     0.163       --
p123    evening slew aim 0.21 ns, guard 0.225 ns                8-10, 2.62-2.69     0.167       0.229, 3.116, 138.8
p124    p123 with a second trim on the extracted wires          8-10, 2.62-2.69     0.130       0.172, 3.113, 138.8
p125    p124 after the reading: feed aimed again, repair        8-10, 2.62-2.69     0.119       0.178, 3.105, 136.2
        again, guard and split rules
======  ======================================================  ==================  ==========  ======================

p105 to p125 ran from the same placed database in flow folders of their own, at 8 threads; p110 and p112 to p115
stopped after the tree step, and p118 was stopped in it. Sign-off ran with its clocks and slack checks only. The
routed spread is that of the flow's own extraction, whose error against sign-off was 0.11 ns at most on 2.0's
layout. p126 and p127 are ``make signoff`` on a clean clone of ``7de5336`` (p124's flow; every check passed but
``rebuilt``, since the views of 2.1 were not yet committed), and p128 and p129 the same on ``f3fc843`` (p125's flow),
which reproduced p125 to the last digit.

What decided it
---------------

- Balancing on placement estimates (p105) or on the extraction rules' placement estimates (p107) left 0.35 to 0.45
  ns once routed. A list of clock buffers alone (p106) and a longest stage of 300 um (p109, p110) made deeper and
  later trees without evening the routed spread.
- The builder's slew aim decides its depth, and not steadily: 0.25 ns at ss gave 8 to 10 cells and 2.62 to 2.69 ns
  (p111), while 0.22 ns (p114), a cap of 32 pins a leaf (p112), a root ``clkbuf_16`` without timing (p113) and a
  register slew limit of 0.24 ns (p115) all gave 3.5 to 4.3 ns.
- The builder's own evening on a global route with the extraction rules (p116) took the routed spread to 0.256 ns at
  sign-off; more rounds (p117) gained nothing, and letting it copy clock gates (p118) changed nothing. On the routed
  wires or the routing step's global routes it evened the spread only by delaying the whole tree by 0.44 to 0.47 ns,
  which was dropped.
- Trimming the leaves by size on the routing step's global routes (p119) took sign-off to 0.141 ns but broke the
  clock slew limit at tt (164.3 ps, 40 pins) where it made a leaf smaller; a slew guard (p120, p121) held it, at
  149.8 ps in p121. The evening at a slew aim of 0.21 ns (p123) and a second trim on the extracted wires (p124) gave
  0.172 ns and 138.8 ps.
- The reading of p124 (R71 to R79) changed the partition's feed, the repair after the trims, the slew guard and the
  split rule (p125).

The plan's estimate beside the result, by level from the port (``make clock-tree-estimate`` on the routing step's
global routes after the first trim, and ``make clock-tree`` on sign-off's extraction, p129), with the arrival at
the output of the cells at each level over all registers:

==========  ==========  ==================  ==================  ========================================
level       cells       estimate (ns)       sign-off (ns)       cells, the most used
==========  ==========  ==================  ==================  ========================================
1           1           0.389               0.386               ``inv_8``, the root beside the port
2           1           0.856               0.897               ``inv_12`` in copy 0's port-0 channel
3           2           1.117 to 1.223      1.169 to 1.296      ``clkinv_16``, ``clkinv_4``
4           3           1.526 to 1.576      1.598 to 1.660      ``inv_16``, ``inv_12``, ``clkinv_8``
5           15          1.837 to 2.195      1.954 to 2.292      ``bufbuf_8`` 6, ``buf_2`` 2
6           19          2.168 to 2.547      2.251 to 2.657      ``buf_4`` 3, ``clkbuf_2`` 3, gates 3
7           22          2.340 to 2.852      2.453 to 2.995      gates 5, ``buf_16`` 3
8           39          2.589 to 3.217      2.720 to 3.367      ``buf_12`` 14, ``clkbuf_16`` 4
9           44          2.917 to 3.203      3.032 to 3.288      ``inv_12`` 12, ``inv_6`` 7
10          34          3.105 to 3.198      3.230 to 3.325      ``clkinv_16`` 12, ``inv_16`` 6
registers   1,640       2.953 to 3.075,     3.040 to 3.218,
                        mean 3.012          mean 3.105
==========  ==========  ==================  ==================  ========================================

The estimate runs 0.04 to 0.15 ns early level by level and 0.09 ns early at the registers on the mean, with the
spread 0.056 ns narrower; the routed trim took up the difference. The builder's own figure at the tree step was 2.62
to 2.69 ns on placement estimates.

The clock nets of 2.1 over its macros and cells (p129, ``make picture-clock-sora_lct``, reduced to 16 colours), beside
the layout:

.. image:: ../doc/sora_lct_clock_2.1.png

.. image:: ../doc/sora_lct_route_2.1.png

Before and after
----------------

=========================================  ==========================  ==========================
figure                                     2.0 (p96, p97)              2.1 (p129)
=========================================  ==========================  ==========================
clock_skew_ns (clk_core, top, ss)          0.457                       0.178 (goal at most 0.25)
clk_core spread, tt / ff (ns)              0.203 / 0.118               0.129 / 0.097
clk_gem spread, ss / tt / ff (ns)          0.054 / 0.039 / 0.033       0.050 / 0.025 / 0.022
clk_core mean arrival, ss / tt / ff (ns)   3.609 / 2.015 / 1.351       3.105 / 1.712 / 1.132
clk_gem mean arrival, ss / tt / ff (ns)    1.811 / 1.008 / 0.682       2.080 / 1.126 / 0.745
cells from the port to a register          12 to 15                    8 to 10
clock cells (tree, feeds, splits)          539                         306
clock power at the workload (mW)           5.28                        4.07
clock slew at the registers, tt (ps)       101.7                       136.2 (limit 150)
port registers to their mean, ss (ns)      0.258                       0.112
hold buffers added by repair               578                         475
setup, func ss (ns)                        +1.069                      +1.115
hold, func ff (ns)                         +0.133                      +0.111
setup, shift ss (ns)                       +2.949                      +3.389
partition late, ss / tt / ff (ns)          +0.076 / -0.052 / -0.116    -0.047 / +0.003 / -0.012
SRAM clock pins to their registers (ns)    0.305                       0.312
across the boundary, setup ss / hold ff    +1.401 / +0.317             +1.114 / +0.460
global route over adjusted capacity        2,836 edges, 3,475 tracks   2,759 edges, 3,550 tracks
wire length (m)                            1.87                        1.85
cell area (um2), utilization               222,852, 66.6%              213,999, 66.4%
``power_mw``                               82.84                       81.26
static drop (VDD)                          0.247%                      0.246%
DRC, LVS, antennas                         0, clean, 0                 0, clean, 0
=========================================  ==========================  ==========================

Hold buffers are the cells that the repair names ``holdN``. The global route's overflow moved little: 77 fewer edges
and 75 more tracks (2%), from the tree's and repair's cells in the row channels, where the first trim's incremental
route took it from 2,813 edges and 3,611 tracks to the figure above. Clock power falls by 23% with 233 fewer clock
cells; the clock slew at the registers rises with the slew aim, within sign-off's limit. Setup at the boundary falls
by 0.29 ns, since the top's registers now run ahead of where 2.0's did against the partition's unchanged tree, and
hold across it rises by as much.

Scan capture
------------

``make capture`` on p129's routed netlists (2 minutes): 48 patterns, 24 capture edges on each clock, 251,520 bits
(5,240 chained flops, 48 unloads) compared against the netlists before scan insertion, none wrong and none unknown
in the reference, every chain of both levels compared on both clocks. The first release candidate's notes gave 238,816 bits;
the clean-clone sign-off of that commit (p136) counts 251,520 from the same chains, with every other line below
equal, and the chain lines themselves sum to it::

   capture clk_core chain 0: 975 flops, 23400 bits compared, 0 wrong, 0 unknown in the reference
   capture clk_core chain 6: 822 flops, 19728 bits compared, 0 wrong, 0 unknown in the reference
   capture clk_core: 24 edges, flops changed by the edge: 20279 on clk_core, 0 on clk_gem
   capture clk_gem: 24 edges, flops changed by the edge: 0 on clk_core, 2879 on clk_gem
   clock gate u_config.u_check_gate.u_cell: no capture with the gate open changed a gated flop
   16 SRAM macros saw no write enable
   PASS scan capture sora_lct

``make test-capture`` (1 minute)::

   BENCH FAIL: clock gate u_gem_fifo.gen_entry[3].u_gate.u_cell: 968 gated flop loads missed shift clocks
   PASS scan capture with the test enable of u_gem_fifo.gen_entry[3].u_gate.u_cell tied low failed as it must
   BENCH FAIL: clock gate u_copad.u_pop_gate.u_cell: 323 gated bits differ after capture (open 0, closed 2)
   PASS scan capture with the test enable of u_copad.u_pop_gate.u_cell tied high failed as it must
   BENCH FAIL: chain 4: 351 of 818 captured bits on clk_core differ from the reference
   PASS scan capture with u_config.count[7]$_DFF_PP0_ taken off chain 4 failed as it must

The same ran on 2.0's netlists during development with the same counts, and on p127's. The configuration check
gate was never seen open in those 48 patterns, so its capture of new data was not shown.

Since then every fourth pattern (a clk_core capture) loads the flops of ``tests/cases/scan_capture_directed.txt``
with fixed bits: ``u_stub_in.locked`` 1, ``u_stub_in.phase_a`` 0 and the four stub valid bits 0, the state in which
that gate opens on a nonzero stub input register. The bench now fails any gate with flops that no capture shows
open, and the bad cases add the real layout without the directed bits. p139 ran both on copies of p136's layout
and synthesized netlists (``make capture`` 74 s, ``make test-capture`` 55 s)::

   capture: 12 directed patterns
   capture clk_core: 24 edges, flops changed by the edge: 19354 on clk_core, 0 on clk_gem
   clock gate u_config.u_check_gate.u_cell (clk_core): 47 flops, open at 12 captures (290 new bits taken),
      closed at 12 (286 bits held against another D), 2256 bits compared, 0 wrong, 0 not loaded by shift
   BENCH PASS
   PASS scan capture sora_lct

   BENCH FAIL: clock gate u_config.u_check_gate.u_cell: no capture with the gate open changed a gated flop, so
      its opening is not shown
   PASS scan capture with no directed bits failed as it must

251,520 bits were compared with none wrong, and the three earlier bad cases still fail with their messages (the
tied-high gate now at 163 bits, open at 1 capture of 2). The SRAM read data stay forced in both netlists, so the
macros' read path is not exercised, and the resets stay inactive.

Release runs
------------

On a clean clone of the first release candidate ``3df2786``, with ``build/`` empty, ``make signoff`` (p130, p131)
ran 39 minutes and exited 0: SIGNOFF PASS at ``sora_match`` (28 passed) and at ``sora_lct`` (34 passed, record,
rebuilt, frozen, goals and faults included; DRC 1,167 s, LVS 694 s), every own check passing, and every figure equal
to p129's. ``signoff run --release`` passed at ``sora_match`` (p132, 28 passed); at ``sora_lct`` (p133) it was cut
during DRC when its machine shut down, and its log was lost with the build folders.

The same ran again on a new clean clone of ``3df2786`` on a faster host: ``make signoff`` (p135, p136) in 17
minutes, exit 0, with the same verdicts and figures (DRC 478 s, LVS 300 s). The top's main lines::

   pass setup/func/ss_100C_1v60: 1.1151 ns (at least 0), u_match/pair_distance[22] to u_lct_builder.rank_address[14]$_DFF_P_/D
   pass hold/func/ff_n40C_1v95: 0.11143 ns (at least 0), stub_word[45] to u_stub_in.fields[43]$_DFF_P_/D
   pass setup/shift/ss_100C_1v60: 3.3895 ns (at least 0)
   pass total: 81.26 mW on the run test=workload, mode func, corner tt_025C_1v80
   "clock_skew_ns": 0.17792299999999983
   PASS  frozen       4 of 4 items passed, 58 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   SIGNOFF PASS sora_lct: 34 passed

   PASS clocks: ss_100C_1v60 u_match: insertion 1.649 ns at its clock pin, 500 port registers inside at 3.238 ns
        mean, 343 outside at 3.285 ns mean (3.202 to 3.379), skew -0.047 ns (limit 0.3)
   ss_100C_1v60 clk_core: 1640 registers, arrival (early+late)/2 3.040 to 3.218 ns, spread 0.178, mean 3.105
   PASS scan capture sora_lct

Its release runs: ``sora_match`` passed (p137, 28 passed, 2 minutes); ``sora_lct`` failed (p138, 11 minutes)::

   ERROR faults       18 of 19 items passed, 132 s
           error sram_writes_in_shift: the fault's build failed, which is no catch
   SIGNOFF FAIL sora_lct (not signed off): 33 passed; failed: faults

The release-only fault ``sram_writes_in_shift`` lets the SRAMs write in shift, rebuilds the top from that RTL and
must fail the scan shift simulation. Its build stopped in the tree step, in the feed script::

   Error: cts.tcl, 90 clock plan: clknet_leaf_36_clk_core has no sink

With the patched RTL the tree builder put several SRAM gates' clock inputs alone on leaf nets. A feed moves such a
pin off its leaf net, so the net is left without a sink, and the trials on that net read the disturbance of its
other sinks from a sink that no longer exists. The feed script now reads no disturbance on a net without other
sinks, passes over nets that an earlier feed emptied, removes an emptied net with the cells above it that it leaves
without a sink, and lists the SRAMs before their feeds. The fault's build (p140, with the mended script on a copy of
p135's partition) then ran to the GDS, removing 14 tree buffers behind seven SRAM gate feeds, and its scan shift
failed as it must::

   clock plan: u_lookup.gen_copy\[1\].gen_bank\[2\].u_ram.u_gate1.u_cell/CLK left its tree net without a sink:
      removed clkbuf_leaf_35_clk_core, clkbuf_5_25__f_clk_core, clkbuf_4_8_0_clk_core
   BENCH FAIL: 1132 SRAM clock edges during shift with a write enabled
   FAIL scan shift sora_lct (log build/scan/sora_lct.log)

On a clean clone of the release commit ``e950a59``, which holds the mended script and the directed capture,
``make signoff`` (p141, p142) ran 19 minutes and exited 0: SIGNOFF PASS at ``sora_match`` (28 passed) and at
``sora_lct`` (34 passed; rebuilt 6 of 6, so the layout, views and spare maps equal p129's; frozen 4 of 4; goals 10
of 10; faults 16 of 16), every own check passing, and every figure equal to p136's. The tree step's log shows 35
lines of the clock plan and no net removed, as the release build never leaves a tree net without a sink. Its
release runs passed::

   SIGNOFF PASS sora_match: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults   (p143, 2 minutes)
   PASS  faults       19 of 19 items passed, 241 s
   SIGNOFF PASS sora_lct: 34 passed                                                                    (p144, 13 minutes)

Trial metal-only fix
--------------------

p134 made the trial fix of p104 again on the routed top of 2.1 (p129's build), with the same edits: an inverter pair
from island 14 on ``u_lct_builder._0207_`` and a buffer from island 11 on ``u_lct_builder._0131_``, synthesized
nets beside the partition on islands that no group of the counter clear draws on. The nets and islands are the same
in 2.0 and 2.1, since the netlist and the spare plan are. ``make spare-trial``::

   spare trial: u_lct_builder._0207_ -> spare_i14_u0_inv_2_0 -> spare_i14_u0_inv_2_0_y -> spare_i14_u0_inv_2_1 -> spare_i14_u0_inv_2_1_y (2 loads)
   spare trial: u_lct_builder._0131_ -> spare_i11_u0_buf_2_0 -> spare_i11_u0_buf_2_0_x (1 loads)
   spare trial: 17762 nets held with their wires, 7 nets routed again
   spare trial: wire of the routed nets 160.9 um before, 290.2 um after, +129.3 um
   PASS via pads: trial: all 88 li1 pads of 7 nets on their nets' li1 pins
   PASS mask diff trial: masks to order: mcon (67/44), met1 (68/20), via (68/44), met2 (69/20), via2 (69/44), met3 (70/20), via3 (70/44), met4 (71/20); li1 and every layer below it, via4 and met5 unchanged

Its bad cases failed as they must (one added buffer refused by the frozen check, one li1 pad moved off its pin, a
cell moved by a site and a met5 rectangle added to the GDS). ``signoff run signoff/sora_lct_trial.toml --record``
gave SIGNOFF PASS (31 passed, 21 minutes): frozen base layers, ports, pins, pin order and outline with 0 changes,
cells added, removed, resized and moved 0, 7 nets rerouted (goal at most 7), setup +1.116 ns and hold +0.111 ns as
in the release layout, 81.27 mW. A first run of it failed ``lvs`` and ``levels`` only because its build copy lacked
the partition's own sign-off folder, which the top's run names for the partition's GDS; with it copied in, the
second run passed.

What failed or was not run
--------------------------

- Tree builds that balance on placement estimates, on placement estimates with the extraction rules, with clock
  buffers alone, with a stage limit, with gate copies, or with a cluster cap (p105 to p115, p118) did not bring the
  routed spread under 0.3 ns or the latency under 3.4 ns; the builder's latency moves by whole levels with its slew
  aim, and 0.25 ns is the one aim tried that gave the short tree.
- The builder's own evening on the routed wires or the routing step's global routes, tried on saved databases of
  p116 and p121 outside the flow, evened the spread only by delaying the whole tree by 0.18 to 0.47 ns, and counted
  the partition's early pin as skew until the macro pins were held off. It is used only within the tree step.
- The first trim (p119) made a leaf smaller and took 40 register pins over the clock slew limit at tt (164.3 ps); the
  guard of p121 let one leaf over it free the others (149.8 ps); splitting leaves under the guard (p122, p123)
  widened clk_gem's spread from 0.030 to 0.078 ns. R75 and R76 settled these.
- The partition's feed, aimed on placement estimates, left its registers 0.222 ns ahead of the top's at ss in p124
  (R71); the aim on the extracted wires (p125) brought it to 0.047 ns. The SRAM clock pins are still decided on
  placement estimates (R72) and lie within 0.312 ns of their registers.
- The evening stops at 0.171 ns against its aim of 0.08 ns (R74), and the trim on the global routes does not
  foretell the routed arrivals to better than about 0.1 ns (R77).
- A GEM reset within the setup window of a phase-B edge (R54) is stated and not simulated, as in 1.4 and 2.0.
